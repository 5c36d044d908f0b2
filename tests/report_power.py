#!/usr/bin/env python3
# Power and static IR reports of the three activities
import argparse
import csv
import os
import re
import sys
import tomllib

import check_targets
import netlist

ACTIVITIES = (("idle", "idle"), ("one_slice", "one slice at a quarter of line rate, three idle"), ("workload", "full load"))
LIMITS = {"idle": 15.0, "one_slice": 40.0}
SLICES = check_targets.LEVELS[1:]
ESTIMATE = "* estimate: rests on the typical-only SRAM views or on the specified macro powers"


def read_macro_powers(levels, limits):
    """Return the specified power in W of every SRAM instance of a level, keyed by level and instance name."""
    specified = {}
    for path in limits:
        try:
            with open(path, "rb") as stream:
                specified.update(tomllib.load(stream).get("power", {}).get("macro_mw", {}))
        except (OSError, tomllib.TOMLDecodeError) as error:
            netlist.fail(f"cannot read {path}: {error}")
    if not specified:
        netlist.fail(f"{' '.join(limits)} specify no macro power")
    powers = {}
    for level in ("tde_slice", "tde_top"):
        path = os.path.join(levels, f"{level}.v")
        try:
            text = open(path).read()
        except OSError as error:
            netlist.fail(f"cannot read {path}: {error}")
        found = re.findall(r"^\s*(fakeram\w+)\s+(\\\S+|\S+)\s*\(", text, flags=re.M)
        if not found:
            netlist.fail(f"{path} holds no SRAM macro")
        for master, instance in found:
            if master not in specified:
                netlist.fail(f"no specified power for {master}")
            powers[(level, plain(instance))] = specified[master] / 1e3
    return powers


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def level_of(name):
    match = re.match(r"(u_slice\d+)/(.*)", name)
    return (match.group(1), match.group(2)) if match else ("top", name)


def read_runs(options):
    """Return each activity's power by level in W."""
    runs = {}
    for activity, _ in ACTIVITIES:
        power = check_targets.read_run_power(os.path.join(options.runs, activity), activity, options.coverage)
        if power is None:
            sys.exit(1)
        runs[activity] = power
    return runs


def read_full_load(options):
    """Return the sign-off's full-load standard-cell power in W of the engine and its levels, and the layouts."""
    layouts = check_targets.read_layouts(os.path.join(options.levels, "layouts.sha256"))
    slice_cells, _ = check_targets.read_signoff_power(options.signoff_slice, "tde_slice", layouts)
    top_cells, _ = check_targets.read_signoff_power(options.signoff_top, "tde_top", layouts)
    return {"engine": top_cells + len(SLICES) * slice_cells, "top": top_cells, "slice": slice_cells}, layouts


def add_specified(runs, options):
    """Add each level's specified SRAM power to its figures, and return the table of every macro's power in W."""
    specified = read_macro_powers(options.levels, options.limits)
    for power in runs.values():
        for level, figures in power["levels"].items():
            figures["specified"] = sum(watts for (owner, _), watts in specified.items()
                                       if owner == ("tde_top" if level == "top" else "tde_slice"))
    return specified


def describe_span(activity, power):
    return f"bench test {activity}, window {power['span'][0]:.1f} to {power['span'][1]:.1f} ns"


# Power by level for each activity
def command_power(options):
    runs = read_runs(options)
    full, layouts = read_full_load(options)
    add_specified(runs, options)
    summary = [f"power: full load {full['engine'] * 1e3:.3f} mW of standard cells, from the sign-off of these layouts "
               f"(top {full['top'] * 1e3:.3f} + 4 x slice {full['slice'] * 1e3:.3f})"]
    for activity, title in ACTIVITIES:
        power = runs[activity]
        rows = []
        totals = dict.fromkeys(("logic", "clock", "leakage", "cells", "liberty", "specified", "total"), 0.0)
        for level in check_targets.LEVELS:
            figures = power["levels"][level]
            row = {"clock": figures["clock"] - figures["clock_leakage"], "leakage": figures["leakage"],
                   "cells": figures["cells"], "liberty": figures["macros"], "specified": figures["specified"]}
            row["logic"] = row["cells"] - row["clock"] - row["leakage"]
            row["total"] = row["cells"] + row["liberty"] + row["specified"]
            rows.append((level, row))
            for key in totals:
                totals[key] += row[key]
        rows.append(("engine", totals))
        lines = [f"Power at {title}", "",
                 f"Activity: {describe_span(activity, power)}, typical corner, standard cells with the parasitics of "
                 f"both routed levels.",
                 "Layouts: " + ", ".join(f"{level} {digest[:12]}" for level, digest in sorted(layouts.items())), "",
                 f"{'Level':<10}{'Logic':>9}{'Clock':>9}{'Leakage':>9}{'Cells':>9}{'SRAM lib*':>11}{'SRAM spec*':>12}"
                 f"{'Total*':>9}",
                 f"{'':<10}{'(mW)':>9}{'(mW)':>9}{'(mW)':>9}{'(mW)':>9}{'(mW)':>11}{'(mW)':>12}{'(mW)':>9}"]
        for level, row in rows:
            lines.append(f"{level:<10}" + "".join(f"{row[key] * 1e3:>{width}.3f}" for key, width in
                                                 (("logic", 9), ("clock", 9), ("leakage", 9), ("cells", 9),
                                                  ("liberty", 11), ("specified", 12), ("total", 9))))
        lines += ["", "Logic and Clock are the dynamic power of the standard cells outside and inside the clock network, "
                  "and Leakage is theirs. Cells is the three added. SRAM lib is the macros' power by their Liberty "
                  "views at this activity, SRAM spec their specified power, which the sign-off adds.", ""]
        percent = check_targets.share(totals["cells"], full["engine"])
        if activity in LIMITS:
            line = (f"Standard cells {totals['cells'] * 1e3:.3f} mW are {percent:.1f}% of the full-load "
                    f"{full['engine'] * 1e3:.3f} mW (at most {LIMITS[activity]:.0f}%).")
            summary.append(f"power: {activity} standard cells {totals['cells'] * 1e3:.3f} mW (clock network dynamic "
                           f"{totals['clock'] * 1e3:.3f}), {percent:.1f}% of full load (at most {LIMITS[activity]:.0f}%); "
                           f"SRAM {totals['liberty'] * 1e3:.2f} + {totals['specified'] * 1e3:.1f} mW*, total "
                           f"{totals['total'] * 1e3:.2f} mW*")
        else:
            instance = check_targets.named_slice(options.slice_design)
            line = (f"Standard cells {totals['cells'] * 1e3:.3f} mW with each slice at its own activity, "
                    f"{percent:.1f}% of the sign-off's {full['engine'] * 1e3:.3f} mW, which takes every slice at "
                    f"the power of {instance}. The sign-off gives {full['top'] * 1e3:.3f} mW for the top and "
                    f"{full['slice'] * 1e3:.3f} mW for the slice, against {power['levels']['top']['cells'] * 1e3:.3f} "
                    f"and {power['levels'][instance]['cells'] * 1e3:.3f} mW here.")
            summary.append(f"power: {activity} standard cells {totals['cells'] * 1e3:.3f} mW (clock network dynamic "
                           f"{totals['clock'] * 1e3:.3f}), {percent:.1f}% of the sign-off's figure; SRAM "
                           f"{totals['liberty'] * 1e3:.2f} + {totals['specified'] * 1e3:.1f} mW*, total "
                           f"{totals['total'] * 1e3:.2f} mW*")
        lines += [line, ESTIMATE]
        write(os.path.join(options.out, f"{activity}.txt"), lines)
        print(f"report: power at {title} in {os.path.join(options.out, activity + '.txt')}")
    summary.append(ESTIMATE)
    write(os.path.join(options.out, "summary.txt"), summary)


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Instance powers and sources of each IR case
def ir_cases(factor):
    return [(activity, activity, 1.0) for activity, _ in ACTIVITIES] + [("workload_125", "workload", factor)]


def command_ir_inputs(options):
    runs = read_runs(options)
    specified = add_specified(runs, options)
    cells = {}
    for activity, _ in ACTIVITIES:
        cells[activity] = check_targets.read_json(os.path.join(options.runs, activity, "cells.json"))
    cases = []
    for case, activity, factor in ir_cases(options.factor):
        power = runs[activity]

        # Take the slice that draws most, and every slice as a block of the top at its own power
        totals = {level: figures["cells"] + figures["macros"] + figures["specified"]
                  for level, figures in power["levels"].items() if level != "top"}
        chosen = max(totals, key=totals.get)
        slice_rows = []
        top_rows = [(level, watts) for level, watts in sorted(totals.items())]
        for entry in cells[activity]:
            level, name = level_of(entry["name"])
            owner = "tde_top" if level == "top" else "tde_slice"
            watts = float(entry["total"]) + specified.get((owner, plain(name)), 0.0)
            if level == "top":
                top_rows.append((name, watts))
            elif level == chosen:
                slice_rows.append((name, watts))
        folder = os.path.join(options.out, case)
        os.makedirs(folder, exist_ok=True)
        for level, rows in (("tde_slice", slice_rows), ("tde_top", top_rows)):
            os.makedirs(os.path.join(folder, level), exist_ok=True)
            with open(os.path.join(folder, f"{level}.tsv"), "w") as stream:
                stream.write(f"# {case}: {activity} at {factor:g} times its power" +
                             (f", slice {chosen}\n" if level == "tde_slice" else "\n"))
                for name, watts in rows:
                    if watts > 0:
                        stream.write(f"{name}\t{watts * factor:.6e}\n")
        cases.append(f"{case}\t{activity}\t{factor:g}\t{chosen}")
        print(f"report: IR case {case}, slice level at {chosen}'s power")
    write(os.path.join(options.out, "cases.tsv"), cases)

    # Write the bump points as sources of the top
    bumps = os.path.join(options.levels, "bumps.toml")
    try:
        with open(bumps, "rb") as stream:
            sources = tomllib.load(stream).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        netlist.fail(f"cannot read {bumps}: {error}")
    os.makedirs(os.path.join(options.out, "sources"), exist_ok=True)
    for net, volts in (("VDD", options.supply), ("VSS", 0.0)):
        if not sources.get(net):
            netlist.fail(f"{bumps} gives no sources of {net}")
        with open(os.path.join(options.out, "sources", f"{net}.vsrc"), "w") as stream:
            for layer, x, y in sources[net]:
                stream.write(f"{x:.3f}, {y:.3f}, {options.source_size:g}, {volts:g}\n")
        print(f"report: {len(sources[net])} {net} sources of the top")


# Drops of each case, level and rail
def read_drop(folder, net, supply):
    """Return a rail's power in W, worst drop in V and the instance where it is, from one level's IR session."""
    path = os.path.join(folder, "ir.log")
    try:
        text = open(path).read()
    except OSError as error:
        netlist.fail(f"cannot read {path}: {error}")
    if "ir: solved" not in text:
        netlist.fail(f"{path}: the IR session did not finish")
    power = re.search(r"^ir: \d+ instance powers, (\S+) mW in all", text, flags=re.M)
    sections = re.findall(r"^Net\s*:\s*(\S+)\s*$(.*?)^#{20,}", text, flags=re.M | re.S)
    section = [body for name, body in sections if name == net]
    if not power or len(section) != 1:
        netlist.fail(f"{path} holds no power table or {len(section)} reports of {net}")
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", section[0], flags=re.M)
    if not worst:
        netlist.fail(f"{path}: the report of {net} gives no worst drop")

    # Find where the worst drop is
    voltages = os.path.join(folder, f"{net}.voltage.csv")
    place = None
    try:
        with open(voltages) as stream:
            for row in csv.DictReader(stream):
                drop = supply - float(row["Voltage"]) if net == "VDD" else float(row["Voltage"])
                if place is None or drop > place[0]:
                    place = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    except (OSError, KeyError, ValueError) as error:
        netlist.fail(f"cannot read {voltages}: {error}")
    if place is None:
        netlist.fail(f"{voltages} holds no pin")
    # The log rounds to three digits, so the drop is taken from the pin voltages.
    if abs(place[0] - float(worst.group(1))) > max(1e-5, 0.01 * float(worst.group(1))):
        netlist.fail(f"{voltages} gives a worst drop of {place[0] * 1e3:.3f} mV, the report {float(worst.group(1)) * 1e3:.3f} mV")
    return float(power.group(1)) / 1e3, place[0], f"{place[1]} ({place[2]:.2f}, {place[3]:.2f})"


def command_ir(options):
    try:
        cases = [line.split("\t") for line in open(os.path.join(options.folder, "cases.tsv")).read().splitlines()]
    except OSError as error:
        netlist.fail(f"cannot read the IR cases: {error}")
    titles = dict(ACTIVITIES)
    try:
        pad = float(open(os.path.join(options.folder, "sources", "VDD.vsrc")).readline().split(",")[2])
    except (OSError, IndexError, ValueError) as error:
        netlist.fail(f"cannot read the top's sources: {error}")
    budgets = {"tde_slice": options.slice_budget, "tde_top": options.top_budget}
    summary = []
    reports = {}
    for case, activity, factor, chosen in cases:
        lines = reports.setdefault(activity, [f"Static IR drop at {titles[activity]}", "",
                                              f"Typical corner at {options.supply:g} V with ideal sources. Standard cells "
                                              "draw their power at the activity of check-power's trace, and each SRAM its "
                                              "Liberty power plus its specified power*. The slice is fed over its M6 "
                                              f"supply pins, the top over its bump pads, {pad:g} um squares on their "
                                              "straps, where each slice draws its own power. Both levels added is the "
                                              "top's worst drop plus the slice's.", "",
                                              f"{'Case':<18}{'Rail':<6}{'Level':<22}{'Power (mW)':>11}{'Drop (mV)':>11}"
                                              f"{'Drop (%)':>10}  Worst at"])
        label = {"idle": "idle", "one_slice": "one slice", "workload": "full load"}[activity] + \
            (f" x {factor}" if float(factor) != 1.0 else "")
        for net in ("VDD", "VSS"):
            drops = {}
            for level in ("tde_slice", "tde_top"):
                power, worst, place = read_drop(os.path.join(options.folder, case, level), net, options.supply)
                drops[level] = 100.0 * worst / options.supply
                name = f"{level} ({chosen})" if level == "tde_slice" else level
                lines.append(f"{label:<18}{net:<6}{name:<22}{power * 1e3:>11.2f}{worst * 1e3:>11.3f}{drops[level]:>10.3f}  {place}")
            both = drops["tde_slice"] + drops["tde_top"]
            lines.append(f"{label:<18}{net:<6}{'both levels':<22}{'':>11}{both / 100.0 * options.supply * 1e3:>11.3f}{both:>10.3f}")
            text = (f"ir: {case} {net} slice {drops['tde_slice']:.3f}% + top {drops['tde_top']:.3f}% = {both:.3f}%*")
            if activity == "workload" and float(factor) == 1.0:
                text += (f" (budgets slice {budgets['tde_slice']:g}%, top {budgets['tde_top']:g}%)")
            elif float(factor) != 1.0:
                text += f" (at most {options.limit:g}%)"
            summary.append(text)
    for activity, lines in reports.items():
        lines += ["", f"Budgets at full load: slice {options.slice_budget:g}%, top {options.top_budget:g}%; both levels "
                  f"at {options.factor:g} times full load at most {options.limit:g}% per rail.", ESTIMATE]
        write(os.path.join(options.folder, f"{activity}.txt"), lines)
        print(f"report: IR drop at {titles[activity]} in {os.path.join(options.folder, activity + '.txt')}")
    summary.append(ESTIMATE)
    write(os.path.join(options.folder, "summary.txt"), summary)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("power", "ir-inputs"):
        command = commands.add_parser(name)
        command.add_argument("--runs", required=True)
        command.add_argument("--levels", required=True)
        command.add_argument("--limits", nargs="+", required=True)
        command.add_argument("--coverage", type=float, default=95.0)
        command.add_argument("--slice-design", default="designs/tde_slice.json")
        command.add_argument("--out", required=True)
    commands.choices["power"].add_argument("--signoff-slice", required=True)
    commands.choices["power"].add_argument("--signoff-top", required=True)
    inputs = commands.choices["ir-inputs"]
    inputs.add_argument("--factor", type=float, default=1.25)
    inputs.add_argument("--supply", type=float, required=True)
    inputs.add_argument("--source-size", type=float, required=True)
    drop = commands.add_parser("ir")
    drop.add_argument("--folder", required=True)
    drop.add_argument("--supply", type=float, required=True)
    drop.add_argument("--factor", type=float, default=1.25)
    drop.add_argument("--slice-budget", type=float, default=0.5)
    drop.add_argument("--top-budget", type=float, default=1.9)
    drop.add_argument("--limit", type=float, default=3.0)
    options = parser.parse_args()
    handlers = {"power": command_power, "ir-inputs": command_ir_inputs, "ir": command_ir}
    handlers[options.command](options)


if __name__ == "__main__":
    main()
