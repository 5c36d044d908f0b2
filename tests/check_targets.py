#!/usr/bin/env python3
# Gating, threshold, utilization, channel, macro enable, power and IR drop targets
import argparse
import glob
import json
import os
import re
import sys

import netlist


def report(failures, text):
    print(("FAIL " if failures else "target: ") + text)
    return failures


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


# Flops behind a clock gate of the level
def command_gating(options):
    faults = 0
    if options.registers:
        kept = gated = 0
        try:
            rows = open(options.registers).read().splitlines()
        except OSError as error:
            netlist.fail(f"cannot read {options.registers}: {error}")
        header = [row for row in rows if row.startswith("# source")]
        if not header:
            netlist.fail(f"{options.registers} has no column header")
        columns = header[0][2:].split("\t")
        for row in rows:
            if row.startswith("#") or not row.strip():
                continue
            fields = dict(zip(columns, row.split("\t")))
            if "fate" not in fields or "detail" not in fields:
                netlist.fail(f"{options.registers}: cannot parse '{row}'")
            if fields["fate"] != "kept":
                continue
            kept += 1
            gated += "behind the clock gate" in fields["detail"]
        if not kept:
            netlist.fail(f"{options.registers} lists no kept register")
        percent = share(gated, kept)
        faults += report(percent < options.minimum,
                         f"{options.level} synthesis: {gated} of {kept} flops behind a clock gate ({percent:.1f}%, "
                         f"at least {options.minimum:.0f}%)")
    if options.netlist:
        try:
            module = top_module(options.netlist)
        except netlist.NetlistError as error:
            netlist.fail(str(error))
        flops = gated = 0
        for instance, cell in module.cells.items():
            if not re.match(r"(SDF|DFF)", cell):
                continue
            flops += 1
            root, gates = netlist.clock_root(module, module.instances[instance].get("CLK"))
            gated += bool(gates)
        if not flops:
            netlist.fail(f"{options.netlist} holds no flop")
        percent = share(gated, flops)
        faults += report(percent < options.minimum,
                         f"{options.level} placed: {gated} of {flops} flops behind a clock gate of the level "
                         f"({percent:.1f}%, at least {options.minimum:.0f}%)")
    sys.exit(1 if faults else 0)


def top_module(path):
    modules = netlist.read(path)
    for name in [name for name in modules if "tde_slice" in name and len(modules) > 1]:
        del modules[name]
    if len(modules) != 1:
        raise netlist.NetlistError(f"{path} holds modules {sorted(modules)}, expected one")
    module = next(iter(modules.values()))
    netlist.connect(module, {})
    return module


# Share of SLVT cells
def command_threshold(options):
    faults = 0
    for path in options.netlist:
        counts = {"R": 0, "L": 0, "SL": 0}
        try:
            text = netlist.strip_comments(open(path).read())
        except OSError as error:
            netlist.fail(f"cannot read {path}: {error}")
        for cell in re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:SL|L|R))\s", text, flags=re.M):
            if not re.match(r"(FILLER|DECAP|TAPCELL)", cell):
                counts[netlist.vt_class(cell)] += 1
        cells = sum(counts.values())
        if not cells:
            netlist.fail(f"{path} holds no kit cell")
        percent = share(counts["SL"], cells)
        faults += report(percent > options.maximum,
                         f"{os.path.relpath(path)}: {cells} cells without fill and taps, SLVT {counts['SL']} ({percent:.1f}%, at most "
                         f"{options.maximum:.0f}%), LVT {share(counts['L'], cells):.1f}%, RVT {share(counts['R'], cells):.1f}%")
    sys.exit(1 if faults else 0)


# Macro and cell sizes from LEF
def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            netlist.fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["END"] and words[1:] == [name]:
                name = None
    return sizes, classes


def read_def(path):
    """Return the die, rows and placed components of a DEF in microns."""
    try:
        text = open(path).read()
    except OSError as error:
        netlist.fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        netlist.fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    rows = [(int(x) / scale, int(y) / scale, int(count), int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                                                text, flags=re.M)]
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        netlist.fail(f"{path} has no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, flags=re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components.append((match.group(1), match.group(2), location))
    if len(components) != int(section.group(1)):
        netlist.fail(f"{path}: read {len(components)} of {section.group(1)} components")
    return die, rows, components


def footprint(size, orient):
    width, height = size
    return (height, width) if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW") else (width, height)


# Standard cells, taps and macros over the core
def command_utilization(options):
    sizes, classes = read_lef(options.lef)
    site_height = options.row_height
    die, rows, components = read_def(options.def_file)
    if not rows:
        netlist.fail(f"{options.def_file} has no rows")
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + row[2] * row[3] for row in rows)
    core_y1 = max(row[1] for row in rows) + site_height
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    cells = macros = 0.0
    count = 0
    for name, master, location in components:
        if master not in sizes:
            netlist.fail(f"{options.def_file}: no LEF size for {master} ({name})")
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        if classes.get(master, "").startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
            count += 1
    percent = share(cells + macros, core)
    low, high = options.band
    print(f"target: core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, {count} cells {cells:.0f} um2, "
          f"macros {macros:.0f} um2")
    failed = report(not low <= percent <= high,
                    f"utilization {percent:.1f}% (target {options.target:.0f}%, accepted {low:.1f}% to {high:.1f}% here)")
    sys.exit(1 if failed else 0)


# Plain channels between the slices and to the die edge
def command_channels(options):
    sizes, _ = read_lef(options.lef)
    die, rows, components = read_def(options.def_file)
    slices = []
    cells = []
    for name, master, location in components:
        if location is None:
            continue
        if master == options.block:
            if master not in sizes:
                netlist.fail(f"no LEF size for {master}")
            width, height = footprint(sizes[master], location[2])
            slices.append((name, location[0], location[1], location[0] + width, location[1] + height))
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            cells.append((location[0], location[1]))
    if len(slices) != options.count:
        netlist.fail(f"{options.def_file} places {len(slices)} {options.block} blocks, expected {options.count}")
    middle = (die[0] + die[2]) / 2
    west = [box for box in slices if box[3] <= middle]
    east = [box for box in slices if box[1] >= middle]
    if not west or not east or len(west) + len(east) != len(slices):
        netlist.fail("the slices do not fall into a west and an east column")
    low_y = min(box[2] for box in slices)
    high_y = max(box[4] for box in slices)
    strips = {
        "between west and east slices": (max(box[3] for box in west), low_y, min(box[1] for box in east), high_y),
        "west slices to the west die edge": (die[0], low_y, min(box[1] for box in west), high_y),
        "east slices to the east die edge": (max(box[3] for box in east), low_y, die[2], high_y),
        "slices to the south die edge": (die[0], die[1], die[2], low_y),
        "slices to the north die edge": (die[0], high_y, die[2], die[3]),
    }
    # A strip counts as a plain channel where it holds no cell beside the slices.
    faults = 0
    for label, (x0, y0, x1, y1) in strips.items():
        across = label.endswith(("south die edge", "north die edge"))
        width = y1 - y0 if across else x1 - x0
        beside = [(box[1], box[3]) if across else (box[2], box[4]) for box in slices]
        inside = sum(1 for x, y in cells if x0 <= x < x1 and y0 <= y < y1
                     and any(low <= (x if across else y) < high for low, high in beside))
        if inside:
            print(f"target: {label} {width:.2f} um holds {inside} cells, so it is no plain channel")
            continue
        faults += report(width > options.limit, f"{label} {width:.2f} um, plain (at most {options.limit:.0f} um)")
    sys.exit(1 if faults else 0)


# Macro enables in a bench window
def read_window(path):
    try:
        text = open(path).read()
    except OSError as error:
        netlist.fail(f"cannot read {path}: {error}")
    start = re.findall(r"^FIGURE power_from_ns ([\d.]+)", text, flags=re.M)
    end = re.findall(r"^FIGURE power_to_ns ([\d.]+)", text, flags=re.M)
    if not start or not end:
        netlist.fail(f"{path} gives no power window")
    if "BENCH PASS" not in text:
        netlist.fail(f"{path}: the bench run did not pass")
    return float(start[-1]), float(end[-1])


def read_enables(path, start_ns, end_ns):
    """Return each ce_in's path with the time it was high inside the window, in ns."""
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    unit = None
    scopes = []
    codes = {}
    values = {}
    high_ns = {}
    changed_at = {}
    now = 0.0
    try:
        stream = open(path)
    except OSError as error:
        netlist.fail(f"cannot read {path}: {error}")
    in_header = True
    timescale_text = ""
    for line in stream:
        words = line.split()
        if not words:
            continue
        if in_header:
            if words[0] == "$timescale" or timescale_text:
                timescale_text += " " + " ".join(words)
                if "$end" in words:
                    match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", timescale_text)
                    if not match:
                        netlist.fail(f"{path}: cannot parse the time scale")
                    unit = int(match.group(1)) * scale[match.group(2)]
                    timescale_text = ""
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and words[4] == "ce_in":
                codes.setdefault(words[3], []).append(".".join(scopes))
            elif words[0] == "$enddefinitions":
                in_header = False
                if unit is None:
                    netlist.fail(f"{path} has no time scale")
                if not codes:
                    netlist.fail(f"{path} traces no ce_in")
                for code in codes:
                    values[code] = "x"
                    high_ns[code] = 0.0
                    changed_at[code] = 0.0
            continue
        token = words[0]
        if token.startswith("#"):
            now = int(token[1:]) * unit
            continue
        if token[0] in "01xzXZ" and len(token) > 1:
            value, code = token[0], token[1:]
        elif token[0] in "bB" and len(words) > 1:
            value, code = words[0][-1], words[1]
        else:
            continue
        if code in codes and value != values[code]:
            close_interval(values, high_ns, changed_at, code, now, start_ns, end_ns)
            values[code] = value
            changed_at[code] = now
    if in_header:
        netlist.fail(f"{path} ends inside its header")
    for code in codes:
        close_interval(values, high_ns, changed_at, code, max(now, end_ns), start_ns, end_ns)
    return {path_name: high_ns[code] for code, names in codes.items() for path_name in names}


def close_interval(values, high_ns, changed_at, code, now, start_ns, end_ns):
    if values[code] in ("1", "x", "X", "z", "Z"):
        overlap = min(now, end_ns) - max(changed_at[code], start_ns)
        if overlap > 0:
            high_ns[code] += overlap


def command_enables(options):
    start_ns, end_ns = read_window(options.log)
    enables = read_enables(options.vcd, start_ns, end_ns)
    print(f"target: {options.run} window {start_ns:.1f} to {end_ns:.1f} ns, {len(enables)} macro enables traced")
    if len(enables) != options.macros:
        netlist.fail(f"found {len(enables)} macro enables, expected {options.macros}")
    faults = 0
    active = f"u_slice{options.active}" if options.active is not None else None
    for name in sorted(enables):
        high = enables[name]
        in_slice = re.search(r"u_slice(\d+)", name)
        watched = active is None or (in_slice is not None and in_slice.group(0) != active)
        if not watched:
            continue
        if high > 0:
            print(f"FAIL {name}.ce_in high or unknown for {high:.1f} ns in the {options.run} window")
            faults += 1
    scope = "any macro" if active is None else f"any macro outside slice {options.active}"
    faults = report(faults, f"{options.run}: {'no' if not faults else faults} enables of {scope} asserted in the window")
    sys.exit(1 if faults else 0)


# Power window of a bench run, as options of the traced run
def command_window(options):
    start_ns, end_ns = read_window(options.log)
    print(f"+trace_from_ns={start_ns:.1f} +trace_to_ns={end_ns:.1f}")


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        netlist.fail(f"cannot read {path}: {error}")


LEVELS = ("top", "u_slice0", "u_slice1", "u_slice2", "u_slice3")


def read_traced_span(folder, run):
    """Return the span in ns that a traced run covered, once its logs show that it covered what it should."""
    try:
        bench = open(os.path.join(folder, "bench.log")).read()
    except OSError as error:
        netlist.fail(f"cannot read the traced run's log: {error}")
    errors = re.findall(r"^ERROR .*", bench, flags=re.M)
    if errors:
        netlist.fail(f"{run}: the traced run reports {errors[0]}")
    opened = re.search(r"^trace: opened at (\d+) steps", bench, flags=re.M)
    closed = re.search(r"^trace: closed at (\d+) steps", bench, flags=re.M)
    if not opened or not closed:
        netlist.fail(f"{run}: the traced run did not open and close its trace")
    traced = (int(opened.group(1)) / 1000.0, int(closed.group(1)) / 1000.0)
    start_ns, end_ns = read_window(os.path.join(folder, "window.log"))
    printed = (re.findall(r"^FIGURE power_from_ns ([\d.]+)", bench, flags=re.M),
               re.findall(r"^FIGURE power_to_ns ([\d.]+)", bench, flags=re.M))
    if not printed[0] or not printed[1] or (float(printed[0][-1]), float(printed[1][-1])) != (start_ns, end_ns):
        netlist.fail(f"{run}: the traced run did not print the untraced run's window {start_ns:.1f} to {end_ns:.1f} ns")
    if abs(traced[0] - start_ns) > 1.0 or abs(traced[1] - end_ns) > 1.0:
        netlist.fail(f"{run}: traced {traced[0]:.1f} to {traced[1]:.1f} ns, but the run's window is "
                     f"{start_ns:.1f} to {end_ns:.1f} ns")
    return start_ns, end_ns


def read_run_power(folder, run, coverage):
    """Print the power of one traced run by level and return it in W, or None if poorly traced.

    Each level maps to its standard cells, their clock network and leakage, and its SRAM macros by Liberty.
    """
    span = read_traced_span(folder, run)

    # Share of pins with an activity of their own
    try:
        timer = open(os.path.join(folder, "timer.log")).read()
    except OSError as error:
        netlist.fail(f"cannot read the timer log: {error}")
    linked = re.search(r"^power: linked 4 slices, (\d+) cells, (\d+) macros", timer, flags=re.M)
    annotated = re.search(r"^vcd\s+(\d+)\s*$", timer, flags=re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", timer, flags=re.M)
    parasitics = re.search(r"^power: parasitics (.*)$", timer, flags=re.M)
    if not linked or not annotated or not unannotated or not parasitics:
        netlist.fail(f"{run}: the timer log lacks the link, annotation or parasitics lines")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    percent = share(int(annotated.group(1)), pins)

    # Sum every cell by level, the clock network and the macros apart
    macros = {entry["name"] for entry in read_json(os.path.join(folder, "macros.json"))}
    clock = {entry["name"] for entry in read_json(os.path.join(folder, "clock.json"))}
    cells = read_json(os.path.join(folder, "cells.json"))
    groups = read_json(os.path.join(folder, "groups.json"))
    if len(cells) != int(linked.group(1)) or len(macros) != int(linked.group(2)):
        netlist.fail(f"{run}: the reports hold {len(cells)} cells and {len(macros)} macros, the design "
                     f"{linked.group(1)} and {linked.group(2)}")
    levels = {level: {"cells": 0.0, "clock": 0.0, "clock_leakage": 0.0, "leakage": 0.0, "macros": 0.0,
                      "macro_leakage": 0.0} for level in LEVELS}
    for entry in cells:
        level = re.match(r"(u_slice\d+)/", entry["name"])
        name = level.group(1) if level else "top"
        if name not in levels:
            netlist.fail(f"{run}: {entry['name']} lies in no known level")
        figures = levels[name]
        if entry["name"] in macros:
            figures["macros"] += float(entry["total"])
            figures["macro_leakage"] += float(entry["leakage"])
            continue
        figures["cells"] += float(entry["total"])
        figures["leakage"] += float(entry["leakage"])
        if entry["name"] in clock:
            figures["clock"] += float(entry["total"])
            figures["clock_leakage"] += float(entry["leakage"])
    empty = [level for level, figures in levels.items() if not figures["cells"] and not figures["macros"]]
    if empty:
        netlist.fail(f"{run}: no cell found in {', '.join(empty)}")
    total = sum(figures["cells"] for figures in levels.values())
    reported = float(groups["Total"]["total"]) - float(groups["Macro"]["total"]) - float(groups["Pad"]["total"])
    if abs(total - reported) > 0.01 * max(total, reported):
        netlist.fail(f"{run}: cells add up to {total * 1e3:.3f} mW, the groups to {reported * 1e3:.3f} mW")
    clock_total = sum(figures["clock"] for figures in levels.values())
    if abs(clock_total - float(groups["Clock"]["total"])) > 0.01 * max(clock_total, float(groups["Clock"]["total"])):
        netlist.fail(f"{run}: the clock network adds up to {clock_total * 1e3:.3f} mW, its group to "
                     f"{float(groups['Clock']['total']) * 1e3:.3f} mW")
    slices = " ".join(f"{levels[level]['cells'] * 1e3:.2f}" for level in LEVELS[1:])
    macro_total = sum(figures["macros"] for figures in levels.values())
    leakage = sum(figures["leakage"] for figures in levels.values())
    print(f"power: {run} window {span[0]:.1f} to {span[1]:.1f} ns, {percent:.1f}% of "
          f"{pins} pins annotated, parasitics {parasitics.group(1)}")
    print(f"power: {run} standard cells {total * 1e3:.3f} mW (top {levels['top']['cells'] * 1e3:.2f}, slices {slices}; "
          f"clock network {clock_total * 1e3:.2f}, leakage {leakage * 1e3:.3f}), SRAM macros {macro_total * 1e3:.3f} mW")
    if percent < coverage:
        print(f"FAIL {run}: {percent:.1f}% of pins annotated from the trace, at least {coverage:.0f}%")
        return None
    return {"span": span, "levels": levels}


def standard_cells(power):
    return sum(figures["cells"] for figures in power["levels"].values())


def read_layouts(path):
    """Return the checksum of each level's final DEF at the time its netlist was taken."""
    layouts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        netlist.fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"([0-9a-f]{64})\s+\S*flow_(\w+)/6_final\.def$", line)
        if not match:
            netlist.fail(f"{path}: cannot parse '{line}'")
        layouts[match.group(2)] = match.group(1)
    return layouts


def read_signoff_power(folder, level, layouts):
    """Return a level's full-load standard-cell power in W and the length of its activity in ns, from its sign-off."""
    report = read_json(os.path.join(folder, "report.json"))
    if report.get("top") != level:
        netlist.fail(f"{level}: the sign-off run in {folder} is of {report.get('top')}")
    check = report.get("checks", {}).get("power")
    if check is None or "power" in report.get("not_run", []):
        netlist.fail(f"{level}: the sign-off run in {folder} has no power check")
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if not total or "test=workload" not in total[0]:
        netlist.fail(f"{level}: the sign-off's power in {folder} does not come from the workload")
    figures = {name: figure.get("value") for name, figure in check.get("figures", {}).items()}
    names = ("power_mw", "macro_power_mw", "pad_power_mw", "sequential_power_mw", "combinational_power_mw",
             "clock_power_mw", "workload_ns")
    if any(figures.get(name) is None for name in names):
        netlist.fail(f"{level}: the sign-off's power check lacks one of {', '.join(names)}")
    cells = figures["sequential_power_mw"] + figures["combinational_power_mw"] + figures["clock_power_mw"]
    rest = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if abs(cells - rest) > 0.001:
        netlist.fail(f"{level}: the sign-off's cell groups add up to {cells:.3f} mW, its total less macros to {rest:.3f} mW")
    signed = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(f"flow_{level}/6_final.def")]
    if level not in layouts or signed != [layouts[level]]:
        netlist.fail(f"{level}: the sign-off run in {folder} is of another layout than the one measured here")
    return cells / 1e3, float(figures["workload_ns"])


def named_slice(path):
    """Return the slice instance whose activity the slice's sign-off takes."""
    instance = read_json(path).get("bench", {}).get("instance", "").split(".")[-1]
    if instance not in LEVELS[1:]:
        netlist.fail(f"{path} names no slice instance of the bench")
    return instance


# Idle and one-slice standard-cell power against the sign-off's full load
def command_power(options):
    full = read_run_power(options.full, "workload", options.coverage)
    idle = read_run_power(options.idle, "idle", options.coverage)
    one_slice = read_run_power(options.one_slice, "one_slice", options.coverage)
    if None in (full, idle, one_slice):
        sys.exit(1)

    # Full load from each level's sign-off, which takes a tde_slice at the power of its named instance
    layouts = read_layouts(options.layouts)
    slice_cells, slice_ns = read_signoff_power(options.signoff_slice, "tde_slice", layouts)
    top_cells, top_ns = read_signoff_power(options.signoff_top, "tde_top", layouts)
    instance = named_slice(options.slice_design)
    faults = 0
    span_ns = full["span"][1] - full["span"][0]
    for level, length in (("tde_slice", slice_ns), ("tde_top", top_ns)):
        faults += report(abs(length - span_ns) > 1.0, f"{level} sign-off activity over {length:.1f} ns, "
                                                       f"this check's over {span_ns:.1f} ns (the same within 1 ns)")
    for label, own, signed in (("top", full["levels"]["top"]["cells"], top_cells),
                               (f"slice ({instance})", full["levels"][instance]["cells"], slice_cells)):
        deviation = share(own - signed, signed)
        faults += report(abs(deviation) > options.agreement,
                         f"full-load standard cells of the {label} {own * 1e3:.3f} mW, sign-off {signed * 1e3:.3f} mW "
                         f"({deviation:+.1f}%, within {options.agreement:g}%)")
    if faults:
        sys.exit(1)
    engine = top_cells + len(LEVELS[1:]) * slice_cells
    if engine <= 0:
        netlist.fail("full-load power is zero")
    print(f"power: full load {engine * 1e3:.3f} mW of standard cells by the sign-off (top {top_cells * 1e3:.3f} + "
          f"4 x slice {slice_cells * 1e3:.3f}); with each slice at its own activity {standard_cells(full) * 1e3:.3f} mW")
    for run, power, limit in (("idle", idle, options.idle_limit), ("one_slice", one_slice, options.one_slice_limit)):
        percent = share(standard_cells(power), engine)
        faults += report(percent > limit, f"{run} standard-cell power {standard_cells(power) * 1e3:.3f} mW is {percent:.1f}% "
                                          f"of full load {engine * 1e3:.3f} mW (at most {limit:.0f}%)")
    sys.exit(1 if faults else 0)


# Names for the traced simulation
# The simulator leaves names that begin with an underscore out of its trace, and its option to keep them stopped it with
# an internal error on this testbench. The simulation copy of a netlist therefore takes a prefix on those names, and
# the trace loses it again.
TRACE_PREFIX = "trace"
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")


def command_trace_names(options):
    text = sys.stdin.read()
    if re.search(rf"\b{TRACE_PREFIX}_", text):
        netlist.fail(f"the netlist already holds names that begin with {TRACE_PREFIX}_")
    count = 0

    def rename(match):
        nonlocal count
        if not match.group(0).startswith("_"):
            return match.group(0)
        count += 1
        return TRACE_PREFIX + match.group(0)

    sys.stdout.write(IDENTIFIER.sub(rename, text))
    print(f"trace names: {count} names prefixed", file=sys.stderr)


def command_vcd_names(options):
    count = 0
    try:
        source = open(options.vcd, "rb")
        target = open(options.out, "wb")
    except OSError as error:
        netlist.fail(f"cannot open the trace: {error}")
    with source, target:
        for line in source:
            if line.startswith(b"$enddefinitions") or line.lstrip().startswith(b"$enddefinitions"):
                target.write(line)
                break
            words = line.split(b" ")
            stripped = line.lstrip()
            if stripped.startswith((b"$var ", b"$scope ")):
                for index, word in enumerate(words):
                    if word.startswith(TRACE_PREFIX.encode() + b"_"):
                        words[index] = word[len(TRACE_PREFIX):]
                        count += 1
                line = b" ".join(words)
            target.write(line)
        else:
            netlist.fail(f"{options.vcd} ends inside its header")
        while True:
            block = source.read(1 << 24)
            if not block:
                break
            target.write(block)
    print(f"trace names: {count} names restored in {options.out}")


# Static IR drop of both levels at a multiple of the workload's power
def read_level_drops(folder, level, nets):
    """Return each supply net's drop in percent of the supply, from a level's sign-off run at the workload's power."""
    report = read_json(os.path.join(folder, "report.json"))
    checks = report.get("checks", {})
    if "ir" in report.get("not_run", []) or "ir" not in checks:
        netlist.fail(f"{level}: the sign-off run in {folder} has no ir check")
    if report.get("top") != level:
        netlist.fail(f"{level}: the sign-off run in {folder} is of {report.get('top')}")

    # Read each net's worst drop from its analysis log
    # A ground net's log gives 0 V as its supply, so every drop is taken as a share of the highest supply.
    readings = {}
    for net in nets:
        path = os.path.join(folder, "ir", f"{net}.log")
        try:
            text = open(path).read()
        except OSError as error:
            netlist.fail(f"{level}: cannot read {path}: {error}")
        supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, flags=re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, flags=re.M)
        percent = re.search(r"^Percentage drop\s*:\s*(\S+)\s*%", text, flags=re.M)
        if not supply or not worst or not percent:
            netlist.fail(f"{level}: {path} gives no supply voltage, worst drop or percentage")
        readings[net] = (float(supply.group(1)), float(worst.group(1)), float(percent.group(1)))
    supply = max(reading[0] for reading in readings.values())
    if supply <= 0:
        netlist.fail(f"{level}: no net of the run has a supply voltage")
    drops = {}
    for net, (_, worst, percent) in readings.items():
        drops[net] = 100.0 * worst / supply
        if abs(drops[net] - percent) > 0.01:
            netlist.fail(f"{level}: {net} drops {drops[net]:.3f}% of {supply} V, its log says {percent}%")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None or abs(float(figure) - max(drops.values())) > 0.01:
        netlist.fail(f"{level}: the run's ir_drop_pct {figure} is not the worst of its nets' logs "
                     + ", ".join(f"{net} {drop:.3f}%" for net, drop in drops.items()))
    print(f"ir: {level} at workload power, run {folder} ({report.get('verdict')}, ir {checks['ir'].get('status')}): "
          + ", ".join(f"{net} {drops[net]:.3f}%" for net in nets))
    return drops


def command_ir(options):
    slice_drops = read_level_drops(options.slice_run, "tde_slice", options.nets)
    top_drops = read_level_drops(options.top_run, "tde_top", options.nets)
    faults = 0
    for net in options.nets:
        total = options.factor * (slice_drops[net] + top_drops[net])
        faults += report(total > options.limit,
                         f"{net} drop at {options.factor:g} x full load: {options.factor:g} x ({slice_drops[net]:.3f}% slice + "
                         f"{top_drops[net]:.3f}% top) = {total:.3f}% (at most {options.limit:g}%)")
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gating = commands.add_parser("gating")
    gating.add_argument("--level", required=True)
    gating.add_argument("--registers")
    gating.add_argument("--netlist")
    gating.add_argument("--minimum", type=float, default=92.0)
    threshold = commands.add_parser("threshold")
    threshold.add_argument("--netlist", nargs="+", required=True)
    threshold.add_argument("--maximum", type=float, default=28.0)
    utilization = commands.add_parser("utilization")
    utilization.add_argument("--def", dest="def_file", required=True)
    utilization.add_argument("--lef", nargs="+", required=True)
    utilization.add_argument("--row-height", type=float, default=0.27)
    utilization.add_argument("--target", type=float, default=54.0)
    utilization.add_argument("--band", type=float, nargs=2, default=(53.5, 55.0))
    channels = commands.add_parser("channels")
    channels.add_argument("--def", dest="def_file", required=True)
    channels.add_argument("--lef", nargs="+", required=True)
    channels.add_argument("--block", default="tde_slice")
    channels.add_argument("--count", type=int, default=4)
    channels.add_argument("--limit", type=float, default=12.0)
    enables = commands.add_parser("enables")
    enables.add_argument("--vcd", required=True)
    enables.add_argument("--log", required=True)
    enables.add_argument("--run", required=True)
    enables.add_argument("--macros", type=int, default=26)
    enables.add_argument("--active", type=int)
    window = commands.add_parser("window")
    window.add_argument("--log", required=True)
    power = commands.add_parser("power")
    power.add_argument("--full", required=True)
    power.add_argument("--idle", required=True)
    power.add_argument("--one-slice", required=True)
    power.add_argument("--layouts", required=True)
    power.add_argument("--signoff-slice", required=True)
    power.add_argument("--signoff-top", required=True)
    power.add_argument("--slice-design", default="designs/tde_slice.json")
    power.add_argument("--agreement", type=float, default=5.0)
    power.add_argument("--idle-limit", type=float, default=15.0)
    power.add_argument("--one-slice-limit", type=float, default=40.0)
    power.add_argument("--coverage", type=float, default=95.0)
    drop = commands.add_parser("ir")
    drop.add_argument("--slice-run", required=True)
    drop.add_argument("--top-run", required=True)
    drop.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    drop.add_argument("--factor", type=float, default=1.25)
    drop.add_argument("--limit", type=float, default=3.0)
    commands.add_parser("trace-names")
    vcd_names = commands.add_parser("vcd-names")
    vcd_names.add_argument("--vcd", required=True)
    vcd_names.add_argument("--out", required=True)
    options = parser.parse_args()
    handlers = {"gating": command_gating, "threshold": command_threshold, "utilization": command_utilization,
                "channels": command_channels, "enables": command_enables, "window": command_window, "power": command_power,
                "ir": command_ir, "trace-names": command_trace_names, "vcd-names": command_vcd_names}
    handlers[options.command](options)


if __name__ == "__main__":
    main()
