# Read-back of a hand-off GDS

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()


def fail(text):
    print(f"handoff_gds: FAIL {text}")
    sys.exit(1)


# Take the macro's size from the abstract
with open(args.lef) as channel:
    text = channel.read()
macro = re.search(rf"^MACRO\s+{re.escape(args.top)}\s*$(.*?)^END\s+{re.escape(args.top)}\s*$", text, re.M | re.S)
if not macro:
    fail(f"{args.lef} has no macro {args.top}")
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.M)
if not size:
    fail(f"macro {args.top} in {args.lef} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

# Read the layout and find its one top cell
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"KLayout can't read {args.gds}: {error}")
print(f"handoff_gds: read {args.gds}")
tops = [cell.name for cell in layout.top_cells()]
print(f"handoff_gds: {layout.cells()} cells, top cells {' '.join(tops) or 'none'}")
if tops != [args.top]:
    fail(f"{args.gds} has top cells {tops or 'none'}, expected {args.top} alone")

# Compare its extent with the abstract's outline
# The DEF's die area, with its corner at the origin, is streamed as the
# boundary, so the extent is the outline.
box = layout.cell(args.top).dbbox()
expected = db.DBox(0, 0, width, height)
step = layout.dbu
off = max(abs(box.left - expected.left), abs(box.bottom - expected.bottom),
          abs(box.right - expected.right), abs(box.top - expected.top))
print(f"handoff_gds: {args.top} extends over {box}, the LEF's SIZE {width:g} BY {height:g} gives {expected}")
if off > step / 2:
    cell = layout.cell(args.top)
    for index in layout.layer_indexes():
        extent = cell.dbbox_per_layer(index)
        if not extent.empty() and not (expected.contains(extent.p1) and expected.contains(extent.p2)):
            print(f"handoff_gds: layer {layout.get_info(index)} extends over {extent}")
    fail(f"the extent of {args.top} is up to {off:.4f} um off the LEF's outline")
print(f"handoff_gds: checked {args.gds}")
