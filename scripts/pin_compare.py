#!/usr/bin/env python3
# ============================================================================
# pin_compare.py : outline, pins, blocks and rows of two DEFs
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, help="DEF of the release that holds the outline and pins")
parser.add_argument("--layout", required=True, help="DEF compared with it")
parser.add_argument("--blocks", action="store_true", help="also compare partitions and memories, at the top")
parser.add_argument("--limit", type=int, default=20, help="differences listed")
args = parser.parse_args()


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

# Sections that the comparison does not read; only their end is looked for.
SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
           "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
          "COMPONENTMASKSHIFT"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
STATUSES = {"PLACED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def is_block(master):
    return master == "trg_part" or master.startswith("RM_IHPSG13")


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = {}
        self.pins = {}
        self.order = []
        self.blocks = {}


class Tokens:
    """One statement's tokens, read from the front."""

    def __init__(self, tokens, lines):
        self.tokens = tokens
        self.lines = lines
        self.index = 0

    def error(self, text):
        line = self.lines[min(max(self.index - 1, 0), len(self.lines) - 1)]
        raise DefError(f"line {line}: {text}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.error("statement ends early")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            self.error(f"{token} is not a number")

    def point(self):
        if self.take() != "(":
            self.error("point expected")
        x, y = self.number(), self.number()
        if self.take() != ")":
            self.error("point not closed")
        return (x, y)

    def choice(self, allowed, what):
        token = self.take()
        if token not in allowed:
            self.error(f"{token} is no {what}")
        return token


def parse_pin(statement):
    if statement.take() != "-":
        statement.error("pin does not start with -")
    name = statement.take()
    pin = {"net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    while statement.peek() != ";":
        if statement.take() != "+":
            statement.error(f"pin {name}: + expected before {statement.tokens[statement.index - 1]}")
        key = statement.take()
        if key == "NET":
            pin["net"] = statement.take()
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = statement.choice(DIRECTIONS, "direction")
        elif key == "USE":
            pin["use"] = statement.choice(USES, "use")
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key in ("LAYER", "POLYGON", "VIA") or key in STATUSES:

            # A pin written without PORT holds one port.
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if key in STATUSES:
                if port["place"] is not None:
                    statement.error(f"pin {name}: port placed twice")
                port["place"] = (key, statement.point(), statement.choice(ORIENTS, "orientation"))
                continue
            shape = [key, statement.take()]
            while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                shape += [statement.take(), statement.number()]
            if key == "LAYER":
                shape += [statement.point(), statement.point()]
            elif key == "VIA":
                shape.append(statement.point())
            else:
                while statement.peek() == "(":
                    shape.append(statement.point())
            port["shapes"].append(tuple(shape))
        else:
            statement.error(f"pin {name}: unknown keyword {key}")
    if statement.index != len(statement.tokens) - 1:
        statement.index += 2
        statement.error(f"pin {name}: text after its end")
    if pin["net"] is None:
        statement.error(f"pin {name} has no net")
    return name, pin


def parse_block(statement):
    statement.take()
    name, master = statement.take(), statement.take()
    place = ("UNPLACED", None, None)
    while statement.peek() not in (";", None):
        if statement.take() == "+" and statement.peek() in STATUSES:
            place = (statement.take(), statement.point(), statement.choice(ORIENTS, "orientation"))
    return name, (master,) + place


def read_def(path):
    layout = Layout()
    section = None
    counts = {}
    found = {"COMPONENTS": 0, "PINS": 0}
    tokens = []
    lines = []
    start = 0
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if section in SKIPPED:
                if line.lstrip().startswith("END "):
                    if line.split() != ["END", section]:
                        raise DefError(f"line {number}: END of {section} expected")
                    section = None
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise DefError(f"line {number}: text after END DESIGN")

            # Section ends
            if words[0] == "END" and not tokens:
                if section is None and words == ["END", "DESIGN"]:
                    ended = True
                elif section is not None and words == ["END", section]:
                    if section in counts and found[section] != counts[section]:
                        raise DefError(f"{section} holds {found[section]} entries, its header {counts[section]}")
                    section = None
                else:
                    raise DefError(f"line {number}: unexpected {line.strip()}")
                continue

            # Components: only blocks are read, the rest only counted.
            if section == "COMPONENTS":
                if not tokens and words[0] == "-":
                    found["COMPONENTS"] += 1
                    if len(words) < 3:
                        raise DefError(f"line {number}: component without master")
                    if not is_block(words[2]):
                        continue
                    start = number
                elif not tokens:
                    continue
                tokens += words
                lines += [number] * len(words)
                if tokens[-1] == ";":
                    name, block = parse_block(Tokens(tokens, lines))
                    layout.blocks[name] = block
                    tokens, lines = [], []
                continue

            # Pins: every line is read.
            if section == "PINS":
                if words[0] == "END":
                    raise DefError(f"line {start}: pin not closed")
                if not tokens:
                    start = number
                    if words[0] != "-":
                        raise DefError(f"line {number}: pin does not start with -")
                tokens += words
                lines += [number] * len(words)
                if tokens[-1] == ";":
                    name, pin = parse_pin(Tokens(tokens, lines))
                    if name in layout.pins:
                        raise DefError(f"line {start}: pin {name} given twice")
                    layout.pins[name] = pin
                    layout.order.append(name)
                    found["PINS"] += 1
                    tokens, lines = [], []
                continue

            # Statements outside sections
            if not tokens and words == ["PROPERTYDEFINITIONS"]:
                section = words[0]
                continue
            if not tokens:
                start = number
            tokens += words
            lines += [number] * len(words)
            if tokens[-1] != ";":
                continue
            statement = Tokens(tokens, lines)
            keyword = statement.take()
            tokens, lines = [], []
            if keyword in HEADER:
                continue
            if keyword == "DESIGN":
                layout.design = statement.take()
            elif keyword == "UNITS":
                if statement.take() != "DISTANCE" or statement.take() != "MICRONS":
                    statement.error("UNITS DISTANCE MICRONS expected")
                layout.units = statement.number()
            elif keyword == "DIEAREA":
                points = []
                while statement.peek() == "(":
                    points.append(statement.point())
                if len(points) < 2:
                    statement.error("DIEAREA has fewer than two points")
                layout.die = tuple(points)
            elif keyword == "ROW":
                name = statement.take()
                if name in layout.rows:
                    statement.error(f"row {name} given twice")
                row = [statement.take(), statement.number(), statement.number(), statement.choice(ORIENTS, "orientation")]
                for keyword, count in (("DO", 3), ("STEP", 2)):
                    if statement.peek() == keyword:
                        row += [statement.take()] + [statement.take() for _ in range(count)]
                if statement.peek() not in (";", "+"):
                    statement.error(f"row {name}: unexpected {statement.peek()}")
                layout.rows[name] = " ".join(str(item) for item in row)
            elif keyword in SKIPPED or keyword in ("COMPONENTS", "PINS"):
                section = keyword
                counts[keyword] = statement.number()
            else:
                statement.error(f"unknown statement {keyword}")
    if tokens:
        raise DefError(f"line {start}: statement not closed")
    if not ended:
        raise DefError("no END DESIGN, the file is cut short")
    for name, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise DefError(f"no {name}")
    if not layout.pins or not layout.rows:
        raise DefError("no pins or no rows")
    return layout


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def text(value):
    if isinstance(value, tuple) and len(value) == 2 and all(isinstance(item, int) for item in value):
        return f"( {value[0]} {value[1]} )"
    if isinstance(value, list):
        return ", ".join(text(item) for item in value)
    if isinstance(value, tuple):
        return " ".join(text(item) for item in value if item is not None)
    return str(value)


layouts = []
for path in (args.release, args.layout):
    try:
        layouts.append(read_def(path))
    except (OSError, UnicodeDecodeError, DefError) as error:
        sys.exit(f"pin_compare: FAIL cannot read {path}: {error}")
release, layout = layouts

differences = []


def differ(subject, new, old):
    differences.append(f"{subject}: {text(new)}, release {text(old)}")


# Outline and grid
for name, new, old in (("DESIGN", layout.design, release.design), ("UNITS", layout.units, release.units),
                       ("DIEAREA", layout.die, release.die)):
    if new != old:
        differ(name, new, old)
for name in release.rows:
    if name not in layout.rows:
        differences.append(f"row {name}: missing")
    elif layout.rows[name] != release.rows[name]:
        differ(f"row {name}", layout.rows[name], release.rows[name])
for name in layout.rows:
    if name not in release.rows:
        differences.append(f"row {name}: not in the release")

# Pins, their set and order
for name in release.order:
    if name not in layout.pins:
        differences.append(f"pin {name}: missing")
for name in layout.order:
    if name not in release.pins:
        differences.append(f"pin {name}: not in the release")
common = [name for name in release.order if name in layout.pins]
order = [name for name in layout.order if name in release.pins]
for position, (new, old) in enumerate(zip(order, common), 1):
    if new != old:
        differences.append(f"pin order: {new} at position {position}, release {old}")
        break

for name in common:
    new, old = layout.pins[name], release.pins[name]

    # SPECIAL is left out, because the top written again by the 2.1 change
    # marks its extra supply pins special on unchanged shapes.
    for key in ("net", "direction", "use"):
        if new[key] != old[key]:
            differ(f"pin {name} {key}", new[key], old[key])
    if len(new["ports"]) != len(old["ports"]):
        differ(f"pin {name} ports", len(new["ports"]), len(old["ports"]))
        continue
    for index, (new_port, old_port) in enumerate(zip(new["ports"], old["ports"]), 1):
        if new_port["shapes"] != old_port["shapes"]:
            differ(f"pin {name} port {index}", new_port["shapes"], old_port["shapes"])
        if new_port["place"] != old_port["place"]:
            differ(f"pin {name} port {index} placement", new_port["place"] or "none", old_port["place"] or "none")

# Partitions and memories
if args.blocks:
    if not release.blocks:
        differences.append("blocks: the release holds no partition or memory")
    for name, old in release.blocks.items():
        new = layout.blocks.get(name)
        if new is None:
            differences.append(f"block {name}: missing")
        elif new != old:
            differ(f"block {name}", new, old)
    for name in layout.blocks:
        if name not in release.blocks:
            differences.append(f"block {name}: not in the release")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

for line in differences[:args.limit]:
    print(f"  {line}")
if len(differences) > args.limit:
    print(f"  and {len(differences) - args.limit} more")
verdict = "FAIL" if differences else "PASS"
blocks = len(release.blocks) if args.blocks else 0
print(f"pin_compare: {verdict} {args.layout}: {len(common)} pins, {blocks} blocks, {len(release.rows)} rows compared, "
      f"{len(differences)} difference{'' if len(differences) == 1 else 's'}")
sys.exit(1 if differences else 0)
