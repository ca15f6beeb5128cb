# Generates a partition DEF with one pin moved and a top DEF with one partition moved, bad cases of
# the pin comparison, from the 2.0 DEFs. They are not committed.
# ============================================================================
# make_moved_cases.py : DEF copies with a pin or a partition moved
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--part", required=True, help="partition DEF")
parser.add_argument("--top", required=True, help="top DEF")
parser.add_argument("--out", required=True, help="folder of the moved copies")
parser.add_argument("--pin", default="col_in_data[0]", help="partition pin whose rectangle moves one track")
parser.add_argument("--partition", default="u_part2", help="top instance that moves one site")
args = parser.parse_args()

DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
TRACKS = re.compile(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)")
ROW_STEP = re.compile(r"^ROW .* STEP (\d+) 0 ;")
RECT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def fail(text):
    sys.exit(f"make_moved_cases: {text}")


os.makedirs(args.out, exist_ok=True)

# ----------------------------------------------------------------------------
# Partition pin
# ----------------------------------------------------------------------------

# The pin's lines are held until its end, since the edge that it sits on,
# and so the direction of the move, follows from its placement.
die = None
steps = {}
held = []
moved = None
in_pins = False
with open(args.part) as source, open(os.path.join(args.out, "trg_part_pin.def"), "w") as target:
    for line in source:
        if found := DIE.match(line):
            die = [int(value) for value in found.groups()]
        elif found := TRACKS.match(line):
            steps[(found.group(3), found.group(1))] = int(found.group(2))
        elif line.startswith("PINS ") or line.startswith("END PINS"):
            in_pins = line.startswith("PINS ")
        elif in_pins and line.lstrip().startswith(f"- {args.pin} "):
            held = [line]
            continue
        elif held:
            held.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(held)
            held = []
            rect, place = RECT.search(text), PLACE.search(text)
            if die is None or rect is None or place is None:
                fail(f"pin {args.pin} has no rectangle or placement, or {args.part} no die area")
            x, y = int(place.group(2)), int(place.group(3))
            on_side = min(x - die[0], die[2] - x) < min(y - die[1], die[3] - y)
            layer = rect.group(1)
            step = steps.get((layer, "Y" if on_side else "X"))
            if step is None:
                fail(f"{args.part} has no {layer} tracks")
            x1, y1, x2, y2 = (int(value) for value in rect.groups()[1:])
            if on_side:
                y1, y2 = y1 + step, y2 + step
            else:
                x1, x2 = x1 + step, x2 + step
            line = text.replace(rect.group(0), f"+ LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            moved = f"pin {args.pin} {layer} rectangle moved {step} in {'y' if on_side else 'x'}"
        target.write(line)
if moved is None:
    fail(f"{args.part} has no pin {args.pin}")
print(f"make_moved_cases: {moved}, in {args.out}/trg_part_pin.def")

# ----------------------------------------------------------------------------
# Top partition
# ----------------------------------------------------------------------------

site = None
moved = None
with open(args.top) as source, open(os.path.join(args.out, "trg_top_partition.def"), "w") as target:
    for line in source:
        if site is None and (found := ROW_STEP.match(line)):
            site = int(found.group(1))
        elif line.lstrip().startswith(f"- {args.partition} trg_part ") and (place := PLACE.search(line)):
            if site is None:
                fail(f"{args.top} has no rows")
            x = int(place.group(2)) + site
            line = line.replace(place.group(0), f"+ {place.group(1)} ( {x} {place.group(3)} )")
            moved = f"partition {args.partition} moved {site} in x"
        target.write(line)
if moved is None:
    fail(f"{args.top} has no placed partition {args.partition}")
print(f"make_moved_cases: {moved}, in {args.out}/trg_top_partition.def")
