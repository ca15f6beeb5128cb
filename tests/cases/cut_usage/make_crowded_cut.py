# Generates a routed top with added wires across its spine cut, a bad case of the cut usage check
# ============================================================================
# make_crowded_cut.py : routed top with more wires across the spine
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="routed top")
parser.add_argument("--out", required=True, help="crowded copy of the top")
parser.add_argument("--layer", default="Metal3", help="layer of the added wires")
parser.add_argument("--x", type=float, help="cut in um, by default the die's center line")
parser.add_argument("--length", type=float, default=40.0, help="length of each added wire in um")
parser.add_argument("--count", type=int, help="wires to add, by default one on every track that no wire crosses")
args = parser.parse_args()

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
TRACKS = re.compile(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)")
PARTITION = re.compile(r"^\s*- \S+ trg_part .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
NETS = re.compile(r"^NETS (\d+) ;")
PATH = re.compile(r"(?:\+ ROUTED|\bNEW) (\S+) (.*)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def fail(text):
    sys.exit(f"make_crowded_cut: {text}")


with open(args.layout) as file:
    lines = file.read().splitlines()

# ----------------------------------------------------------------------------
# Outline, spine and tracks
# ----------------------------------------------------------------------------

units = die = None
tracks = None
partitions = []
for line in lines:
    if found := UNITS.match(line):
        units = int(found.group(1))
    elif found := DIE.match(line):
        die = [int(value) for value in found.groups()]
    elif (found := TRACKS.match(line)) and found.group(4) == args.layer:
        tracks = [int(found.group(1)) + index * int(found.group(3)) for index in range(int(found.group(2)))]
    elif found := PARTITION.match(line):
        partitions.append(int(found.group(2)))
if units is None or die is None:
    fail(f"{args.layout} has no units or die area")
if tracks is None:
    fail(f"{args.layout} has no {args.layer} tracks")
if not partitions:
    fail(f"{args.layout} has no partition")

x = round(args.x * units) if args.x is not None else (die[0] + die[2]) // 2
half = round(args.length * units / 2)
south = die[1]
north = min(partitions)

# Tracks on which a wire of the layer already reaches the cut, with its
# end extension, stay as they are.
reach = round(0.2 * units)
used = set()
in_nets = False
for line in lines:
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    elif in_nets and (found := PATH.search(line)) and found.group(1) == args.layer:
        points = []
        for px, py in POINT.findall(found.group(2).split(" RECT ")[0]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if px == "*" else int(px), last[1] if py == "*" else int(py)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2 and min(x1, x2) - reach < x < max(x1, x2) + reach:
                used.add(y1)
heights = [y for y in tracks if south < y < north and y not in used]
if args.count is not None:
    if args.count > len(heights):
        fail(f"only {len(heights)} {args.layer} tracks are free at the cut, not {args.count}")
    heights = heights[:args.count]

# ----------------------------------------------------------------------------
# Added nets
# ----------------------------------------------------------------------------

added = [f"    - cut_crowd_{index} + USE SIGNAL\n      + ROUTED {args.layer} ( {x - half} {y} ) ( {x + half} * ) ;"
         for index, y in enumerate(heights)]

out = []
for line in lines:
    if found := NETS.match(line):
        out.append(f"NETS {int(found.group(1)) + len(added)} ;")
    elif line.startswith("END NETS"):
        out.extend(added)
        out.append(line)
    else:
        out.append(line)
if len(out) != len(lines) + len(added):
    fail(f"{args.layout} has no NETS section")

with open(args.out, "w") as file:
    file.write("\n".join(out) + "\n")
print(f"make_crowded_cut: {len(added)} {args.layer} wires across x {x / units:.2f} um, "
      f"y {south / units:.2f} to {north / units:.2f} um, beside {len(used)} that cross it, in {args.out}")
