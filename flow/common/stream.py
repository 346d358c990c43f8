# Stream a routed block to GDS

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay empty, such as macros without layout")
args = parser.parse_args()

# Read the DEF with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning. The LEFs are
# therefore given here by their full paths. A relative LEF path is read from
# the DEF's folder too, and a macro whose LEF is missed there is placed as an
# empty dummy, so a mirrored tile lands a tile height off.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
missing = [path for path in args.lef if not os.path.isfile(path)]
if missing:
    sys.exit(f"stream: missing LEF {' '.join(missing)}")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")
print(f"stream: read {args.def_file}, {top.child_instances()} instances")

# Empty the cells made from the LEFs, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the cells from the kit's layouts
for path in args.gds:
    layout.read(path)
    print(f"stream: merged {path}")

# Copy the block's own tree, as instances of the cells
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.top).copy_tree(top)

# Stop on a cell without layout or outside the tree
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name not in args.allow_empty]
orphans = [cell.name for cell in output.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
for name in empty:
    print(f"stream: cell {name} has no layout")
for name in orphans:
    print(f"stream: cell {name} is outside the tree")
if empty or orphans:
    sys.exit(1)

# Write the GDS without a time stamp, so that the same DEF gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
output.write(args.out, save)
print(f"stream: wrote {args.out}, {output.cells()} cells")
