# ============================================================================
# liberty_check.py : a block's Liberty arcs against its flat port timing
# ============================================================================

import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--flat", required=True, help="port arcs measured flat")
parser.add_argument("--corner", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ns")
parser.add_argument("--asynchronous", nargs="*", default=[], help="ports not compared")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Groups as (name, arguments, items) and attributes as (name, value, None)
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def group():
        items = []
        while position < len(tokens):
            name = take()
            if name == "}":
                return items
            mark = take()
            if mark == ":":
                items.append((name, take().strip('"'), None))
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif mark == "(":
                values = []
                while tokens[position] != ")":
                    value = take()
                    if value != ",":
                        values.append(value.strip('"'))
                take()
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    items.append((name, values, group()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    items.append((name, values, None))
            else:
                raise ValueError(f"unexpected '{mark}' after '{name}'")
        return items

    return group()


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = max(0, min(len(axis) - 2, bisect.bisect_right(axis, x) - 1))
    return values[i] + (x - axis[i]) / (axis[i + 1] - axis[i]) * (values[i + 1] - values[i])


def lookup(arguments, items, templates, point):
    template = dict(templates.get(arguments[0], {}))
    rows = None
    for name, value, _ in items:
        if name.startswith("index_"):
            template[name] = numbers(value[0])
        elif name == "values":
            rows = [numbers(row) for row in value]
    if rows is None:
        raise ValueError("table without values")
    if "index_1" not in template:
        return rows[0][0]
    if "index_2" in template:
        inner = [interpolate(template["index_2"], row, point[template["variable_2"]]) for row in rows]
        return interpolate(template["index_1"], inner, point[template["variable_1"]])
    return interpolate(template["index_1"], rows[0], point[template["variable_1"]])


library = parse_liberty(open(args.liberty).read())
if not library or library[0][0] != "library":
    sys.exit(f"liberty_check: {args.liberty} holds no library")
templates = {}
cells = []
for name, value, items in library[0][2]:
    if name == "lu_table_template":
        templates[value[0]] = {key: (numbers(entry[0]) if key.startswith("index_") else entry)
                               for key, entry, _ in items}
    elif name == "cell":
        cells.append(items)
if len(cells) != 1:
    sys.exit(f"liberty_check: {args.liberty} holds {len(cells)} cells, expected one")


def pins(items):
    for name, value, body in items:
        if name == "pin":
            yield value[0], body
        elif name == "bus":
            yield from pins(body)


# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------

flat = {}
clock_slew = period = None
for line in open(args.flat):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "clock":
        clock_slew, period = float(fields[1]), float(fields[2])
    elif fields[0] in ("input", "output") and len(fields) == 5:
        flat[fields[1]] = (fields[0], float(fields[2]),
                           *[None if value == "-" else float(value) for value in fields[3:]])
    else:
        sys.exit(f"liberty_check: unread line in {args.flat}: {line.strip()}")
if clock_slew is None or not flat:
    sys.exit(f"liberty_check: {args.flat} holds no clock or no ports")

# Each port's arcs at the flat session's clock slew, input slew and load:
# setup and hold as the larger of rise and fall, the clock-to-output delay
# as the later edge and, from the early group where one is given, the
# earlier. A single group serves a timer for both. An output pin's own
# capacitance holds the block's wire behind it, and a timer adds it to the
# load outside, so the tables are read at that sum.
arcs = {}
for name, body in pins(cells[0]):
    if name not in flat:
        continue
    direction, slew_or_load = flat[name][0], flat[name][1]
    own = next((float(value) for key, value, _ in body if key == "capacitance"), 0.0)
    point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
             "constrained_pin_transition": slew_or_load if direction == "input" else 0.0,
             "total_output_net_capacitance": slew_or_load + own if direction == "output" else 0.0}
    found = {}
    for group, _, items in body:
        if group != "timing":
            continue
        kind = next((value for key, value, _ in items if key == "timing_type"), "combinational")
        early = any(key == "sdf_cond" for key, _, _ in items)
        values = [lookup(value, table, templates, point) for key, value, table in items
                  if key in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
        if not values:
            continue
        if kind in ("setup_rising", "hold_rising"):
            found[kind.split("_")[0]] = max(values)
        elif kind == "rising_edge":
            found["early" if early else "late"] = min(values) if early else max(values)
    if "late" in found and "early" not in found:
        found["early"] = found["late"]
    arcs[name] = found

# ----------------------------------------------------------------------------
# Comparison by port group
# ----------------------------------------------------------------------------

failures = 0
groups = {}
for name, (direction, _, first, second) in sorted(flat.items()):
    if name in args.asynchronous:
        print(f"note: {args.corner} {name} is asynchronous and not compared")
        continue
    base = re.sub(r"\[\d+\]$", "", name)
    sides = ("setup", "hold") if direction == "input" else ("early", "late")
    for side, measured in zip(sides, (first, second)):
        given = arcs.get(name, {}).get(side)
        if measured is None and given is None:
            continue
        if measured is None or given is None:
            print(f"FAIL {args.corner} {name} {side}: "
                  + (f"the Liberty has {given:.3f} ns, the flat timing none" if measured is None
                     else f"no arc in the Liberty, {measured:.3f} ns flat"))
            failures += 1
            continue
        groups.setdefault((base, side), []).append((given - measured, name, given, measured))

for (base, side), rows in sorted(groups.items()):
    worst = max(rows, key=lambda row: abs(row[0]))
    verdict = "PASS" if abs(worst[0]) <= args.tolerance else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} {args.corner} {base} {side}: Liberty {min(r[2] for r in rows):.3f} to "
          f"{max(r[2] for r in rows):.3f} ns, flat {min(r[3] for r in rows):.3f} to "
          f"{max(r[3] for r in rows):.3f} ns, {len(rows)} ports, largest difference "
          f"{worst[0]:+.3f} ns at {worst[1]}, at most {args.tolerance:.3f}")

print(f"liberty_check {args.corner}: {len(flat)} ports, {failures} failures")
sys.exit(1 if failures else 0)
