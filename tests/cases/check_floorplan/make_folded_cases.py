# Generates bad_order.def, bad_places.def, bad_channels.def and bad_die.def, folded top cases of the floorplan check
# ============================================================================
# make_folded_cases.py : bad folded floorplans from the placed folded top
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="placed folded top")
parser.add_argument("--out", required=True, help="folder of the cases")
args = parser.parse_args()

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")
PIN = re.compile(r"^\s*- (\S+) \+ NET ")
PIN_PLACE = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) .* STEP (\d+) ")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def fail(text):
    sys.exit(f"make_folded_cases: {text}")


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
bank5 = "u_fs_ctrl.g_bank\\[5\\].u_bank.u_macro"
bank6 = "u_fs_ctrl.g_bank\\[6\\].u_bank.u_macro"
for name in ("u_part0", "u_part1", "u_part2", "u_part3", bank5, bank6):
    if name not in components:
        fail(f"no {name} in {args.layout}")
for name in ("rst_n", "pix_valid"):
    if name not in pins:
        fail(f"no placed pin {name} in {args.layout}")


def moved(name, x=None, y=None, orient=None):
    found = COMPONENT.match(lines[components[name]["line"]])
    x = found.group(4) if x is None else str(x)
    y = found.group(5) if y is None else str(y)
    orient = found.group(7) if orient is None else orient
    return found.group(1) + f"{x} {y}" + found.group(6) + orient + found.group(8) + "\n"


def write(name, changes, note):
    path = os.path.join(args.out, name)
    with open(path, "w") as file:
        file.write(f"# Written by make_folded_cases.py from {args.layout}: {note}\n")
        for number, line in enumerate(lines):
            file.write(changes.get(number, line))
    print(f"make_folded_cases: wrote {path}, {note}")


os.makedirs(args.out, exist_ok=True)

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# rst_n leaves the spine for a place 21 um below the lowest pixel pin.
lowest = min(pin["y"] for name, pin in pins.items() if name.startswith("pix_"))
place = pins["rst_n"]
found = PIN_PLACE.match(lines[place["line"]])
y = lowest - 21 * dbu
write("bad_order.def", {place["line"]: f"{found.group(1)}{place['x']} {y}{found.group(4)}\n"},
      f"rst_n at {y / dbu:.2f} um, below the pixel bus")

# ----------------------------------------------------------------------------
# Partition places
# ----------------------------------------------------------------------------

part1 = components["u_part1"]
write("bad_places.def", {
    part1["line"]: moved("u_part1", x=part1["x"] + site),
    components["u_part2"]["line"]: moved("u_part2", orient="N")},
    f"u_part1 one site ({site / dbu:.2f} um) east, u_part2 in R0")

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# A bank stands across the spine from 40 um below the north row, another
# 150 um from the die's east edge across the turn channel, and a spine cell
# in the channel between the south row's columns.
part0 = components["u_part0"]
part3 = components["u_part3"]
spine_cell = next(name for name, component in components.items()
                  if name.startswith("u_cfg_ctrl.") and component["master"].startswith("sg13g2_"))
channel_x = part1["x"] - 15 * site
channel_y = sorted(y for y in row_ys if y >= part0["y"])[100]
write("bad_channels.def", {
    components[bank6]["line"]: moved(bank6, x=part0["x"] + 200 * dbu, y=part3["y"] - 40 * dbu),
    components[bank5]["line"]: moved(bank5, x=die[2] - 150 * dbu, y=part3["y"] + 100 * dbu),
    components[spine_cell]["line"]: moved(spine_cell, x=channel_x, y=channel_y, orient="N")},
    f"g_bank[6] in the spine, g_bank[5] in the turn channel, {spine_cell} at "
    f"({channel_x / dbu:.2f}, {channel_y / dbu:.2f}) um in the south channel")

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

width = round(1.2 * (die[3] - die[1]))
write("bad_die.def", {die_line: f"DIEAREA ( {die[0]} {die[1]} ) ( {die[0] + width} {die[3]} ) ;\n"},
      f"die {width / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um, 1.2:1")
