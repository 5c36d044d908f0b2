"""Flat timing summary"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SUMMARY_LINE = re.compile(r"^(worst slack|tns) (max|min) (\S+)$")
END_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+(?:\.\d+)?)$")
SLICE = re.compile(r"^(u_slice\d+)/")
# Two decimals in every report, so each figure may be off by half a hundredth and two of one slack by a hundredth
ROUNDING = 0.01 + 1e-9

failures = []


def fail(text):
    print(f"FAIL {text}")
    failures.append(text)


def region(name):
    match = SLICE.match(name)
    return match.group(1) if match else "top"


def path_region(start, end):
    first, last = region(start), region(end)
    if first == last:
        return "top" if first == "top" else "inside slices"
    return "interface"


def read_summary(path, session):
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = SUMMARY_LINE.match(line.strip())
        if not match:
            fail(f"{session}: unparsed line in {path.name}: {line}")
            continue
        figures[(match.group(1), match.group(2))] = float(match.group(3))
    for key in [("worst slack", "max"), ("worst slack", "min"), ("tns", "max"), ("tns", "min")]:
        if key not in figures:
            fail(f"{session}: {path.name} lacks {' '.join(key)}")
    return figures


def read_ends(path, session):
    """Worst path of each endpoint: {endpoint: (slack, startpoint)}"""
    ends = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("Startpoint"):
        fail(f"{session}: {path.name} has no path table")
        return ends
    for line in lines[1:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        match = END_LINE.match(line.strip())
        if not match:
            fail(f"{session}: unparsed line in {path.name}: {line}")
            continue
        start, end, slack = match.group(1), match.group(3), float(match.group(5))
        if end not in ends or slack < ends[end][0]:
            ends[end] = (slack, start)
    if not ends:
        fail(f"{session}: {path.name} lists no endpoint")
    return ends


def judge(session, side, ends, worst, tns):
    """Check the endpoint table against the timer's own totals, then give its figures."""
    slacks = [slack for slack, _ in ends.values()]
    failing = [slack for slack in slacks if slack < 0]
    if ends and abs(min(slacks) - worst) > ROUNDING:
        fail(f"{session}: worst {side} slack of the endpoint table, {min(slacks):.2f}, is not the timer's {worst:.2f}")
    if abs(sum(failing) - tns) > ROUNDING * (len(failing) + 1):
        fail(f"{session}: {side} TNS of the endpoint table, {sum(failing):.2f}, is not the timer's {tns:.2f}")
    by_region = {}
    for end, (slack, start) in ends.items():
        name = path_region(start, end)
        if name not in by_region or slack < by_region[name][0]:
            by_region[name] = (slack, start, end)
    worst_end = min(ends, key=lambda end: ends[end][0]) if ends else None
    return {
        "worst": worst, "tns": tns, "failing": len(failing), "ends": len(ends),
        "start": ends[worst_end][1] if worst_end else "-", "end": worst_end or "-", "regions": by_region,
    }


def check_log(path, session):
    if not path.is_file():
        fail(f"{session}: no session log {path}")
        return
    text = path.read_text(errors="replace")
    if "flat: reports in" not in text:
        fail(f"{session}: the session did not reach its reports")
    for line in text.splitlines():
        if re.search(r"\[ERROR|^Error|not joined to their drivers|have no parasitics", line):
            fail(f"{session}: {line.strip()}")


def check_setup(path, session):
    if not path.is_file():
        fail(f"{session}: no constraint check {path.name}")
        return
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    for line in lines[:20]:
        print(f"  {session} check_setup: {line}")
    if lines:
        fail(f"{session}: check_setup found gaps in the constraints ({len(lines)} lines in {path.name})")


def check_annotation(path, session):
    if not path.is_file():
        fail(f"{session}: no annotation count {path.name}")
        return
    lines = path.read_text().splitlines()
    match = re.match(r"^unannotated drivers with loads: (\d+)$", lines[0] if lines else "")
    if not match:
        fail(f"{session}: unparsed annotation count in {path.name}")
    elif int(match.group(1)):
        fail(f"{session}: {match.group(1)} loaded drivers have no parasitics, the first {lines[1]}")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="folder with one subfolder per mode and corner")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER names")
    parser.add_argument("--inputs", nargs="*", type=Path, default=[], help="netlists and parasitics, for the record")
    args = parser.parse_args()

    for path in args.inputs:
        if path.is_file():
            print(f"flat: input {path} sha256 {digest(path)}")
        else:
            fail(f"missing input {path}")

    rows = []
    for session in args.sessions:
        folder = args.reports / session
        check_log(folder / "session.log", session)
        if (folder / "session.log").is_file():
            for line in (folder / "session.log").read_text(errors="replace").splitlines():
                if line.startswith("flat: port budgets of"):
                    print(f"{session} {line[len('flat: '):]}")
        files = {name: folder / f"{name}.txt"
                 for name in ("summary", "setup_ends", "hold_ends", "check_setup", "unannotated_loads")}
        missing = [path.name for path in files.values() if not path.is_file()]
        if missing:
            fail(f"{session}: missing reports {' '.join(missing)}")
            continue
        check_setup(files["check_setup"], session)
        check_annotation(files["unannotated_loads"], session)
        figures = read_summary(files["summary"], session)
        if len(figures) < 4:
            continue
        setup = judge(session, "setup", read_ends(files["setup_ends"], session),
                      figures[("worst slack", "max")], figures[("tns", "max")])
        hold = judge(session, "hold", read_ends(files["hold_ends"], session),
                     figures[("worst slack", "min")], figures[("tns", "min")])
        rows.append((session, setup, hold))

    # Print the table
    print()
    print(f"{'mode corner':<12} {'setup ps':>9} {'TNS ps':>10} {'failing':>8} {'hold ps':>9} {'TNS ps':>10} {'failing':>8}")
    for session, setup, hold in rows:
        print(f"{session.replace('_', ' '):<12} {setup['worst']:>9.2f} {setup['tns']:>10.2f} {setup['failing']:>8} "
              f"{hold['worst']:>9.2f} {hold['tns']:>10.2f} {hold['failing']:>8}")
    print()
    for session, setup, hold in rows:
        for side, figures in (("setup", setup), ("hold", hold)):
            print(f"{session} worst {side}: {figures['start']} -> {figures['end']} ({figures['worst']:.2f} ps, "
                  f"{figures['ends']} endpoints)")
            for name in ("top", "interface", "inside slices"):
                if name in figures["regions"]:
                    slack, start, end = figures["regions"][name]
                    print(f"  {name:<14} {slack:>9.2f}  {start} -> {end}")

    # Judge
    for session, setup, hold in rows:
        for side, figures in (("setup", setup), ("hold", hold)):
            if figures["worst"] < 0:
                fail(f"{session}: negative {side} slack {figures['worst']:.2f} ps, TNS {figures['tns']:.2f} ps, "
                     f"{figures['failing']} failing endpoints")
    if len(rows) != len(args.sessions):
        fail(f"{len(args.sessions) - len(rows)} of {len(args.sessions)} sessions gave no figures")
    if failures:
        print(f"check-flat-timing: {len(failures)} findings")
        return 1
    print("check-flat-timing: passed, no negative slack in any mode or corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
