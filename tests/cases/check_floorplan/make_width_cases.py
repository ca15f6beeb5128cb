# Generates good_widths.def and bad_widths.def, channel width cases of the floorplan check
# ============================================================================
# make_width_cases.py : partition channels of 62 and 63 sites
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="placed top")
parser.add_argument("--lef", required=True, help="abstract of the partition")
parser.add_argument("--row", action="append", required=True,
                    help="partitions of one row from west to east, separated by spaces")
parser.add_argument("--out", required=True, help="folder of the cases")
args = parser.parse_args()

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) .* STEP (\d+) (\d+)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


def fail(text):
    sys.exit(f"make_width_cases: {text}")


# ----------------------------------------------------------------------------
# Partition width
# ----------------------------------------------------------------------------

width_um = None
with open(args.lef) as file:
    for line in file:
        found = SIZE.match(line)
        if found:
            width_um = float(found.group(1))
            break
if width_um is None:
    fail(f"{args.lef} gives no SIZE")

# ----------------------------------------------------------------------------
# Placed top
# ----------------------------------------------------------------------------

with open(args.layout) as file:
    lines = file.readlines()

dbu = None
site = None
section = None
components = {}
for number, line in enumerate(lines):
    if line.startswith("UNITS"):
        dbu = int(UNITS.match(line).group(1))
    elif line.startswith("ROW ") and site is None:
        site = int(ROW.match(line).group(3))
    elif line.startswith("COMPONENTS "):
        section = "COMPONENTS"
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and line.lstrip().startswith("- u_part"):
        found = COMPONENT.match(line)
        if not found:
            fail(f"line {number + 1} unparsed: {line.strip()}")
        components[found.group(2)] = {"line": number, "x": int(found.group(4)), "y": int(found.group(5))}

if dbu is None or site is None:
    fail(f"{args.layout} has no units or rows")
width = round(width_um * dbu)
rows = [row.split() for row in args.row]
for name in sum(rows, []):
    if name not in components:
        fail(f"no {name} in {args.layout}")


def moved(name, x):
    found = COMPONENT.match(lines[components[name]["line"]])
    return found.group(1) + f"{x} {found.group(5)}" + found.group(6) + "\n"


def write(case, sites):
    """Each row's first partition stays, and the others follow it with
    channels of the given number of sites."""
    changes = {}
    for row in rows:
        x = components[row[0]]["x"]
        for name in row[1:]:
            x += width + sites * site
            changes[components[name]["line"]] = moved(name, x)
    channel = sites * site / dbu
    note = f"channels of {sites} sites, {channel:.2f} um"
    path = os.path.join(args.out, case)
    with open(path, "w") as file:
        file.write(f"# Written by make_width_cases.py from {args.layout}: {note}\n")
        for number, line in enumerate(lines):
            file.write(changes.get(number, line))
    print(f"make_width_cases: wrote {path}, {note}")


os.makedirs(args.out, exist_ok=True)

# 62 sites are the widest channel within 30 um, and 63 the released one.
write("good_widths.def", 62)
write("bad_widths.def", 63)
