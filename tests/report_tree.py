"""Clock tree and hold buffers of one level"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ("ports", "sram", "scan", "functional", "other")
CLASS_NAMES = {
    "ports": "ports",
    "sram": "SRAM inputs",
    "scan": "scan shift",
    "functional": "register to register",
    "other": "other",
}
BLOCK_PIN = re.compile(r"^(u_slice\d+)/core_clk$")

failures = []


def fail(text):
    print(f"FAIL {text}")
    failures.append(text)


def plain(name):
    return name.replace("\\", "")


def read_table(path, session_log=None, done=None):
    """Rows of a tab-separated table as dictionaries, after its session's closing line."""
    if session_log is not None:
        text = session_log.read_text(errors="replace") if session_log.is_file() else ""
        if done not in text:
            fail(f"the session did not finish its tables ({session_log})")
            return []
    if not path.is_file():
        fail(f"missing table {path}")
        return []
    with path.open() as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        fail(f"empty table {path}")
    return rows


def number(text):
    return None if text in ("-", "", None) else float(text)


def mean(values):
    return sum(values) / len(values) if values else math.nan


def figure(value, digits=1):
    return "-" if value is None or (isinstance(value, float) and math.isnan(value)) else f"{value:.{digits}f}"


def clock_tree(tree, sinks):
    """Cells by level and master of the core_clk tree."""
    print("== Clock tree of core_clk")
    print("A cell's level is the number of tree cells (buffers, inverters and clock gates) between the core_clk port and")
    print("it. Wire is the routed length in the database of the nets that the cells drive, summed over the center lines")
    print("of their wire segments without vias. Arrival is the late rising-edge arrival at the cell's output, and sinks")
    print("are the clock pins of registers, SRAMs and blocks that the cells drive directly.")
    print()
    rows = defaultdict(list)
    for row in tree:
        rows[(int(row["level"]), row["master"])].append(row)
    print(f"{'level':>5}  {'master':<22} {'cells':>6} {'wire um':>9} {'arrival ps':>10} {'sinks':>6}")
    for level in sorted({key[0] for key in rows}):
        members = [key for key in rows if key[0] == level]
        for key in sorted(members, key=lambda key: key[1]):
            cells = rows[key]
            name = "port net" if level < 0 else key[1]
            arrival = mean([number(cell["late"]) for cell in cells]) if level >= 0 else math.nan
            print(f"{level if level >= 0 else '-':>5}  {name:<22} {len(cells):>6} "
                  f"{sum(float(cell['wire']) for cell in cells):>9.1f} {figure(arrival):>10} "
                  f"{sum(int(cell['sinks']) for cell in cells):>6}")
    print()
    cells = [row for row in tree if int(row["level"]) >= 0]
    buffers = [row for row in cells if not row["master"].startswith("ICG")]
    masters = defaultdict(int)
    for row in buffers:
        masters[row["master"]] += 1
    depth = max(int(row["level"]) for row in cells)
    wire = sum(float(row["wire"]) for row in tree)
    print(f"tree: {len(buffers)} clock buffers and inverters ("
          + ", ".join(f"{masters[master]} {master}" for master in sorted(masters)) + "), "
          f"{len(cells) - len(buffers)} clock gates, levels 0 to {depth}")
    print(f"tree: {wire:.1f} um of routed clock wire on {len(tree)} nets, "
          f"{sum(int(row['sinks']) for row in tree)} sinks, {sum(int(row['loads']) for row in tree)} other loads")
    missing = [row["cell"] for row in cells if number(row["late"]) is None]
    if missing:
        fail(f"{len(missing)} tree cells have no core_clk arrival, the first {plain(missing[0])}")
    if sum(int(row["sinks"]) for row in tree) != len(sinks):
        fail("the tree's sink counts differ from its sink table")
    print()


def clock_gates(tree, sinks):
    """Clock gates against the registers they drive."""
    print("== Clock gates")
    gates = {row["cell"]: row for row in tree if row["master"].startswith("ICG")}
    under = defaultdict(list)
    for row in sinks:
        if row["gate"] != "-":
            under[row["gate"]].append(row)
    if not gates:
        print("gates: none in the core_clk tree")
        print()
        return
    counts = [len(under[gate]) for gate in gates]
    farthest = []
    distances = []
    direct = buffered = both = 0
    for gate, row in gates.items():
        members = under[gate]
        if not members:
            continue
        x, y = float(row["x"]), float(row["y"])
        spans = [abs(float(sink["x"]) - x) + abs(float(sink["y"]) - y) for sink in members]
        distances += spans
        farthest.append(max(spans))
        through = {int(sink["buffers"]) > 0 for sink in members}
        if through == {False}:
            direct += 1
        elif through == {True}:
            buffered += 1
        else:
            both += 1
    ungated = sum(1 for row in sinks if row["gate"] == "-")
    print(f"gates: {len(gates)} clock gates drive {sum(counts)} clock pins, {ungated} clock pins hang on no gate")
    print(f"gates: {mean(counts):.1f} clock pins a gate on average, at most {max(counts)}, "
          f"{sum(1 for count in counts if count == 0)} gates drive none")
    print(f"gates: Manhattan distance from a gate's center to its registers' centers {mean(distances):.1f} um on "
          f"average, farthest register {mean(farthest):.1f} um on average and {max(farthest):.1f} um at most")
    print(f"gates: {direct} drive their registers directly, {buffered} through buffers only, {both} both ways")
    print()


def chain_to(name, tree_by_cell):
    """Tree cells from the port down to a driver."""
    chain = []
    while name in tree_by_cell and int(tree_by_cell[name]["level"]) >= 0:
        chain.append(tree_by_cell[name])
        name = tree_by_cell[name]["parent"]
    return list(reversed(chain))


def insertion(tree, sinks, clock_rows, slice_sinks):
    """Arrival at the register clock pins, and at the top the paths to the slices."""
    print("== Insertion delay of core_clk at SS, without derates")
    blocks = [row for row in sinks if BLOCK_PIN.match(row["pin"])]
    registers = [row for row in sinks if not BLOCK_PIN.match(row["pin"])]
    late = [number(row["late"]) for row in registers]
    early = [number(row["early"]) for row in registers]
    if None in late or None in early:
        fail("clock pins without a core_clk arrival")
        return
    group = "registers and SRAMs" if not blocks else "registers and SRAMs of the top, slice pins aside"
    print(f"insertion: {len(registers)} clock pins of {group}: late mean {mean(late):.1f} ps, "
          f"min {min(late):.1f}, max {max(late):.1f}, skew {max(late) - min(late):.1f}, "
          f"early min {min(early):.1f}, max {max(early):.1f}")

    # Compare with the clock report's own session
    reference = [float(row["late"]) for row in clock_rows
                 if row["clock"] == "core_clk" and not BLOCK_PIN.match(row["pin"])]
    if not reference:
        fail("the clock report's session has no core_clk arrival to compare with")
    else:
        difference = abs(mean(reference) - mean(late))
        verdict = "matches" if difference < 0.05 and len(reference) == len(registers) else "DIFFERS FROM"
        print(f"insertion: {verdict} the clock report (tests/report_clock.tcl, same session settings): "
              f"{len(reference)} pins, late mean {mean(reference):.1f} ps")
        if verdict != "matches":
            fail(f"insertion mean {mean(late):.1f} ps against {mean(reference):.1f} ps of the clock report")
    if not blocks:
        print()
        return

    # Trace the paths to each slice and to the register nearest the mean
    tree_by_cell = {row["cell"]: row for row in tree}
    typical = min(registers, key=lambda row: abs(float(row["late"]) - mean(late)))
    print()
    print("Balancing paths from the core_clk port, with each cell's location (center, um) and late arrival at its")
    print("output. The last row is the clock pin. The register is the one nearest the mean late arrival of the top.")
    for sink in sorted(blocks, key=lambda row: row["pin"]) + [typical]:
        chain = chain_to(sink["driver"], tree_by_cell)
        print()
        print(f"{plain(sink['pin'])}: {len(chain)} tree cells, late arrival {float(sink['late']):.1f} ps, "
              f"early {float(sink['early']):.1f} ps")
        print(f"  {'level':>5}  {'cell':<52} {'master':<20} {'x':>8} {'y':>8} {'arrival':>8}")
        for cell in chain:
            print(f"  {cell['level']:>5}  {plain(cell['cell']):<52} {cell['master']:<20} "
                  f"{float(cell['x']):>8.1f} {float(cell['y']):>8.1f} {float(cell['late']):>8.1f}")
        print(f"  {'':>5}  {plain(sink['pin']):<52} {sink['master']:<20} "
              f"{float(sink['x']):>8.1f} {float(sink['y']):>8.1f} {float(sink['late']):>8.1f}")
    pins = [float(row["late"]) for row in blocks]
    print()
    print(f"insertion: slice clock pins late {min(pins):.1f} to {max(pins):.1f} ps, mean {mean(pins):.1f}, "
          f"the top's registers {mean(late) - mean(pins):.1f} ps later on average")
    if slice_sinks:
        inside = mean([float(row["late"]) for row in slice_sinks])
        print(f"insertion: the slice's own mean insertion is {inside:.1f} ps by its func_SS session, so its registers "
              f"sit near {mean(pins) + inside:.1f} ps against {mean(late):.1f} ps at the top")
        print("insertion: the slice session drives its clock port through a BUFx2 by the slice's constraints, "
              "so the sum is approximate")
    print()


def hold_buffers(buffers, chains, endpoints, paths):
    """Hold buffers by the class of the endpoints they serve, and their hold paths at FF."""
    print("== Hold buffers")
    print("Each chain of hold buffers (instances hold*) is followed through buffers to the pins it finally feeds.")
    print("A chain that starts at an input port or a slice's output, or that ends at an output port or a slice's input,")
    print("is a port chain. Otherwise a chain takes the first class of its endpoints in the order of the table.")
    print()
    masters = sorted({row["master"] for row in buffers})
    by_class = defaultdict(lambda: defaultdict(int))
    for row in buffers:
        by_class[row["class"]][row["master"]] += 1
    chain_count = defaultdict(int)
    mixed = defaultdict(int)
    for row in chains:
        chain_count[row["class"]] += 1
        if int(row["classes"]) > 1:
            mixed[row["class"]] += 1
    end_count = defaultdict(int)
    for row in endpoints:
        end_count[row["class"]] += 1
    short = {master: master.split("_")[0] for master in masters}
    print(f"{'class':<22} {'chains':>6} {'mixed':>6} {'buffers':>8} "
          + " ".join(f"{short[master]:>9}" for master in masters) + f" {'endpoints':>9}")
    for name in CLASSES:
        print(f"{CLASS_NAMES[name]:<22} {chain_count[name]:>6} {mixed[name]:>6} {sum(by_class[name].values()):>8} "
              + " ".join(f"{by_class[name][master]:>9}" for master in masters) + f" {end_count[name]:>9}")
    print(f"{'all':<22} {len(chains):>6} {sum(mixed.values()):>6} {len(buffers):>8} "
          + " ".join(f"{sum(by_class[name][master] for name in CLASSES):>9}" for master in masters)
          + f" {len(endpoints):>9}")
    print("Mixed chains feed endpoints of more than one class.")
    print()

    # Summarise the hold paths at FF
    print("Worst hold path at FF to each endpoint (through it, where the endpoint is no timing check), without derates.")
    print("Launch and capture are the clock arrivals at the launching and capturing clock pins, and skew is capture")
    print("less launch, over the paths that a register or SRAM launches. Hold is the library hold time, and required is")
    print("the hold requirement over the capture clock (hold time, uncertainty and pessimism removal). Data is the delay")
    print("from the launching clock pin, of which the hold buffers on the path take the given part. Figures in ps.")
    print()
    print(f"{'class':<22} {'timed':>6} {'of':>6} {'reg':>5} {'launch':>7} {'capture':>7} {'skew':>6} {'max':>6} "
          f"{'hold':>6} {'required':>8} {'data':>6} {'buffers':>7} {'slack':>6} {'min':>6} {'bare':>6}")
    for name in CLASSES:
        rows = [row for row in paths if row["class"] == name]
        timed = [row for row in rows if row["slack"] != "-"]
        if end_count[name] and not timed:
            fail(f"no hold path timed to the {CLASS_NAMES[name]} endpoints")
        if not timed:
            print(f"{CLASS_NAMES[name]:<22} {0:>6} {end_count[name]:>6}")
            continue
        launched = [row for row in timed if row["launch"] != "-"]
        values = lambda key, rows=timed: [float(row[key]) for row in rows]
        skews = values("skew", launched)
        print(f"{CLASS_NAMES[name]:<22} {len(timed):>6} {end_count[name]:>6} {len(launched):>5} "
              f"{figure(mean(values('launch', launched))):>7} {figure(mean(values('capture'))):>7} "
              f"{figure(mean(skews)):>6} {figure(max(skews) if skews else None):>6} "
              f"{figure(mean(values('library'))):>6} {figure(mean(values('requirement'))):>8} "
              f"{figure(mean(values('data', launched))):>6} {figure(mean(values('hold_delay'))):>7} "
              f"{figure(mean(values('slack'))):>6} {figure(min(values('slack'))):>6} "
              f"{figure(mean(values('slack')) - mean(values('hold_delay'))):>6}")
        untimed = len(rows) - len(timed)
        if untimed:
            print(f"  {untimed} sampled endpoints have no hold path")
    print("Timed counts the endpoints timed out of the class's endpoints. A class of over 2000 endpoints is sampled")
    print("evenly over its sorted pins. Reg counts the paths that a register or SRAM of this level launches. Bare is")
    print("the mean slack less the hold buffers' delay, which leaves out the load that the buffers add.")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="the level's folder of make reports-tree")
    parser.add_argument("--level", required=True)
    parser.add_argument("--slice-reports", type=Path, help="the slice's folder, to add its insertion at the top")
    args = parser.parse_args()

    slow = args.reports / "func_SS"
    fast = args.reports / "func_FF"
    clock = args.reports / "clock_SS"
    tree = read_table(slow / "tree.tsv", slow / "session.log", "tree: tables in")
    sinks = read_table(slow / "sinks.tsv")
    buffers = read_table(slow / "hold_buffers.tsv")
    chains = read_table(slow / "hold_chains.tsv")
    endpoints = read_table(slow / "hold_endpoints.tsv")
    paths = read_table(fast / "hold_paths.tsv", fast / "session.log", "tree: hold paths in")
    clock_rows = read_table(clock / "arrivals.tsv", clock / "session.log", "clock: arrivals in")
    slice_sinks = read_table(args.slice_reports / "func_SS" / "sinks.tsv") if args.slice_reports else []

    print(f"Clock tree and hold buffers of {args.level}, from build/flow_{args.level}/6_final.odb and its SPEF, by make")
    print("reports-tree: the tree at SS (func_SS) and the hold paths at FF (func_FF), in the functional mode without")
    print("derates.")
    print()
    if tree and sinks:
        clock_tree(tree, sinks)
        clock_gates(tree, sinks)
        insertion(tree, sinks, clock_rows, slice_sinks)
    if buffers and chains and endpoints:
        hold_buffers(buffers, chains, endpoints, paths)
    else:
        fail("no hold buffers parsed")

    if failures:
        print(f"reports-tree: {args.level}: {len(failures)} findings")
        return 1
    print(f"reports-tree: {args.level}: {len(tree)} tree nets, {len(buffers)} hold buffers, {len(paths)} hold paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
