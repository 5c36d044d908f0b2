"""Timing summary of both levels and of the flat engine"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SUMMARY_LINE = re.compile(r"^(worst slack|tns) (max|min) (\S+)$")
END_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+(?:\.\d+)?)$")
FLAT_INPUT = re.compile(r"^flat: input (\S+) sha256 ([0-9a-f]{12})$")
BUS = re.compile(r"\[\d+\]$")
PORT_COLUMNS = ["port", "direction", "bits", "setup", "hold", "setup path", "hold path"]
# Two decimals in every report, so two figures of one slack, each rounded on its own, may differ by a hundredth
ROUNDING = 0.01 + 1e-9

failures = []


def fail(text):
    print(f"FAIL {text}")
    failures.append(text)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:12]


def flat_is_current(flat, inputs):
    """True when the flat reports were made from these netlists and parasitics."""
    summary = flat / "summary.txt"
    if not summary.is_file():
        return False
    recorded = {}
    for line in summary.read_text().splitlines():
        match = FLAT_INPUT.match(line)
        if match:
            recorded[match.group(1)] = match.group(2)
    return all(path.is_file() and recorded.get(str(path)) == digest(path) for path in inputs)


def read_summary(path, session):
    figures = {}
    if not path.is_file():
        fail(f"{session}: no {path}")
        return figures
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


def worst_path(path, session, worst):
    """Start, end and slack of the first path of a report sorted by slack."""
    if not path.is_file():
        fail(f"{session}: no {path}")
        return None
    text = path.read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and slack):
        fail(f"{session}: {path.name} holds no whole path")
        return None
    value = float(slack.group(1))
    if worst is not None and abs(value - worst) > ROUNDING:
        fail(f"{session}: the first path of {path.name}, {value:.2f} ps, is not the worst slack {worst:.2f} ps")
    return start.group(1), end.group(1), value


def read_ports(path, session):
    """{bus: row} from a session's port table."""
    ports = {}
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or lines[0].split("\t") != PORT_COLUMNS:
        fail(f"{session}: {path} has no port table")
        return ports
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(PORT_COLUMNS):
            fail(f"{session}: unparsed line in {path.name}: {line}")
            continue
        row = dict(zip(PORT_COLUMNS, fields))
        for side in ("setup", "hold"):
            if row[side] == "untimed":
                row[side] = None
            else:
                try:
                    row[side] = float(row[side])
                except ValueError:
                    fail(f"{session}: unparsed slack in {path.name}: {line}")
                    row[side] = None
        ports[row["port"]] = row
    if not ports:
        fail(f"{session}: {path.name} lists no port")
    return ports


def flat_ports(folder, session):
    """{bus: row} from the flat endpoint tables, where a port starts or ends the worst path of an endpoint."""
    ports = {}
    for side, name in (("setup", "setup_ends.txt"), ("hold", "hold_ends.txt")):
        path = folder / name
        lines = path.read_text().splitlines() if path.is_file() else []
        if not lines or not lines[0].startswith("Startpoint"):
            fail(f"{session}: {path} has no path table")
            continue
        for line in lines[1:]:
            if not line.strip() or set(line.strip()) == {"-"}:
                continue
            match = END_LINE.match(line.strip())
            if not match:
                fail(f"{session}: unparsed line in {path.name}: {line}")
                continue
            start, start_kind, end, end_kind, slack = match.groups()
            for port, kind in ((start, start_kind), (end, end_kind)):
                if kind not in ("input", "output"):
                    continue
                bus = BUS.sub("", port)
                row = ports.setdefault(bus, {"port": bus, "direction": kind, "bits": set(), "setup": None, "hold": None,
                                             "setup path": "-", "hold path": "-"})
                row["bits"].add(port)
                if row[side] is None or float(slack) < row[side]:
                    row[side] = float(slack)
                    row[f"{side} path"] = f"{start} -> {end}"
    for row in ports.values():
        row["bits"] = len(row["bits"])
    return ports


def slack_text(value):
    return "untimed" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="folder with LEVEL/MODE_CORNER subfolders")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER names")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat timing check")
    parser.add_argument("--flat-inputs", nargs="+", type=Path, required=True, help="netlists and parasitics of both levels")
    parser.add_argument("--top", default="tde_top", help="level whose buses the flat engine has")
    parser.add_argument("--current", action="store_true", help="only tell whether the flat reports are current")
    args = parser.parse_args()

    if args.current:
        return 0 if flat_is_current(args.flat, args.flat_inputs) else 1

    # Read every session
    rows = []
    for level in args.levels + ["flat"]:
        for session in args.sessions:
            name = f"{level} {session.replace('_', ' ')}"
            if level == "flat":
                folder = args.flat / session
                ports = flat_ports(folder, name)
            else:
                folder = args.reports / level / session
                log = folder / "session.log"
                if not log.is_file() or "timing: reports in" not in log.read_text(errors="replace"):
                    fail(f"{name}: the session did not reach its reports")
                    continue
                check = folder / "check_setup.txt"
                if not check.is_file():
                    fail(f"{name}: no constraint check {check}")
                elif check.read_text().strip():
                    fail(f"{name}: check_setup found gaps in the constraints, first: {check.read_text().splitlines()[0]}")
                ports = read_ports(folder / "ports.txt", name)
            figures = read_summary(folder / "summary.txt", name)
            if len(figures) < 4:
                continue
            setup = worst_path(folder / "setup.txt", name, figures[("worst slack", "max")])
            hold = worst_path(folder / "hold.txt", name, figures[("worst slack", "min")])
            rows.append((level, session, figures, setup, hold, ports))
    # List the top's buses that no flat endpoint table names
    for level, session, _, _, _, ports in rows:
        if level != "flat":
            continue
        top = next((row[5] for row in rows if row[0] == args.top and row[1] == session), {})
        for name, row in top.items():
            if name not in ports:
                ports[name] = {**row, "bits": 0, "setup": None, "hold": None, "setup path": "-", "hold path": "-"}
    if not flat_is_current(args.flat, args.flat_inputs):
        fail(f"the flat reports in {args.flat} were not made from the present netlists and parasitics")
    verdict = (args.flat / "summary.txt").read_text().splitlines() if (args.flat / "summary.txt").is_file() else []
    if not verdict or not verdict[-1].startswith("check-flat-timing: passed"):
        fail(f"the flat timing check did not pass: {verdict[-1] if verdict else 'no summary'}")

    # Write the port table of every session
    with open(args.reports / "ports.txt", "w") as table:
        table.write("\t".join(["level", "mode", "corner"] + PORT_COLUMNS) + "\n")
        for level, session, _, _, _, ports in rows:
            for row in ports.values():
                table.write("\t".join([level, *session.split("_"), row["port"], row["direction"], str(row["bits"]),
                                       slack_text(row["setup"]), slack_text(row["hold"]), row["setup path"],
                                       row["hold path"]]) + "\n")

    # Print the slack table
    print("Slack in ps of both levels from their routed databases, and of the flat engine from both levels' netlists.")
    print()
    print(f"{'level':<10} {'mode':<6} {'corner':<6} {'setup':>9} {'TNS':>9} {'hold':>8} {'TNS':>9}")
    for level, session, figures, _, _, _ in rows:
        mode, corner = session.split("_")
        print(f"{level:<10} {mode:<6} {corner:<6} {figures[('worst slack', 'max')]:>9.2f} {figures[('tns', 'max')]:>9.2f} "
              f"{figures[('worst slack', 'min')]:>8.2f} {figures[('tns', 'min')]:>9.2f}")

    # Print the worst paths
    print()
    for level, session, _, setup, hold, _ in rows:
        for side, path in (("setup", setup), ("hold", hold)):
            if path:
                print(f"{level} {session.replace('_', ' ')} worst {side}: {path[0]} -> {path[1]} ({path[2]:.2f} ps)")

    # Print the port budgets
    # Each budget holds when the paths through the port meet their constraint with no negative slack.
    print()
    print("Port buses by their worst path. The flat figures come from the endpoint tables of the flat timing check,")
    print("where a bus that starts or ends no endpoint's worst path shows as untimed.")
    print()
    print(f"{'level':<10} {'mode':<6} {'corner':<6} {'buses':>5}  {'worst setup':<32} {'worst hold':<32} untimed")
    for level, session, _, _, _, ports in rows:
        mode, corner = session.split("_")
        timed = {side: [row for row in ports.values() if row[side] is not None] for side in ("setup", "hold")}
        worst = {side: min(timed[side], key=lambda row: row[side]) if timed[side] else None for side in ("setup", "hold")}
        cells = [f"{row['port']} {row[side]:.2f}" if row else "-" for side, row in worst.items()]
        untimed = sorted(row["port"] for row in ports.values() if row["setup"] is None and row["hold"] is None)
        print(f"{level:<10} {mode:<6} {corner:<6} {len(ports):>5}  {cells[0]:<32} {cells[1]:<32} {' '.join(untimed) or '-'}")
        for side, row in worst.items():
            if row and row[side] < 0:
                fail(f"{level} {session}: port {row['port']} misses its {side} budget by {-row[side]:.2f} ps")

    # Judge
    for level, session, figures, _, _, _ in rows:
        for side, key in (("setup", "max"), ("hold", "min")):
            if figures[("worst slack", key)] < 0:
                fail(f"{level} {session}: negative {side} slack {figures[('worst slack', key)]:.2f} ps, "
                     f"TNS {figures[('tns', key)]:.2f} ps")
    expected = (len(args.levels) + 1) * len(args.sessions)
    if len(rows) != expected:
        fail(f"{expected - len(rows)} of {expected} sessions gave no figures")
    if failures:
        print(f"reports-timing: {len(failures)} findings")
        return 1
    print(f"reports-timing: no negative slack and every port budget met in {len(rows)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
