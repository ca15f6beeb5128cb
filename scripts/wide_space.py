# ============================================================================
# wide_space.py : space beside wide TopMetal2 lines in a level's GDS
# ============================================================================
#
# The kit asks 5.0 um between TopMetal2 lines where at least one of them is
# wider than 5.0 um and the two run side by side for more than 50.0 um
# (TM2.bR). Sign-off's DRC does not flag two such lines that are both wide,
# so this check measures every TopMetal2 edge against the wide lines with
# nothing counted as shielding. It prints each place that breaks the rule
# and exits with 1 if there is one, and with 2 if the layout or its layer
# can't be read.
#
#   wide_space.py --gds LEVEL.gds --top CELL [--layer 134/0]

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing, layer/datatype")
parser.add_argument("--width", type=float, default=5.0, help="um; a line wider than this is wide")
parser.add_argument("--space", type=float, default=5.0, help="um")
parser.add_argument("--run", type=float, default=50.0, help="um; a parallel run longer than this counts")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL wide_space: {args.gds} can't be read: {error}")
    sys.exit(2)
top = layout.cell(args.top)
if top is None:
    print(f"FAIL wide_space: no cell {args.top} in {args.gds}")
    sys.exit(2)
number, datatype = (int(part) for part in args.layer.split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    print(f"FAIL wide_space: no layer {args.layer} in {args.gds}")
    sys.exit(2)

um = lambda value: int(round(value / layout.dbu))
metal = db.Region(top.begin_shapes_rec(index)).merged()
if metal.is_empty():
    print(f"FAIL wide_space: layer {args.layer} of {args.top} is empty")
    sys.exit(2)

# The wide part of the metal: what survives shrinking by half the width and
# growing back, that is every part wider than the width.
half = um(args.width / 2)
wide = metal.sized(-half).sized(half)

# Each edge of the metal that faces a wide edge closer than the space, over
# a projection longer than the run. A line between two others does not hide
# them from each other (shielded off), so both members of a pair of wide
# lines are measured.
pairs = metal.separation_check(wide, um(args.space), False, db.Metrics.Euclidian, None,
                               um(args.run) + 1, None, False)
markers = {}
for pair in pairs.each():
    box = pair.bbox()
    key = (box.left, box.bottom, box.right, box.top)
    markers[key] = pair

lines = sum(1 for _ in metal.each())
wide_lines = sum(1 for _ in wide.each())
print(f"wide_space: {args.top} layer {args.layer}: {lines} shapes, {wide_lines} wider than {args.width} um")
for key in sorted(markers):
    pair = markers[key]
    first, second = pair.first, pair.second
    distance = pair.distance() * layout.dbu
    center = pair.bbox().center()
    print(f"FAIL wide_space: {distance:.2f} um at ({center.x * layout.dbu:.2f}, {center.y * layout.dbu:.2f}), "
          f"edges {first.length() * layout.dbu:.2f} and {second.length() * layout.dbu:.2f} um long")
if markers:
    print(f"FAIL wide_space: {len(markers)} places closer than {args.space} um beside a line wider than "
          f"{args.width} um over more than {args.run} um")
    sys.exit(1)
print(f"PASS wide_space: no TopMetal2 closer than {args.space} um beside a line wider than {args.width} um "
      f"over more than {args.run} um")
