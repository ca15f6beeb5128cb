# Generates bad_die.def, bad_regions.def, bad_places.def, bad_memories.def, bad_channels.def and bad_order.def, single-port top cases of the floorplan check
# ============================================================================
# make_sp_cases.py : bad single-port floorplans from the placed top
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="placed single-port top")
parser.add_argument("--out", required=True, help="folder of the cases")
args = parser.parse_args()

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")
PIN = re.compile(r"^\s*- (\S+) \+ NET ")
PIN_PLACE = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) .* STEP (\d+) (\d+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def fail(text):
    sys.exit(f"make_sp_cases: {text}")


# ----------------------------------------------------------------------------
# Placed top
# ----------------------------------------------------------------------------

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
for number, line in enumerate(lines):
    if line.startswith("UNITS"):
        dbu = int(UNITS.match(line).group(1))
    elif line.startswith("DIEAREA"):
        die_line = number
    elif line.startswith("ROW "):
        found = ROW.match(line)
        site = int(found.group(3))
        row_ys.add(int(found.group(2)))
    elif re.match(r"^(COMPONENTS|PINS) ", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and line.lstrip().startswith("-"):
        found = COMPONENT.match(line)
        if not found:
            fail(f"line {number + 1} unparsed: {line.strip()}")
        components[found.group(2)] = {"line": number, "master": found.group(3),
                                      "x": int(found.group(4)), "y": int(found.group(5))}
    elif section == "PINS":
        found = PIN.match(line)
        if found:
            pin_name = found.group(1)
        found = PIN_PLACE.match(line)
        if found and pin_name:
            pins[pin_name] = {"line": number, "x": int(found.group(2)), "y": int(found.group(3))}
            pin_name = None

if dbu is None or die_line is None or site is None:
    fail(f"{args.layout} has no units, die area or rows")
die = [int(value) for value in DIE.match(lines[die_line]).groups()]
row_height = min(b - a for a, b in zip(sorted(row_ys), sorted(row_ys)[1:]))
bank2 = "u_fs_ctrl.g_bank\\[2\\].u_bank.u_macro"
parts = ["u_part0", "u_part1", "u_part2", "u_part3"]
for name in parts + [bank2]:
    if name not in components:
        fail(f"no {name} in {args.layout}")
for name in ("clk", "rst_n", "scan_en", "pix_busy"):
    if name not in pins:
        fail(f"no placed pin {name} in {args.layout}")


def moved(name, x=None, y=None, orient=None):
    found = COMPONENT.match(lines[components[name]["line"]])
    x = found.group(4) if x is None else str(x)
    y = found.group(5) if y is None else str(y)
    orient = found.group(7) if orient is None else orient
    return found.group(1) + f"{x} {y}" + found.group(6) + orient + found.group(8) + "\n"


def pin_moved(name, x, y):
    place = pins[name]
    found = PIN_PLACE.match(lines[place["line"]])
    return found.group(1) + f"{x} {y}" + found.group(4) + "\n"


def write(name, changes, note):
    path = os.path.join(args.out, name)
    with open(path, "w") as file:
        file.write(f"# Written by make_sp_cases.py from {args.layout}: {note}\n")
        for number, line in enumerate(lines):
            file.write(changes.get(number, line))
    print(f"make_sp_cases: wrote {path}, {note}")


os.makedirs(args.out, exist_ok=True)

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# 12 um more height takes the die past 4,600,000 um2.
height = die[3] + 12 * dbu
write("bad_die.def", {die_line: f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {height} ) ;\n"},
      f"die {(die[2] - die[0]) / dbu:.2f} x {(height - die[1]) / dbu:.2f} um")

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The partition row 0.10 um west, so the output region is wider than its
# floor and the channels keep their widths. A whole site would take
# u_part0 into the halo of the cells beside it.
shift = dbu // 10
write("bad_regions.def", {components[name]["line"]: moved(name, x=components[name]["x"] - shift) for name in parts},
      f"the four partitions {shift / dbu:.2f} um west")

# ----------------------------------------------------------------------------
# Partition places
# ----------------------------------------------------------------------------

part1 = components["u_part1"]
write("bad_places.def", {part1["line"]: moved("u_part1", y=part1["y"] + row_height)},
      f"u_part1 one row ({row_height / dbu:.2f} um) north")

# ----------------------------------------------------------------------------
# Memory places
# ----------------------------------------------------------------------------

# Bank 2 steps one site east, out of line with its column, toward the
# back of the third column, where no cell stands within its halo.
bank = components[bank2]
write("bad_memories.def", {bank["line"]: moved(bank2, x=bank["x"] + site)},
      f"g_bank[2] one site ({site / dbu:.2f} um) east of its column")

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# A buffer of no unit moves into the middle of the second channel, at a
# row halfway up the partitions, so that no fence or halo sees it.
buffer = next(name for name, component in sorted(components.items())
              if component["master"].startswith("sg13g2_buf_") and not name.startswith(("u_", "clock_", "spare_", "scan_")))
channel_x = components["u_part2"]["x"] - 29760 * dbu // 1000 + 31 * site
rows_above = sorted(y for y in row_ys if y >= part1["y"])
channel_y = rows_above[len(rows_above) // 2]
write("bad_channels.def", {components[buffer]["line"]: moved(buffer, x=channel_x, y=channel_y, orient="N")},
      f"{buffer} at ({channel_x / dbu:.2f}, {channel_y / dbu:.2f}) um in the second channel")

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# pix_busy 21 um below the first column's gap, and rst_n midway between
# clk and scan_en.
busy = pins["pix_busy"]
rst_x = (pins["clk"]["x"] + pins["scan_en"]["x"]) // 2 // site * site
write("bad_order.def", {
    busy["line"]: pin_moved("pix_busy", busy["x"], busy["y"] - 21 * dbu),
    pins["rst_n"]["line"]: pin_moved("rst_n", rst_x, pins["rst_n"]["y"])},
    f"pix_busy at {(busy['y'] - 21 * dbu) / dbu:.2f} um on the west edge, rst_n at {rst_x / dbu:.2f} um east of clk")
