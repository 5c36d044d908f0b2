"""Hand-off views check"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

LAYER_ENTRY = re.compile(r"'?(\w+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'?")
METAL = re.compile(r"^M\d+$")
DELAY_TABLE = re.compile(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", re.S)

failures = []


def fail(text):
    print(f"FAIL {text}")
    failures.append(text)


def layer_map(tech):
    """{metal: {drawing, pin or label: (layer, datatype)}} from the DEF layer map of the technology file."""
    text = Path(tech).read_text()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        sys.exit(f"FAIL no DEF layer map in {tech}")
    metals = {}
    for name, suffix, layer, datatype in LAYER_ENTRY.findall(match.group(1)):
        if METAL.match(name):
            kind = {"": "drawing", ".PIN": "pin", ".LABEL": "label"}[suffix]
            metals.setdefault(name, {})[kind] = (int(layer), int(datatype))
    return metals


def read_lef(path):
    """Macro name, size, {pin: {layer: [rects]}} and {layer: [rects]} of obstructions, in um."""
    macro, size, pins, blockages = None, None, {}, {}
    pin, layer, section = None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = {}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            rect = tuple(float(value) for value in words[1:5])
            target = pins[pin] if section == "pin" else blockages
            target.setdefault(layer, []).append(rect)
        elif words[0] in ("POLYGON", "PATH", "VIA") and section:
            fail(f"{path}:{number}: unparsed shape: {line.strip()}")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    if macro is None or size is None:
        fail(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, blockages


def region(rects, scale):
    result = db.Region()
    for x1, y1, x2, y2 in rects:
        result.insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
    return result.merged()


def check_abstract(level, lef, gds, metals):
    """The LEF's outline, pins and blockages against the level's GDS."""
    before = len(failures)
    macro, size, pins, blockages = read_lef(lef)
    if macro != level:
        fail(f"{lef}: macro {macro}, not {level}")
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(level)
    if cell is None:
        fail(f"{gds}: no cell {level}")
        return layout
    scale = 1 / layout.dbu

    # Outline
    outline = db.Box(0, 0, round(size[0] * scale), round(size[1] * scale))
    if cell.bbox() != outline:
        fail(f"{level}: GDS extent {cell.dbbox()} is not the LEF outline {size[0]} x {size[1]} um")

    # Pins of each layer, by shape and by name
    for metal, kinds in metals.items():
        pin_layer = layout.find_layer(*kinds["pin"])
        label_layer = layout.find_layer(*kinds["label"])
        drawn = db.Region(cell.shapes(pin_layer)).merged() if pin_layer is not None else db.Region()
        listed = region([rect for shapes in pins.values() for rect in shapes.get(metal, [])], scale)
        difference = drawn ^ listed
        if not difference.is_empty():
            fail(f"{level}: {metal} pins of the LEF and the GDS differ over {difference.area() / scale ** 2:.3f} um2, "
                 f"at {difference.bbox().to_dtype(layout.dbu)}")
        named = {name for name, shapes in pins.items() if metal in shapes}
        labels = set()
        if label_layer is not None:
            labels = {shape.text_string for shape in cell.shapes(label_layer).each() if shape.is_text()}
        if named != labels:
            missing, extra = sorted(named - labels), sorted(labels - named)
            fail(f"{level}: {metal} pin names differ, LEF only {missing[:5]}, GDS only {extra[:5]}")

    # Every metal shape of the layout lies under a blockage or a pin of its layer
    for metal, kinds in metals.items():
        index = layout.find_layer(*kinds["drawing"])
        if index is None or cell.bbox_per_layer(index).empty():
            continue
        extent = cell.bbox_per_layer(index)
        covered = region(blockages.get(metal, []) + [rect for shapes in pins.values() for rect in shapes.get(metal, [])],
                         scale)
        if (db.Region(extent) - covered).is_empty():
            continue
        uncovered = db.Region(cell.begin_shapes_rec(index)) - covered
        if not uncovered.is_empty():
            fail(f"{level}: {metal} shapes of the GDS lie outside the LEF's blockages and pins, "
                 f"at {uncovered.bbox().to_dtype(layout.dbu)}")
    if len(failures) == before:
        print(f"handoff: {level} LEF matches its GDS: outline {size[0]} x {size[1]} um, {len(pins)} pins, "
              f"blockages on {' '.join(sorted(blockages, key=lambda name: (len(name), name)))}")
    return layout


def check_merge(top_layout, top, block, block_gds, count):
    """The top's GDS holds the block's own layout at each of its placements."""
    source = db.Layout()
    source.read(str(block_gds))
    mine, theirs = top_layout.cell(block), source.cell(block)
    if mine is None or theirs is None:
        fail(f"{block}: missing from the top's GDS or from {block_gds}")
        return
    placed = sum(1 for instance in top_layout.cell(top).each_inst() if instance.cell_index == mine.cell_index())
    if placed != count:
        fail(f"{top}: {placed} placements of {block}, not {count}")

    def content(layout, cell):
        shapes = {}
        for index in layout.layer_indexes():
            if cell.shapes(index).size():
                shapes[str(layout.get_info(index))] = cell.shapes(index).size()
        return cell.bbox(), cell.child_instances(), shapes

    if content(top_layout, mine) != content(source, theirs):
        fail(f"{top}: its {block} cell differs from {block_gds}: merge the top's GDS again")
    else:
        print(f"handoff: {top} GDS holds {placed} copies of {block} as in {block_gds}")


def liberty(path):
    text = Path(path).read_text()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    pins = set(re.findall(r"(?<!pg_)\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", text))
    delays = sorted(float(value) for table in DELAY_TABLE.findall(text) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table))
    median = delays[len(delays) // 2] if delays else None
    return (library.group(1) if library else None, cells, float(voltage.group(1)) if voltage else None, pins, median)


def check_timing_views(level, views, corners, lef_pins):
    """One cell a corner, with the LEF's pins, the kit's voltage and delays that fall from the slow to the fast corner."""
    before = len(failures)
    medians = {}
    for role, kit in corners.items():
        path = Path(views) / f"{level}.{role}.lib"
        if not path.is_file():
            fail(f"{level}: no {role} Liberty view {path}")
            continue
        library, cells, voltage, pins, median = liberty(path)
        kit_voltage = liberty(kit)[2]
        if library != f"{level}_{role}" or cells != [level]:
            fail(f"{path}: library {library} with cells {cells}, not {level}_{role} with {level}")
        if voltage is None or kit_voltage is None or abs(voltage - kit_voltage) > 1e-6:
            fail(f"{path}: nominal voltage {voltage}, the kit's {role} cells {kit_voltage}")
        if pins != lef_pins:
            fail(f"{path}: pins differ from the LEF, Liberty only {sorted(pins - lef_pins)[:5]}, "
                 f"LEF only {sorted(lef_pins - pins)[:5]}")
        if median is None:
            fail(f"{path}: no delay table")
        medians[role] = median
    ordered = [medians[role] for role in corners if medians.get(role) is not None]
    if len(ordered) == len(corners) and any(slower <= faster for slower, faster in zip(ordered, ordered[1:])):
        fail(f"{level}: median arc delays {medians} do not fall from corner to corner")
    if medians and len(failures) == before:
        figures = ", ".join(f"{role} {value:.1f}" for role, value in medians.items())
        print(f"handoff: {level} Liberty: one cell, {len(lef_pins)} pins, the kit's voltages, median arc delay {figures} ps")


def check_netlists(level, folder, physical):
    before = len(failures)
    removed = set(Path(physical).read_text().split()) if Path(physical).is_file() else set()
    if not removed:
        fail(f"{level}: no list of physical cells {physical}")
    for name, keep in ((f"{level}.v", False), (f"{level}.physical.v", True)):
        path = Path(folder) / name
        text = path.read_text() if path.is_file() else ""
        if not re.search(rf"^module {level}\b", text, re.M):
            fail(f"{path}: no module {level}")
            continue
        used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M))
        if keep and not used & removed:
            fail(f"{path}: holds no physical cell")
        if not keep and used & removed:
            fail(f"{path}: holds physical cells {sorted(used & removed)[:5]}")
    if len(failures) == before:
        print(f"handoff: {level} netlists with and without {len(removed)} kinds of physical cell")


def check_constraints(level, folder, modes):
    before = len(failures)
    for mode in modes:
        path = Path(folder) / f"{level}.{mode}.sdc"
        text = path.read_text() if path.is_file() else ""
        for clock in ("core_clk", "ring_clk"):
            if not re.search(rf"^create_clock -name {clock} ", text, re.M):
                fail(f"{path}: no clock {clock}")
        if re.search(r"^\s*source\b|at_mean_arrival", text, re.M):
            fail(f"{path}: still sources a script or calls at_mean_arrival")
    if len(failures) == before:
        print(f"handoff: {level} constraints of {' '.join(modes)} written as timed")


def check_parasitics(level, path):
    head = Path(path).read_text(errors="replace")[:4096] if Path(path).is_file() else ""
    if not re.search(rf'^\*DESIGN "{level}"', head, re.M):
        fail(f"{path}: no SPEF of {level}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the DEF layer map")
    parser.add_argument("--levels", nargs="+", required=True, help="levels, the top last")
    parser.add_argument("--blocks", type=int, required=True, help="copies of each lower level in the top")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("ROLE", "KIT_LIBERTY"))
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    metals = layer_map(args.tech)
    corners = dict(args.corner)
    layouts = {}
    for level in args.levels:
        lef = args.handoff / "lef" / f"{level}.lef"
        gds = args.handoff / "gds" / f"{level}.gds"
        if not lef.is_file() or not gds.is_file():
            fail(f"{level}: missing {lef if not lef.is_file() else gds}")
            continue
        layouts[level] = check_abstract(level, lef, gds, metals)
        lef_pins = {name for name, shapes in read_lef(lef)[2].items() if name not in ("VDD", "VSS")}
        check_timing_views(level, args.handoff / "lib", corners, lef_pins)
        check_netlists(level, args.handoff / "verilog", args.handoff / "logs" / f"{level}.physical_cells.txt")
        check_constraints(level, args.handoff / "sdc", args.modes)
        check_parasitics(level, args.handoff / "spef" / f"{level}.spef")
    top = args.levels[-1]
    for block in args.levels[:-1]:
        if top in layouts:
            check_merge(layouts[top], top, block, args.handoff / "gds" / f"{block}.gds", args.blocks)

    if failures:
        print(f"handoff: {len(failures)} findings in the views")
        return 1
    print("handoff: every view checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
