"""Clock insertion delay and skew"""

import argparse
import re
import sys
from pathlib import Path

SLICES = 4
TOP_SLICE_PIN = re.compile(r"^u_slice(\d+)/(core_clk|ring_clk)$")
FLAT_SLICE_PIN = re.compile(r"^u_slice(\d+)/")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

failures = []


def fail(text):
    print(f"FAIL {text}")
    failures.append(text)


def read_arrivals(folder, session):
    """Rows of (pin, master, clock, early, late) from one session."""
    log = folder / "session.log"
    if not log.is_file() or "clock: arrivals in" not in log.read_text(errors="replace"):
        fail(f"{session}: the session did not write its arrivals ({log})")
        return []
    path = folder / "arrivals.tsv"
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or lines[0].split("\t") != ["pin", "master", "clock", "early", "late"]:
        fail(f"{session}: {path} has no arrival table")
        return []
    rows = []
    unclocked = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{session}: unparsed line in {path.name}: {line}")
            continue
        pin, master, clock, early, late = fields
        if clock == "-":
            unclocked.append(pin)
            continue
        if not NUMBER.match(early) or not NUMBER.match(late):
            fail(f"{session}: unparsed arrival in {path.name}: {line}")
            continue
        rows.append((pin, master, clock, float(early), float(late)))
    if unclocked:
        fail(f"{session}: {len(unclocked)} clock pins have no rising clock arrival, the first {unclocked[0]}")
    return rows


def branch(level, pin):
    """Part of the tree that a clock pin hangs on."""
    if level == "tde_top":
        match = TOP_SLICE_PIN.match(pin)
    elif level == "flat":
        match = FLAT_SLICE_PIN.match(pin)
    else:
        match = None
    return f"slice {match.group(1)}" if match else "top"


def groups(level, rows):
    """{(clock, group): rows}, the whole clock, then each branch.

    The top alone has no whole clock, because its slice pins are no sinks of the tree."""
    found = {}
    for row in rows:
        pin, clock = row[0], row[2]
        if level != "tde_top":
            found.setdefault((clock, "all"), []).append(row)
        if level != "tde_slice":
            found.setdefault((clock, branch(level, pin)), []).append(row)
    return found


def expected(level):
    names = []
    for clock in ("core_clk", "ring_clk"):
        if level != "tde_top":
            names.append((clock, "all"))
        if level != "tde_slice":
            names += [(clock, "top")] + [(clock, f"slice {index}") for index in range(SLICES)]
    return names


def spread(rows, column):
    values = [(row[column], row[0]) for row in rows]
    low, high = min(values), max(values)
    return low, high, sum(value for value, _ in values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="folder with one subfolder per level and corner")
    parser.add_argument("--sessions", nargs="+", required=True, help="LEVEL_CORNER names, the level tde_slice, tde_top or flat")
    args = parser.parse_args()

    table = []
    for session in args.sessions:
        level, corner = session.rsplit("_", 1)
        rows = read_arrivals(args.reports / session, session)
        if not rows:
            continue
        found = groups(level, rows)
        for key in found:
            if key not in expected(level):
                fail(f"{session}: clock pins of {key[0]} on an unknown branch, {key[1]}")
        for key in expected(level):
            if key not in found:
                fail(f"{session}: no clock pin of {key[0]} on the {key[1]} branch")
                continue
            members = found[key]
            macros = sum(1 for row in members if row[1].startswith("fakeram") or row[1] == "tde_slice")
            table.append((level, corner, *key, len(members), macros, spread(members, 4), spread(members, 3)))

    # Print the table
    print("Rising arrival at the clock pins of registers and SRAMs, and at the top at each slice's clock pin, in ps,")
    print("without derates. Late arrivals time setup and early ones hold. Skew is the latest less the earliest arrival")
    print("of the group. A slice branch of the top is its slice's clock pin, and of the flat engine every sink in it.")
    print()
    print(f"{'level':<10} {'corner':<6} {'clock':<9} {'branch':<8} {'pins':>6} {'macros':>6} "
          f"{'late min':>9} {'late max':>9} {'mean':>8} {'skew':>7} {'early min':>9} {'early max':>9} {'skew':>7}")
    for level, corner, clock, name, count, macros, late, early in table:
        print(f"{level:<10} {corner:<6} {clock:<9} {name:<8} {count:>6} {macros:>6} "
              f"{late[0][0]:>9.1f} {late[1][0]:>9.1f} {late[2]:>8.1f} {late[1][0] - late[0][0]:>7.1f} "
              f"{early[0][0]:>9.1f} {early[1][0]:>9.1f} {early[1][0] - early[0][0]:>7.1f}")
    print()
    for level, corner, clock, name, count, macros, late, early in table:
        if name == "all" or (level == "tde_top" and name == "top"):
            print(f"{level} {corner} {clock}: earliest {late[0][1]} ({late[0][0]:.1f} ps), "
                  f"latest {late[1][1]} ({late[1][0]:.1f} ps)")

    if failures:
        print(f"reports-clock: {len(failures)} findings")
        return 1
    print(f"reports-clock: {len(table)} groups measured in {len(args.sessions)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
