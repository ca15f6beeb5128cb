# Generates bad_die.def, bad_places.def, bad_memories.def, bad_channels.def, bad_order.def, bad_pins.def, bad_layers.def and bad_utilization.def, self-test top cases of the floorplan check
# ============================================================================
# make_bist_cases.py : bad self-test floorplans from the placed top
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="placed self-test top")
parser.add_argument("--lef", nargs="+", required=True, help="cell views, for the cells' sizes")
parser.add_argument("--out", required=True, help="folder of the cases")
args = parser.parse_args()

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")
PIN = re.compile(r"^\s*- (\S+) \+ NET ")
PIN_LAYER = re.compile(r"^(\s*\+ LAYER )(\S+)( .*)$")
PIN_PLACE = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) .* STEP (\d+) (\d+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
REGION = re.compile(r"^\s*- (fence_\w+) (.*?) ;")


def fail(text):
    sys.exit(f"make_bist_cases: {text}")


# ----------------------------------------------------------------------------
# Cell sizes and placed top
# ----------------------------------------------------------------------------

sizes = {}
for lef in args.lef:
    master = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

with open(args.layout) as file:
    lines = file.readlines()

dbu = None
die_line = None
site = None
row_ys = set()
section = None
components = {}
pins = {}
pin_name = None
regions = {}
for number, line in enumerate(lines):
    if line.startswith("UNITS"):
        dbu = int(UNITS.match(line).group(1))
    elif line.startswith("DIEAREA"):
        die_line = number
    elif line.startswith("ROW "):
        found = ROW.match(line)
        site = int(found.group(3))
        row_ys.add(int(found.group(2)))
    elif re.match(r"^(COMPONENTS|PINS|REGIONS) ", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and line.lstrip().startswith("-"):
        found = COMPONENT.match(line)
        if not found:
            fail(f"line {number + 1} unparsed: {line.strip()}")
        components[found.group(2)] = {"line": number, "master": found.group(3), "status": found.group(4),
                                      "x": int(found.group(5)), "y": int(found.group(6))}
    elif section == "PINS":
        found = PIN.match(line)
        if found:
            pin_name = found.group(1)
        found = PIN_LAYER.match(line)
        if found and pin_name:
            pins.setdefault(pin_name, {})["layer_line"] = number
        found = PIN_PLACE.match(line)
        if found and pin_name:
            pins.setdefault(pin_name, {}).update({"line": number, "x": int(found.group(2)), "y": int(found.group(3))})
            pin_name = None
    elif section == "REGIONS":
        found = REGION.match(line)
        if found:
            corners = [int(value) for value in re.findall(r"-?\d+", found.group(2))]
            regions[found.group(1)] = [corners[i:i + 4] for i in range(0, len(corners), 4)]

if dbu is None or die_line is None or site is None:
    fail(f"{args.layout} has no units, die area or rows")
die = [int(value) for value in DIE.match(lines[die_line]).groups()]
row_height = min(b - a for a, b in zip(sorted(row_ys), sorted(row_ys)[1:]))
bank3 = "u_fs_ctrl.g_bank\\[3\\].u_bank.u_macro"
parts = ["u_part0", "u_part1", "u_part2", "u_part3"]
for name in parts + [bank3]:
    if name not in components:
        fail(f"no {name} in {args.layout}")
for name in ("bist_start", "bist_done", "bist_fail"):
    if "line" not in pins.get(name, {}) or "layer_line" not in pins[name]:
        fail(f"no placed pin {name} in {args.layout}")
if len(regions.get("fence_config", [])) != 1:
    fail(f"no fence_config of one rectangle in {args.layout}")


def moved(name, x=None, y=None, orient=None):
    found = COMPONENT.match(lines[components[name]["line"]])
    x = found.group(5) if x is None else str(x)
    y = found.group(6) if y is None else str(y)
    orient = found.group(8) if orient is None else orient
    return found.group(1) + f"{x} {y}" + found.group(7) + orient + found.group(9) + "\n"


def pin_moved(name, x, y):
    found = PIN_PLACE.match(lines[pins[name]["line"]])
    return found.group(1) + f"{x} {y}" + found.group(4) + "\n"


def write(name, changes, note):
    path = os.path.join(args.out, name)
    with open(path, "w") as file:
        file.write(f"# Written by make_bist_cases.py from {args.layout}: {note}\n")
        for number, line in enumerate(lines):
            file.write(changes.get(number, line))
    print(f"make_bist_cases: wrote {path}, {note}")


os.makedirs(args.out, exist_ok=True)

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# One row more height leaves the outline of release 2.3.
height = die[3] + row_height
write("bad_die.def", {die_line: f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {height} ) ;\n"},
      f"die {(die[2] - die[0]) / dbu:.2f} x {(height - die[1]) / dbu:.2f} um")

# ----------------------------------------------------------------------------
# Partition places
# ----------------------------------------------------------------------------

part2 = components["u_part2"]
write("bad_places.def", {part2["line"]: moved("u_part2", y=part2["y"] + row_height)},
      f"u_part2 one row ({row_height / dbu:.2f} um) north")

# ----------------------------------------------------------------------------
# Memory places
# ----------------------------------------------------------------------------

# Bank 3 steps one site east into its logic channel, clear of every cell's
# halo that the check reads apart.
bank = components[bank3]
write("bad_memories.def", {bank["line"]: moved(bank3, x=bank["x"] + site)},
      f"g_bank[3] one site ({site / dbu:.2f} um) east of its place")

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# A buffer of no unit moves into the middle of the third channel, at a row
# halfway up the partitions.
buffer = next(name for name, component in sorted(components.items())
              if component["master"].startswith("sg13g2_buf_") and component["status"] == "PLACED"
              and not name.startswith(("u_", "clock_", "spare_", "scan_")))
channel_x = components["u_part3"]["x"] - 30240 * dbu // 1000 + 28 * site
rows_above = sorted(y for y in row_ys if y >= part2["y"])
channel_y = rows_above[len(rows_above) // 2]
write("bad_channels.def", {components[buffer]["line"]: moved(buffer, x=channel_x, y=channel_y, orient="N")},
      f"{buffer} at ({channel_x / dbu:.2f}, {channel_y / dbu:.2f}) um in the third channel")

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# bist_done and bist_fail change places.
done = pins["bist_done"]
fault = pins["bist_fail"]
write("bad_order.def", {
    done["line"]: pin_moved("bist_done", fault["x"], done["y"]),
    fault["line"]: pin_moved("bist_fail", done["x"], fault["y"])},
    f"bist_done at {fault['x'] / dbu:.2f} um, west of bist_fail at {done['x'] / dbu:.2f} um")

# bist_fail two tracks farther west, still in order
step = 2 * 480 * dbu // 1000
write("bad_pins.def", {fault["line"]: pin_moved("bist_fail", fault["x"] - step, fault["y"])},
      f"bist_fail at {(fault['x'] - step) / dbu:.2f} um, {step / dbu:.2f} um off its pitch")

# bist_done on Metal3, still on the south edge
found = PIN_LAYER.match(lines[done["layer_line"]])
write("bad_layers.def", {done["layer_line"]: found.group(1) + "Metal3" + found.group(3) + "\n"},
      "bist_done on Metal3")

# ----------------------------------------------------------------------------
# Configuration fence
# ----------------------------------------------------------------------------

# Cells from the spine west of the fence are stacked into it, row by row,
# until its cells cover 60% of it, past the target and its point.
x1, y1, x2, y2 = regions["fence_config"][0]


def area_of(component):
    width, height = sizes[component["master"]]
    return width * height


def center_inside(component):
    width, height = sizes[component["master"]]
    x = component["x"] + width * dbu / 2
    y = component["y"] + height * dbu / 2
    return x1 <= x < x2 and y1 <= y < y2


cells = {name: component for name, component in components.items()
         if component["master"] in sizes and not re.search(r"fill|decap", component["master"], re.I)}
fence_area = (x2 - x1) * (y2 - y1) / dbu / dbu
used = sum(area_of(component) for component in cells.values() if center_inside(component))
wanted = 0.60 * fence_area
spine_rows = sorted(y for y in row_ys if y1 <= y and y + row_height <= y2)
movers = sorted((component["x"], name) for name, component in cells.items()
                if component["status"] == "PLACED" and component["x"] < x1 and component["y"] < y2)
changes = {}
x = x1
row = 0
for _, name in reversed(movers):
    if used >= wanted:
        break
    component = cells[name]
    width = round(sizes[component["master"]][0] * dbu)
    if x + width > x2:
        x = x1
        row = (row + 1) % len(spine_rows)
    changes[component["line"]] = moved(name, x=x, y=spine_rows[row])
    used += area_of(component)
    x += width
if used < wanted:
    fail(f"the spine west of fence_config holds too few cells to fill it to {wanted:.0f} um2")
write("bad_utilization.def", changes,
      f"{len(changes)} cells moved into fence_config, {100 * used / fence_area:.1f}% of its {fence_area:.0f} um2")
