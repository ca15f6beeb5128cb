#!/usr/bin/env python3
# ============================================================================
# liberty_compare.py : cell arcs and pin loads of two Liberty files
# ============================================================================

import argparse
import bisect
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="Liberty that the differences count from")
parser.add_argument("--other", required=True, help="Liberty compared with it")
parser.add_argument("--corner", required=True, help="label of the rows")
parser.add_argument("--netlist", nargs="*", default=[], help="Verilog netlists whose cells are compared")
parser.add_argument("--cells", help="file of cell names, one a line")
parser.add_argument("--prefix", default="sg13g2_", help="netlist cells of the library")
parser.add_argument("--out", required=True, help="table of every compared arc, tab-separated")
parser.add_argument("--largest", type=int, default=5, help="rows of the summary for each class")
args = parser.parse_args()


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.sequence = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\/]+|/', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")
        token = match.group()
        if not (token[0].isspace() or token.startswith("\\") or token.startswith("/*") or token.startswith("//")):
            tokens.append((token, position))
        position = match.end()
    return tokens


# Groups and complex attributes are 'name (arguments)', followed by a body
# or a semicolon; simple attributes are 'name : value ;'. The file must hold
# one library group and end right after it.
def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    tokens = tokenize(text, path)
    index = 0

    def line_of(position):
        return text.count("\n", 0, position) + 1

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError(f"{path}: ends inside a group" + (f", expected '{expected}'" if expected else ""))
        token, position = tokens[index]
        if expected is not None and token != expected:
            raise LibertyError(f"{path}:{line_of(position)}: expected '{expected}', found '{token}'")
        index += 1
        return token

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def arguments():
        values = []
        while peek() != ")":
            token = take(None)
            if token in ("{", "}", ";", ":"):
                raise LibertyError(f"{path}:{line_of(tokens[index - 1][1])}: '{token}' inside arguments")
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        while True:
            if peek() is None:
                raise LibertyError(f"{path}: ends inside {group.kind} ({', '.join(group.names)}) "
                                   f"opened at line {group.line}")
            if peek() == "}":
                take("}")
                return group
            name, position = tokens[index]
            take()
            mark = take()
            if mark == ":":
                value = take()
                if value in ("{", "}", "(", ")", ";", ":", ","):
                    raise LibertyError(f"{path}:{line_of(position)}: '{name}' has no value")
                group.attributes[name] = value.strip('"')
                group.sequence.append((name, value.strip('"')))
                if peek() == ";":
                    take(";")
            elif mark == "(":
                values = arguments()
                if peek() == "{":
                    take("{")
                    group.groups.append(body(Group(name, values, line_of(position))))
                else:
                    group.attributes.setdefault(name, []).append(values)
                    group.sequence.append((name, values))
                    if peek() == ";":
                        take(";")
            else:
                raise LibertyError(f"{path}:{line_of(position)}: unexpected '{mark}' after '{name}'")

    if not tokens or tokens[0][0] != "library":
        raise LibertyError(f"{path}: holds no library group")
    take("library")
    take("(")
    names = arguments()
    take("{")
    library = body(Group("library", names, line_of(tokens[0][1])))
    if index != len(tokens):
        raise LibertyError(f"{path}:{line_of(tokens[index][1])}: text after the library group")
    return library


# ----------------------------------------------------------------------------
# Cells, pins, arcs and tables
# ----------------------------------------------------------------------------

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
PIN_LOADS = ("rise min", "rise max", "fall min", "fall max")


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: not a list of numbers: '{text[:40]}'")


def read_table(group, templates, where):
    template = templates.get(group.names[0] if group.names else "scalar", {})
    axes = []
    for axis in ("index_1", "index_2"):
        if axis in group.attributes:
            axes.append(numbers(group.attributes[axis][0][0], where))
        elif axis in template:
            axes.append(template[axis])
    if "values" not in group.attributes:
        raise LibertyError(f"{where}: table without values")
    rows = [numbers(row, where) for row in group.attributes["values"][0]]
    if len(axes) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    shape = (len(axes[0]) if axes else 1, len(axes[1]) if len(axes) > 1 else 1)
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise LibertyError(f"{where}: {len(rows)} rows of values for axes of {shape[0]} x {shape[1]}")
    while len(axes) < 2:
        axes.append([0.0])
    return axes, rows


# Pin loads as the timer takes them, in pF: each attribute sets the load of
# its edges, a range sets the least and the most load apart, and the last
# one in the pin wins.
def pin_loads(pin, where):
    loads = {}
    for name, value in pin.sequence:
        edges = {"capacitance": ("rise", "fall"), "rise_capacitance": ("rise",), "fall_capacitance": ("fall",),
                 "rise_capacitance_range": ("rise",), "fall_capacitance_range": ("fall",)}.get(name)
        if edges is None:
            continue
        if name.endswith("_range"):
            least, most = numbers(",".join(value), where)
        else:
            least = most = numbers(value, where)[0]
        for edge in edges:
            loads[f"{edge} min"] = least
            loads[f"{edge} max"] = most
    return loads


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                yield name, group
        elif group.kind in ("bus", "bundle"):
            yield from pins_of(group)


# Arcs are keyed by pin, related pin, timing type, sense and condition; a
# key that repeats in a pin is numbered in order of appearance.
def read_cells(library, path):
    templates = {}
    for group in library.find("lu_table_template"):
        templates[group.names[0]] = {axis: numbers(group.attributes[axis][0][0], path)
                                     for axis in ("index_1", "index_2") if axis in group.attributes}
    cells = {}
    for cell in library.find("cell"):
        pins = {}
        arcs = {}
        for pin, group in pins_of(cell):
            pins[pin] = pin_loads(group, f"{path}: {cell.names[0]}/{pin} line {group.line}")
            for timing in group.find("timing"):
                key = (pin,
                       " ".join(timing.attributes.get("related_pin", "").split()),
                       timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("timing_sense", ""),
                       " ".join(timing.attributes.get("when", "").split()))
                repeat = 1
                while key + (repeat,) in arcs:
                    repeat += 1
                where = f"{path}: {cell.names[0]}/{pin} line {timing.line}"
                arcs[key + (repeat,)] = {table.kind: read_table(table, templates, where)
                                         for table in timing.groups if table.kind in TABLES}
        cells[cell.names[0]] = {"pins": pins, "arcs": arcs}
    if not cells:
        raise LibertyError(f"{path}: holds no cells")
    return cells


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = max(0, min(len(axis) - 2, bisect.bisect_right(axis, x) - 1))
    return values[i] + (x - axis[i]) / (axis[i + 1] - axis[i]) * (values[i + 1] - values[i])


def lookup(table, x, y):
    (first, second), rows = table
    return interpolate(first, [interpolate(second, row, y) for row in rows], x)


# The other table is read at the base table's points, so that tables on
# different axes still compare. Returns the largest difference with its
# point and both values, and the mean difference.
def compare_tables(base, other):
    (first, second), rows = base
    differences = []
    for i, x in enumerate(first):
        for j, y in enumerate(second):
            value = lookup(other, x, y)
            differences.append((round(value - rows[i][j], 7), x, y, rows[i][j], value))
    largest = max(differences, key=lambda row: abs(row[0]))
    mean = sum(row[0] for row in differences) / len(differences)
    return largest, mean, len(differences), base[0] != other[0]


# ----------------------------------------------------------------------------
# Cells of the design
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def design_cells():
    used = {}
    skipped = set()
    for path in args.netlist:
        try:
            text = open(path).read()
        except OSError as error:
            raise LibertyError(f"{path}: {error.strerror}")
        count = 0
        for line in text.splitlines():
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            count += 1
            if match.group(1).startswith(args.prefix):
                used[match.group(1)] = used.get(match.group(1), 0) + 1
            else:
                skipped.add(match.group(1))
        if not count:
            raise LibertyError(f"{path}: no cell instances read")
    if args.cells:
        try:
            lines = open(args.cells).read().splitlines()
        except OSError as error:
            raise LibertyError(f"{args.cells}: {error.strerror}")
        for line in lines:
            name = line.split("#")[0].strip()
            if name:
                used.setdefault(name, 0)
    if not used:
        raise LibertyError("no cells to compare: give --netlist or --cells")
    return used, skipped


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def table_class(timing_type, table):
    if table in ("cell_rise", "cell_fall"):
        return "delay"
    if table.endswith("transition"):
        return "transition"
    for kind in ("setup", "hold", "recovery", "removal"):
        if timing_type.startswith(kind):
            return kind
    return "constraint"


def revision(library):
    return re.sub(r"^\$Revision:\s*|\s*\$$", "", library.attributes.get("revision", "unknown"))


# Times must be in ns; loads are reported in fF.
def load_scale(library, path):
    if library.attributes.get("time_unit") != "1ns":
        raise LibertyError(f"{path}: time unit {library.attributes.get('time_unit')} instead of 1ns")
    unit = library.attributes.get("capacitive_load_unit", [["1", "pf"]])[0]
    scale = {"pf": 1000.0, "ff": 1.0}.get(unit[1].lower())
    if scale is None:
        raise LibertyError(f"{path}: capacitive load unit {unit[1]}")
    return float(unit[0]) * scale


try:
    base_library = parse_liberty(args.base)
    other_library = parse_liberty(args.other)
    base_scale = load_scale(base_library, args.base)
    other_scale = load_scale(other_library, args.other)
    base_cells = read_cells(base_library, args.base)
    other_cells = read_cells(other_library, args.other)
    used, skipped = design_cells()
except LibertyError as error:
    sys.exit(f"liberty_compare: {error}")

missing = [f"{cell} not in {path}" for cell in sorted(used) for path, cells in
           ((args.base, base_cells), (args.other, other_cells)) if cell not in cells]
if missing:
    for line in missing:
        print(f"liberty_compare: {line}", file=sys.stderr)
    sys.exit(f"liberty_compare: {len(missing)} cells of the design missing from a library")


def row(cell, pin, related="", timing_type="", when="", table="", kind="", note="", result=None):
    return {"cell": cell, "pin": pin, "related": related, "timing_type": timing_type, "when": when,
            "table": table, "class": kind, "note": note, "result": result}


def only_in(in_other):
    return "only in " + ("other" if in_other else "base")


rows = []
for cell in sorted(used):
    base, other = base_cells[cell], other_cells[cell]

    # Pin loads, in fF
    for pin in sorted(set(base["pins"]) | set(other["pins"])):
        if pin not in base["pins"] or pin not in other["pins"]:
            rows.append(row(cell, pin, kind="pin", note=only_in(pin in other["pins"])))
            continue
        for load in PIN_LOADS:
            old, new = base["pins"][pin].get(load), other["pins"][pin].get(load)
            if old is None and new is None:
                continue
            kind = "load " + load.split()[1]
            if old is None or new is None:
                rows.append(row(cell, pin, table=load, kind=kind, note=only_in(old is None)))
                continue
            old, new = old * base_scale, new * other_scale
            rows.append(row(cell, pin, table=load, kind=kind,
                            result=((round(new - old, 6), 0.0, 0.0, old, new), new - old, 1, False)))

    # Timing arcs and their tables, in ns
    for key in sorted(set(base["arcs"]) | set(other["arcs"])):
        pin, related, timing_type, sense, when, repeat = key
        condition = when + (f" #{repeat}" if repeat > 1 else "")
        if key not in base["arcs"] or key not in other["arcs"]:
            rows.append(row(cell, pin, related, timing_type, condition, kind="arc", note=only_in(key in other["arcs"])))
            continue
        for table in TABLES:
            old, new = base["arcs"][key].get(table), other["arcs"][key].get(table)
            if old is None and new is None:
                continue
            kind = table_class(timing_type, table)
            if old is None or new is None:
                rows.append(row(cell, pin, related, timing_type, condition, table, kind, only_in(old is None)))
                continue
            rows.append(row(cell, pin, related, timing_type, condition, table, kind, result=compare_tables(old, new)))

# ----------------------------------------------------------------------------
# Table and summary
# ----------------------------------------------------------------------------

columns = ["corner", "cell", "instances", "pin", "related_pin", "timing_type", "when", "table", "class", "points",
           "largest_difference", "at_index_1", "at_index_2", "base", "other", "mean_difference", "note"]
with open(args.out, "w") as out:
    out.write("\t".join(columns) + "\n")
    for entry in rows:
        fields = [""] * 7
        note = entry["note"]
        if entry["result"] is not None:
            (difference, x, y, old, new), mean, points, reaxed = entry["result"]
            point = ["", ""] if entry["class"].startswith("load") else [f"{x:g}", f"{y:g}"]
            fields = [str(points), f"{difference:.6f}"] + point + [f"{old:.6f}", f"{new:.6f}", f"{mean:.6f}"]
            note = "axes differ" if reaxed else note
        out.write("\t".join([args.corner, entry["cell"], str(used[entry["cell"]])] + [entry[key] for key in
                  ("pin", "related", "timing_type", "when", "table", "class")] + fields + [note]) + "\n")

compared = [entry for entry in rows if entry["result"] is not None]
unmatched = [entry for entry in rows if entry["result"] is None]
arc_rows = [entry for entry in compared if not entry["class"].startswith("load")]
arcs = {tuple(entry[key] for key in ("cell", "pin", "related", "timing_type", "when")) for entry in arc_rows}
changed = {tuple(entry[key] for key in ("cell", "pin", "related", "timing_type", "when")) for entry in arc_rows
           if entry["result"][0][0] != 0.0}

print(f"liberty_compare {args.corner}: base {revision(base_library)} ({args.base})")
print(f"liberty_compare {args.corner}: other {revision(other_library)} ({args.other})")
print(f"liberty_compare {args.corner}: {len(used)} cells in {sum(used.values())} instances, {len(arcs)} arcs, "
      f"{len(changed)} arcs differ, {len(unmatched)} arcs or pins in one library only; "
      f"differences are other minus base")
if skipped:
    print(f"liberty_compare {args.corner}: not compared, outside the library: {' '.join(sorted(skipped))}")
for entry in unmatched:
    print(f"liberty_compare {args.corner}: {entry['note']}: {entry['cell']}/{entry['pin']} {entry['related']} "
          f"{entry['timing_type']} {entry['when']} {entry['table']}")

for kind in ("delay", "transition", "setup", "hold", "recovery", "removal", "constraint", "load max", "load min"):
    unit = "fF" if kind.startswith("load") else "ns"
    group = [entry for entry in compared if entry["class"] == kind]
    if not group:
        continue
    differing = sorted((entry for entry in group if entry["result"][0][0] != 0.0),
                       key=lambda entry: -abs(entry["result"][0][0]))
    largest = [abs(entry["result"][0][0]) for entry in differing]
    median = statistics.median(largest) if largest else 0.0
    shares = [entry["result"][0][0] / abs(entry["result"][0][3]) for entry in differing if entry["result"][0][3]]
    share = f" ({100.0 * statistics.median(shares):+.1f}%)" if shares else ""
    print(f"{args.corner} {kind:<10} {len(differing):5d} of {len(group):5d} tables differ, largest "
          f"{max(largest, default=0.0):.4f} {unit}, median of the largest {median:.4f} {unit}{share}")
    for entry in differing[:args.largest]:
        (difference, x, y, old, new), mean, points, _ = entry["result"]
        arc = f"{entry['cell']}/{entry['pin']}"
        if entry["related"]:
            arc += f" from {entry['related']} {entry['timing_type']}"
        if entry["when"]:
            arc += f" when {entry['when']}"
        point = "" if kind.startswith("load") else f" at ({x:g}, {y:g})"
        share = f" ({100.0 * difference / abs(old):+.1f}%)" if old else ""
        print(f"  {difference:+.4f} {unit}{share} {arc} {entry['table']}{point}: {old:.4f} to {new:.4f}, "
              f"mean {mean:+.4f}")
