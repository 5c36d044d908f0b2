#!/usr/bin/env python3
"""Egress throughput of the sustained workload over many seeds and windows.

Reads the logs of the bench's workload runs, one file per run named RUN.log, and takes the figure
egress_bytes_per_cycle from each. It fails when a run printed no figure, printed it twice, or measured less than
the floor. A log without a figure counts as a failure, never as a skipped run.
"""

import argparse
import pathlib
import re
import statistics
import sys

FIGURE = re.compile(r"^FIGURE egress_bytes_per_cycle (\S+)\s*$")


def read_run(path):
    values = []
    for line in path.read_text(errors="replace").splitlines():
        match = FIGURE.match(line)
        if match:
            values.append(float(match.group(1)))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder with one RUN.log for each workload run")
    parser.add_argument("--floor", type=float, default=31.68, help="bytes a cycle that every run must reach")
    parser.add_argument("--expect", type=int, required=True, help="number of runs that must be present")
    parser.add_argument("--summary", help="file for the table of runs")
    args = parser.parse_args()

    logs = sorted(pathlib.Path(args.logs).glob("*.log"), key=lambda p: [int(t) if t.isdigit() else t
                                                                       for t in re.split(r"(\d+)", p.stem)])
    problems = []
    rows = []
    if len(logs) != args.expect:
        problems.append(f"{len(logs)} run logs in {args.logs}, {args.expect} expected")
    for path in logs:
        values = read_run(path)
        if len(values) != 1:
            problems.append(f"{path.stem}: {len(values)} egress_bytes_per_cycle figures, one expected")
            rows.append((path.stem, None))
            continue
        rows.append((path.stem, values[0]))
        if values[0] < args.floor:
            problems.append(f"{path.stem}: {values[0]:.3f} bytes a cycle, below {args.floor:.2f}")

    lines = [f"{name} {'-' if value is None else f'{value:.3f}'}" for name, value in rows]
    groups = {}
    for name, value in rows:
        if value is not None:
            groups.setdefault(name.split("_")[0], []).append(value)
    for group, values in sorted(groups.items()):
        below = sum(1 for value in values if value < args.floor)
        lines.append(f"{group}: {len(values)} runs, least {min(values):.3f}, mean {statistics.mean(values):.3f}, "
                     f"{below} below {args.floor:.2f}")
    if args.summary:
        pathlib.Path(args.summary).write_text("\n".join(lines) + "\n")
    for line in lines[len(rows):]:
        print(f"check-throughput: {line}")
    for problem in problems:
        print(f"check-throughput: {problem}")
    if problems or not rows:
        print(f"FAIL check-throughput: {len(problems)} problems in {len(rows)} runs")
        return 1
    print(f"PASS check-throughput: {len(rows)} runs at or above {args.floor:.2f} bytes a cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
