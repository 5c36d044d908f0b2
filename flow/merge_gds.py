"""GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and blocks.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells")
parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"))
parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed design
# The reader looks for LEF files relative to the DEF's folder, and a macro whose LEF it misses becomes an empty cell
# of no size, which mirrored instances then misplace. Every LEF is therefore given with its full path.
missing = [path for path in args.lef if not os.path.isfile(path)]
if missing:
    sys.exit(f"gds: no LEF file {', '.join(missing)}")
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
print(f"gds: read {args.def_file}, {layout.cells()} cells, unit {layout.dbu} um")

# Empty the LEF views of the placed cells
# The vias that the DEF reader makes keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
blocks = {name: path for name, path in args.block}
library_name = re.compile(r".*_ASAP7_75t_\w+$")
allow_empty = re.compile(args.allow_empty) if args.allow_empty else None


def is_library(name):
    return bool(library_name.match(name)) or (allow_empty is not None and bool(allow_empty.match(name)))


# Copy a block's layout into its cell
# Library cells and macros are shared with the design by name; the block's own vias and other cells keep their
# shapes under names that start with the block's name, so that they can't merge with the design's own.
def copy_block(target, source, prefix, copied):
    target.copy_shapes(source)
    for instance in source.each_inst():
        child = source.layout().cell(instance.cell_index)
        if child.cell_index() not in copied:
            if is_library(child.name):
                copied[child.cell_index()] = layout.cell(child.name) or layout.create_cell(child.name)
            else:
                copied[child.cell_index()] = layout.create_cell(f"{prefix}_{child.name}")
                copy_block(copied[child.cell_index()], child, prefix, copied)
        placement = instance.cell_inst.dup()
        placement.cell_index = copied[child.cell_index()].cell_index()
        target.insert(placement)


for name, path in blocks.items():
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a unit of {source.dbu} um, the design {layout.dbu} um")
    copy_block(layout.cell(name), source.cell(name), name, {})
    print(f"gds: merged block {name} from {path}")

# Fill the library cells from the kit
for path in args.cells:
    source = db.Layout()
    source.read(path)
    filled = 0
    for cell in layout.each_cell():
        if cell.is_empty() and cell.cell_index() != top.cell_index() and source.has_cell(cell.name):
            cell.copy_shapes(source.cell(cell.name))
            filled += 1
    print(f"gds: {filled} cells from {path}")

# Drop cells that nothing places
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Check that every cell has a layout
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if allow_empty is not None and allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"gds: {errors} cells without a layout")

layout.write(args.out)
print(f"gds: wrote {args.out}, {layout.cells()} cells")
