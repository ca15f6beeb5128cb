# Generates good_fences.def and bad_fences.def, fence and scan band cases of the top's floorplan check
# ============================================================================
# make_fence_cases.py : fence and scan band cases from the placed top
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="placed top")
parser.add_argument("--targets", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and memory views")
parser.add_argument("--out", required=True, help="folder of the two cases")
args = parser.parse_args()

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
PIN = re.compile(r"^\s*- (\S+) \+ NET (?:.*\+ USE (\w+))?")
PIN_PLACE = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) .* STEP (\d+) ")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def fail(text):
    sys.exit(f"make_fence_cases: {text}")


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bus_pins(bus):
    return sorted((name for name in pins if bus_of(name) == bus), key=lambda name: int(name.split("[")[1][:-1]))


# ----------------------------------------------------------------------------
# Targets and views
# ----------------------------------------------------------------------------

with open(args.targets) as file:
    targets = file.read()
found = re.search(r"^set fences \{\n(.*?)^\}", targets, re.M | re.S)
if not found:
    fail(f"no fences in {args.targets}")
fences = {}
for line in found.group(1).splitlines():
    entry = re.match(r"\s*(\w+)\s+\{([^}]*)\}", line)
    if entry:
        fences[entry.group(1)] = entry.group(2).split()
fence_of = {unit: fence for fence, units in fences.items() for unit in units}
found = re.search(r"^set scan_bands \{\n(.*?)^\}", targets, re.M | re.S)
if not found:
    fail(f"no scan_bands in {args.targets}")
bands = {}
for line in found.group(1).splitlines():
    entry = re.match(r"\s*(\w+)\s+\{(\w+)\s*(\S*)\}", line)
    if entry:
        bands[entry.group(1)] = (entry.group(2), entry.group(3))

sizes = {}
macros = set()
for lef in args.lef:
    master = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and master:
                macros.add(master)
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

# ----------------------------------------------------------------------------
# Placed top
# ----------------------------------------------------------------------------

with open(args.layout) as file:
    lines = file.readlines()

# Fences that the layout already holds are replaced by the cases' own.
kept = []
skipping = False
for line in lines:
    if re.match(r"^(REGIONS|GROUPS) ", line):
        skipping = True
    if not skipping:
        kept.append(line)
    if re.match(r"^END (REGIONS|GROUPS)", line):
        skipping = False
lines = kept

dbu = None
die = None
row_floor = None
section = None
instances = []
pins = {}
pin_name = None
for number, line in enumerate(lines):
    if line.startswith("UNITS"):
        dbu = int(UNITS.match(line).group(1))
    elif line.startswith("DIEAREA"):
        die = [int(value) for value in DIE.match(line).groups()]
    elif line.startswith("ROW "):
        found = ROW.match(line)
        y = int(found.group(2))
        row_floor = y if row_floor is None else min(row_floor, y)
        site = int(found.group(3))
    elif re.match(r"^(COMPONENTS|PINS|REGIONS|GROUPS) ", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and line.lstrip().startswith("-"):
        found = COMPONENT.match(line)
        if not found:
            fail(f"line {number + 1} unparsed: {line.strip()}")
        name, master, _, x, y, orient = found.groups()
        if master not in sizes:
            continue
        width, height = (round(size * dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = name.split(".")[0] if "." in name else None
        instances.append({"name": name, "unit": unit, "macro": master in macros, "line": number,
                          "box": [int(x), int(y), int(x) + width, int(y) + height]})
    elif section == "PINS":
        found = PIN.match(line)
        if found:
            pin_name = found.group(1) if found.group(2) not in ("POWER", "GROUND") else None
        found = PIN_PLACE.match(line)
        if found and pin_name:
            pins[pin_name] = {"line": number, "x": int(found.group(2)), "y": int(found.group(3))}
            pin_name = None

if dbu is None or die is None or row_floor is None:
    fail(f"{args.layout} has no units, die area or rows")
missing = sorted({unit for unit in fence_of} - {instance["unit"] for instance in instances})
if missing:
    fail(f"no cells of {' '.join(missing)}")

# ----------------------------------------------------------------------------
# Fences from the units' bounding boxes
# ----------------------------------------------------------------------------

rectangles = {fence: [] for fence in fences}
members = {fence: [] for fence in fences}
for unit, fence in fence_of.items():
    boxes = [instance["box"] for instance in instances if instance["unit"] == unit]
    rectangles[fence].append([min(box[0] for box in boxes), min(box[1] for box in boxes),
                              max(box[2] for box in boxes), max(box[3] for box in boxes)])
for instance in instances:
    if instance["unit"] in fence_of:
        members[fence_of[instance["unit"]]].append(instance["name"])

region_lines = [f"REGIONS {len(fences)} ;\n"]
for fence, boxes in rectangles.items():
    corners = [f"( {x1} {y1} ) ( {x2} {y2} )" for x1, y1, x2, y2 in boxes]
    rows = [" ".join(corners[i:i + 3]) for i in range(0, len(corners), 3)]
    region_lines.append(f"    - {fence} " + "\n         ".join(rows) + " + TYPE FENCE ;\n")
region_lines.append("END REGIONS\n")

group_lines = [f"GROUPS {len(fences)} ;\n"]
for fence, names in members.items():
    rows = [" ".join(names[i:i + 4]) for i in range(0, len(names), 4)]
    group_lines.append(f"    - {fence} " + "\n         ".join(rows) + f" + REGION {fence} ;\n")
group_lines.append("END GROUPS\n")

# ----------------------------------------------------------------------------
# Scan pins in bands
# ----------------------------------------------------------------------------

def edge_of(pin):
    tolerance = dbu
    if pin["x"] - die[0] < tolerance:
        return "west"
    if die[2] - pin["x"] < tolerance:
        return "east"
    if pin["y"] - die[1] < tolerance:
        return "south"
    return "north"


def along(pin):
    return pin["y"] if edge_of(pin) in ("west", "east") else pin["x"]


def set_along(pin, value):
    pin["y" if edge_of(pin) in ("west", "east") else "x"] = value


# Pins of a band stand at the edge's own pitch in index order, either
# beside the bus that they must join or packed from their lowest pin.
good_pins = {name: dict(pin) for name, pin in pins.items()}
pitches = {}
for bus, (edge, beside) in bands.items():
    band = bus_pins(bus)
    if not band:
        fail(f"no {bus} pins")
    for name in band:
        if edge_of(pins[name]) != edge:
            fail(f"{name} is not on the {edge} edge")
    others = [along(pin) for name, pin in pins.items() if name not in band and edge_of(pin) == edge]
    places = sorted(others + [along(pins[name]) for name in band])
    pitch = min(b - a for a, b in zip(places, places[1:]) if b > a)
    pitches[bus] = pitch
    if beside:
        neighbours = [along(pin) for name, pin in pins.items() if re.fullmatch(beside.replace("*", ".*"), name)
                      and edge_of(pin) == edge]
        if not neighbours:
            fail(f"no {beside} pins on the {edge} edge")
        middle = sorted(along(pins[name]) for name in band)[len(band) // 2]
        step = pitch if middle > max(neighbours) else -pitch
        start = (max(neighbours) if step > 0 else min(neighbours)) + step
    else:
        step = pitch
        start = min(along(pins[name]) for name in band)
    for index, name in enumerate(band):
        place = start + index * step
        if any(abs(place - other) < pitch for other in others):
            fail(f"{name} has no free place at {place / dbu:.2f} um on the {edge} edge")
        set_along(good_pins[name], place)
    end = start + (len(band) - 1) * step
    print(f"make_fence_cases: good case has {bus} from {min(start, end) / dbu:.2f} to "
          f"{max(start, end) / dbu:.2f} um on the {edge} edge")

# ----------------------------------------------------------------------------
# Faults of the bad case
# ----------------------------------------------------------------------------

# The first standard cell of the first unit moves to the lowest row, east of
# every rectangle of its fence.
unit = next(iter(fence_of))
fence = fence_of[unit]
cell = next(instance for instance in instances if instance["unit"] == unit and not instance["macro"])
moved_x = max(box[2] for box in rectangles[fence]) + 20 * dbu
moved_x -= (moved_x - die[0]) % site
moved_y = row_floor
if moved_x >= die[2] - 20 * dbu:
    fail(f"no place east of {fence}")
bad_cell_line = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \S+ ;",
                       f"+ PLACED ( {moved_x} {moved_y} ) N ;", lines[cell["line"]])
print(f"make_fence_cases: bad case moves {cell['name']} to ({moved_x / dbu:.2f}, {moved_y / dbu:.2f}) um, "
      f"outside {fence}")

# One scan input leaves its band along the same edge, beyond every pin there.
bus = next(bus for bus, (edge, beside) in bands.items() if not beside)
name = bus_pins(bus)[3]
edge = edge_of(pins[name])
beyond = max(along(pin) for pin in good_pins.values() if edge_of(pin) == edge) + 24 * pitches[bus]
bad_pins = {key: dict(pin) for key, pin in good_pins.items()}
set_along(bad_pins[name], beyond)
print(f"make_fence_cases: bad case moves {name} to {beyond / dbu:.2f} um on the {edge} edge")

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def write(path, placed, extra, note):
    pin_lines = {pin["line"]: pin for pin in placed.values()}
    text = []
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            text.extend(region_lines)
        if line.startswith("END DESIGN"):
            text.extend(group_lines)
        if number in extra:
            line = extra[number]
        if number in pin_lines:
            found = PIN_PLACE.match(line)
            pin = pin_lines[number]
            line = f"{found.group(1)}{pin['x']} {pin['y']}{found.group(4)}\n"
        text.append(line)
    header = f"# Written by make_fence_cases.py from {args.layout}: {note}\n"
    with open(path, "w") as file:
        file.write(header)
        file.writelines(text)
    print(f"make_fence_cases: wrote {path}")


os.makedirs(args.out, exist_ok=True)
write(os.path.join(args.out, "good_fences.def"), good_pins, {},
      "fences around every unit, scan pins in their bands.")
write(os.path.join(args.out, "bad_fences.def"), bad_pins, {cell["line"]: bad_cell_line},
      f"{cell['name']} outside {fence}, {name} out of its band.")
