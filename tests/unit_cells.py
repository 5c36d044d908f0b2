#!/usr/bin/env python3
# Cells by unit
import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, deque

import netlist

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DEFAULT_LEFS = ([os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
                + sorted(glob.glob(os.path.join(KIT, "lef", "fakeram*.lef"))))
DEFAULT_LIBERTY = [os.path.join(KIT, "lib", "NLDM", f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
                   for vt in ("R", "L", "SL")]
DECLARATIONS = {"input", "output", "inout", "wire", "assign"}
INSTANCE = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(.*\)$", re.S)
OUTPUT_PORTS = "(to output ports)"
BLOCK_INPUTS = "(to block inputs)"
OWN_LEVEL = "(own registers)"
TAPS = "(taps)"
FILL = "(fill and decap)"
UNREACHED = "(unreached)"


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            netlist.fail(f"cannot read {path}: {error}")
        master = name = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                master = masters[name] = {"class": "", "area": None, "directions": {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                master = name = pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                master["directions"][pin] = words[1]
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                master["area"] = float(words[1]) * float(words[3])
    return masters


def read_sequential(paths):
    flops, latches = set(), set()
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            text = opener(path, "rt").read()
        except OSError as error:
            netlist.fail(f"cannot read {path}: {error}")
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            if "clock_gating_integrated_cell" in body:
                continue
            if re.search(r"\bff\s*\(", body):
                flops.add(start.group(1))
            elif re.search(r"\blatch\s*\(", body):
                latches.add(start.group(1))
    return flops, latches


def count_statements(path):
    """Check every statement's form and count instances by master, apart from the parser."""
    text = netlist.strip_comments(open(path).read())
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    counts = Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match or statement.count("(") != statement.count(")"):
            raise netlist.NetlistError(f"cannot parse statement '{' '.join(statement.split())[:80]}'")
        if match.group(1) != "module":
            counts[match.group(1)] += 1
    return counts


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else None


def main():
    parser = argparse.ArgumentParser(description="Attribute every cell of a flat netlist to a unit of its level")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", default=None, help="LEF files with the masters' sizes and pins")
    parser.add_argument("--block-lef", nargs="*", default=["build/flow_tde_slice/views/tde_slice.lef"])
    parser.add_argument("--liberty", nargs="+", default=DEFAULT_LIBERTY, help="Liberty files of the sequential cells")
    options = parser.parse_args()

    # Read the masters
    lefs = (options.lef or DEFAULT_LEFS) + [path for path in options.block_lef if os.path.exists(path)]
    masters = read_lef(lefs)
    print(f"unit_cells: {len(masters)} masters from {len(lefs)} LEF files")
    flops, latches = read_sequential(options.liberty)
    if not flops:
        netlist.fail(f"no flop found in {' '.join(options.liberty)}")
    print(f"unit_cells: {len(flops)} flop and {len(latches)} latch masters from {len(options.liberty)} Liberty files")

    # Parse the netlist
    print(f"unit_cells: reading {options.netlist}")
    try:
        modules = netlist.read(options.netlist)
        expected = count_statements(options.netlist)
    except (netlist.NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        netlist.fail(f"cannot parse {options.netlist}: {error}")
    if len(modules) != 1:
        netlist.fail(f"{options.netlist} holds {len(modules)} modules, not one flat module")
    module = next(iter(modules.values()))
    cells = {instance: master for instance, master in module.cells.items() if master != "ASSIGN"}
    parsed = Counter(cells.values())
    if not cells:
        netlist.fail(f"{options.netlist}: module {module.name} has no instance")
    if parsed != expected:
        missing = (expected - parsed) + (parsed - expected)
        netlist.fail(f"{options.netlist}: parsed {len(cells)} instances, the text holds {sum(expected.values())} "
                     f"(differing masters: {', '.join(sorted(missing))})")
    unknown = sorted(master for master in parsed if master not in masters or masters[master]["area"] is None)
    if unknown:
        netlist.fail(f"no LEF size for {', '.join(unknown)}")
    print(f"unit_cells: module {module.name}, {len(cells)} instances of {len(parsed)} masters")

    # Index drivers and inputs by the LEF pin directions
    drivers = {}
    inputs = {}
    for instance, pins in module.instances.items():
        master = module.cells[instance]
        if master == "ASSIGN":
            directions = {"A": "INPUT", "Y": "OUTPUT"}
        else:
            directions = masters[master]["directions"]
        inputs[instance] = []
        for pin, net in pins.items():
            direction = directions.get(pin) or directions.get(f"{pin}[0]")
            if direction is None:
                netlist.fail(f"{instance}: pin {pin} is not a pin of {master}")
            if direction == "OUTPUT":
                drivers[net] = instance
            else:
                inputs[instance].append(net)
    output_nets = [bit for port in module.ports if module.directions.get(port) == "output"
                   for bit in module.port_bits(port)]

    # Sort the instances into registers, macros, hardened blocks and the rest
    # A block at the first level of the hierarchy is taken for a hardened block, and the logic that feeds
    # only its inputs is counted apart from the units, like the logic in front of the output ports.
    owner = {}
    claimants = set()
    blocks = []
    for instance, master in cells.items():
        block = masters[master]["class"].startswith("BLOCK")
        if master in flops or master in latches or block:
            claimants.add(instance)
            owner[instance] = unit_of(instance) or (instance if block else OWN_LEVEL)
            if block and unit_of(instance) is None:
                blocks.append(instance)

    # Claim each cone for the nearest register or macro
    def claim(seeds):
        queue = deque(seeds)
        while queue:
            net, unit = queue.popleft()
            driver = drivers.get(net)
            if driver is None or driver in owner:
                continue
            owner[driver] = unit
            queue.extend((source, unit) for source in inputs[driver])

    sources = [instance for instance in cells if instance in claimants and instance not in blocks]
    print(f"unit_cells: walking the input cones of {len(sources)} registers and macros")
    claim([(net, owner[instance]) for instance in sources for net in inputs[instance]])

    # Walk back from the outputs through what is left
    # A cell that a register reaches stays with that register's unit, however near an output it lies.
    print(f"unit_cells: walking back from {len(output_nets)} output bits and {len(blocks)} hardened blocks")
    claim([(net, OUTPUT_PORTS) for net in output_nets]
          + [(net, BLOCK_INPUTS) for instance in blocks for net in inputs[instance]])

    # Give the cells with no signal path a group of their own
    for instance, master in cells.items():
        if instance in owner:
            continue
        kind = masters[master]["class"]
        owner[instance] = TAPS if kind == "CORE WELLTAP" else FILL if kind == "CORE SPACER" else UNREACHED
    owner = {instance: unit for instance, unit in owner.items() if instance in cells}

    # Add up each unit
    rows = {}
    for instance, unit in owner.items():
        master = cells[instance]
        row = rows.setdefault(unit, {"cells": 0, "area": 0.0, "flops": 0, "blocks": 0, "block_area": 0.0})
        area = masters[master]["area"]
        if masters[master]["class"].startswith("BLOCK"):
            row["blocks"] += 1
            row["block_area"] += area
        else:
            row["cells"] += 1
            row["area"] += area
        row["flops"] += master in flops

    # Print the table
    groups = [unit for unit in rows if unit.startswith("(")]
    order = sorted((unit for unit in rows if unit not in groups), key=lambda unit: -rows[unit]["area"])
    order += [unit for unit in (OWN_LEVEL, OUTPUT_PORTS, BLOCK_INPUTS, UNREACHED, TAPS, FILL) if unit in rows]
    width = max(len(unit) for unit in order + ["total"])
    print(f"{'unit':<{width}} {'cells':>8} {'area um2':>10} {'flops':>7} {'blocks':>6} {'block um2':>10}")
    total = {"cells": 0, "area": 0.0, "flops": 0, "blocks": 0, "block_area": 0.0}
    for unit in order:
        row = rows[unit]
        for key in total:
            total[key] += row[key]
        print(f"{unit:<{width}} {row['cells']:>8,} {row['area']:>10,.1f} {row['flops']:>7,} "
              f"{row['blocks']:>6} {row['block_area']:>10,.1f}")
    print(f"{'total':<{width}} {total['cells']:>8,} {total['area']:>10,.1f} {total['flops']:>7,} "
          f"{total['blocks']:>6} {total['block_area']:>10,.1f}")

    # Show the cells that count toward utilization
    placed = [unit for unit in order if unit != FILL]
    placed_cells = sum(rows[unit]["cells"] for unit in placed)
    placed_area = sum(rows[unit]["area"] for unit in placed)
    print(f"unit_cells: standard cells without fill and decap: {placed_cells:,} cells, {placed_area:,.1f} um2")

    # Check the sums against the netlist
    instances = sum(expected.values())
    area = sum(count * masters[master]["area"] for master, count in expected.items())
    flop_count = sum(count for master, count in expected.items() if master in flops)
    faults = []
    if total["cells"] + total["blocks"] != instances:
        faults.append(f"units hold {total['cells'] + total['blocks']} instances, the netlist {instances}")
    if abs(total["area"] + total["block_area"] - area) > 1e-6 * max(area, 1.0):
        faults.append(f"units hold {total['area'] + total['block_area']:.3f} um2, the netlist {area:.3f} um2")
    if total["flops"] != flop_count:
        faults.append(f"units hold {total['flops']} flops, the netlist {flop_count}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"unit_cells: totals match the netlist: {instances:,} instances, {area:,.1f} um2, {flop_count:,} flops")


if __name__ == "__main__":
    main()
