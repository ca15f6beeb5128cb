# Generates the spare report's good, bad, far, none, used, tie, reset and floating DEFs from a placed
# or routed DEF. They are not committed.
# ============================================================================
# make_spare_cases.py : spare-group cases from a placed or routed DEF
# ============================================================================

import argparse
import bisect
import glob
import math
import os
import re
import sys

# Kinds of one group, largest first, since each takes the free run nearest
# the group's point in turn
KINDS = [
    ("flop0", "sg13g2_sdfrbpq_1"),
    ("flop1", "sg13g2_sdfrbpq_1"),
    ("mux2", "sg13g2_mux2_1"),
    ("xor2", "sg13g2_xor2_1"),
    ("a21o", "sg13g2_a21o_1"),
    ("nand2", "sg13g2_nand2_1"),
    ("nor2", "sg13g2_nor2_1"),
    ("buf", "sg13g2_buf_1"),
    ("tielo", "sg13g2_tielo"),
    ("tiehi", "sg13g2_tiehi"),
    ("inv", "sg13g2_inv_1"),
]
FLOP_PINS = {"D": "low", "SCD": "low", "SCE": "low", "RESET_B": "high", "CLK": "clock"}
SPARE_CELL = re.compile(r"^spare_\d+_[a-z0-9]+$")
SPARE_NET = re.compile(r"^spare_\d+_(lo|hi)$")
SPARE_PIN = re.compile(r"\( spare_\d+_[a-z0-9]+ \S+ \)\s*")
ENTRY = re.compile(r"^\s*- (\S+)")
NET_PIN = re.compile(r"\( (\S+) (\S+) \)")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dly|tie|antenna)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sites = {}
    macros = {}
    for path in paths:
        macro = site = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if site is not None:
                    sites[site] = size
                elif macro is not None and pin is None and macros[macro]["size"] is None:
                    macros[macro]["size"] = size
            elif words[0] == "PIN" and len(words) == 2 and macro is not None:
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macros[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    return sites, macros


def input_pins(macros, master):
    return [name for name, pin in macros[master]["pins"].items()
            if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def split_def(lines):
    """Cuts the DEF into the text around COMPONENTS and NETS and their entries."""
    parts = {"head": [], "components": [], "middle": [], "nets": [], "tail": []}
    part = "head"
    for line in lines:
        if line.startswith("COMPONENTS "):
            part = "components"
            continue
        if line.startswith("END COMPONENTS"):
            part = "middle"
            continue
        if line.startswith("NETS "):
            part = "nets"
            continue
        if line.startswith("END NETS"):
            part = "tail"
            continue
        if part in ("components", "nets"):
            if ENTRY.match(line):
                parts[part].append([line])
            elif parts[part]:
                parts[part][-1].append(line)
            else:
                sys.exit(f"make_spare_cases: unparsed line in {part}: {line.rstrip()}")
        else:
            parts[part].append(line)
    if part != "tail":
        sys.exit("make_spare_cases: DEF has no complete COMPONENTS and NETS sections")
    return parts


def entry_name(entry):
    return ENTRY.match(entry[0]).group(1)


def own_groups(parts):
    """The DEF's own groups by number, each kind with its place, and the
    clock net of each spare flop."""
    groups = {}
    for entry in parts["components"]:
        text = " ".join(line.strip() for line in entry)
        found = re.match(r"- spare_(\d+)_([a-z0-9]+) (\S+)", text)
        placed = PLACEMENT.search(text)
        if found and placed:
            groups.setdefault(int(found.group(1)), {})[found.group(2)] = (
                found.group(3), int(placed.group(2)), int(placed.group(3)), placed.group(4))
    clocks = {}
    for entry in parts["nets"]:
        for line in entry:
            for index, kind in re.findall(r"\( spare_(\d+)_(flop\d) CLK \)", line):
                clocks[(int(index), kind)] = entry_name(entry)
    return groups, clocks


def drop_spares(parts):
    """Removes spare groups that the DEF already holds, with their nets and pins."""
    before = len(parts["components"])
    parts["components"] = [entry for entry in parts["components"] if not SPARE_CELL.match(entry_name(entry))]
    removed = before - len(parts["components"])
    parts["nets"] = [[SPARE_PIN.sub("", line) for line in entry]
                     for entry in parts["nets"] if not SPARE_NET.match(entry_name(entry))]
    return removed


# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

class Rows:
    def __init__(self, head, sites, dbu):
        self.rows = []
        for line in head:
            words = line.split()
            if not words or words[0] != "ROW":
                continue
            if words[6] != "DO" or words[8] != "BY" or words[9] != "1":
                sys.exit(f"make_spare_cases: row of more than one line: {line.rstrip()}")
            width, height = (round(value * dbu) for value in sites[words[2]])
            count = int(words[7])
            self.rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                              "width": width, "height": height, "count": count,
                              "free": bytearray(count)})
        if not self.rows:
            sys.exit("make_spare_cases: DEF has no rows")
        self.rows.sort(key=lambda row: row["y"])
        self.row_y = [row["y"] for row in self.rows]
        self.tallest = max(row["height"] for row in self.rows)

    def block(self, x1, y1, x2, y2):
        """Marks the sites under a box as taken and returns what they held."""
        taken = []
        start = bisect.bisect_left(self.row_y, y1 - self.tallest)
        for row in self.rows[start:]:
            if row["y"] >= y2:
                break
            if row["y"] + row["height"] <= y1:
                continue
            first = max(0, (x1 - row["x"]) // row["width"])
            last = min(row["count"], -(-(x2 - row["x"]) // row["width"]))
            if first < last:
                taken.append((row, first, bytes(row["free"][first:last])))
                row["free"][first:last] = b"\x01" * (last - first)
        return taken

    def restore(self, taken):
        for block in reversed(taken):
            for row, first, held in reversed(block):
                row["free"][first:first + len(held)] = held

    def outward(self, target_y):
        """Rows in order of their centre's distance from a height."""
        centres = [row["y"] + row["height"] / 2 for row in self.rows]
        above = bisect.bisect_left(centres, target_y)
        below = above - 1
        while below >= 0 or above < len(self.rows):
            if above >= len(self.rows) or (below >= 0 and target_y - centres[below] <= centres[above] - target_y):
                yield self.rows[below], target_y - centres[below]
                below -= 1
            else:
                yield self.rows[above], centres[above] - target_y
                above += 1

    def place(self, width, target_x, target_y):
        """Nearest free run of sites for a cell, as (cost, row, site)."""
        best = None
        for row, rise in self.outward(target_y):
            if best is not None and rise >= best[0]:
                break
            sites = -(-width // row["width"])
            want = round((target_x - width / 2 - row["x"]) / row["width"])
            for run in re.finditer(b"\x00{%d,}" % sites, row["free"]):
                start = min(max(want, run.start()), run.end() - sites)
                cost = abs(row["x"] + start * row["width"] + width / 2 - target_x) + rise
                if best is None or cost < best[0]:
                    best = (cost, row, start)
        return best


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def grid_targets(rows, count):
    x1 = min(row["x"] for row in rows.rows)
    x2 = max(row["x"] + row["count"] * row["width"] for row in rows.rows)
    y1 = rows.rows[0]["y"]
    y2 = rows.rows[-1]["y"] + rows.rows[-1]["height"]
    shapes = [(columns, count // columns) for columns in range(1, count + 1) if count % columns == 0]
    columns, lines = min(shapes, key=lambda shape: abs(math.log((x2 - x1) / shape[0] / ((y2 - y1) / shape[1]))))
    return [(x1 + (column + 0.5) * (x2 - x1) / columns, y1 + (line + 0.5) * (y2 - y1) / lines)
            for line in range(lines) for column in range(columns)]


def spread(cells, widths, height):
    """Largest Manhattan distance of a member's centre from the group's box centre."""
    boxes = [(x, y, x + widths[kind], y + height) for kind, (_, x, y, _) in cells.items()]
    centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
    return max(abs((box[0] + box[2]) / 2 - centre_x) + abs((box[1] + box[3]) / 2 - centre_y) for box in boxes)


def place_group(rows, widths, target_x, target_y):
    """Each cell on the free run nearest the point, largest first; None where no run is left."""
    cells = {}
    taken = []
    for kind, master in KINDS:
        found = rows.place(widths[kind], target_x, target_y)
        if found is None:
            cells[kind] = None
            continue
        _, row, start = found
        x, y = row["x"] + start * row["width"], row["y"]
        taken.append(rows.block(x, y, x + widths[kind], y + row["height"]))
        cells[kind] = (master, x, y, row["orient"])
    return cells, taken


def place_groups(rows, macros, dbu, targets):
    """Groups near the grid points, each where its members lie closest together."""
    widths = {kind: round(macros[master]["size"][0] * dbu) for kind, master in KINDS}
    step = 10 * dbu
    offsets = sorted(((dx * step, dy * step) for dx in range(-5, 6) for dy in range(-5, 6)),
                     key=lambda offset: abs(offset[0]) + abs(offset[1]))
    groups = []
    for target_x, target_y in targets:
        best = None
        for dx, dy in offsets:
            cells, taken = place_group(rows, widths, target_x + dx, target_y + dy)
            rows.restore(taken)
            if None in cells.values():
                continue
            cost = spread(cells, widths, rows.tallest) + 0.2 * (abs(dx) + abs(dy))
            if best is None or cost < best[0]:
                best = (cost, dx, dy)
        if best is None:
            sys.exit(f"make_spare_cases: no room for a group near ({target_x / dbu:.1f}, {target_y / dbu:.1f}) um")
        cells, _ = place_group(rows, widths, target_x + best[1], target_y + best[2])
        groups.append(cells)
    return groups


def clock_net(nets):
    counts = {entry_name(entry): sum(len(re.findall(r"\( \S+ CLK \)", line)) for line in entry) for entry in nets}
    return max(counts, key=counts.get)


def write_case(path, parts, groups, macros, clocks, source, note, drop_xor=None, low_reset=None, skip=(), change=None):
    """Writes one case. The flops' clock is the first of clocks, unless the
    second maps (group, kind) to a net of their own. A change rewires one
    group: pins maps (kind, pin) of the group to a net, or to None to leave
    the pin open, and moves maps (instance, pin) of the design onto a net."""
    clock, own_clocks = clocks
    change = change or {"group": None, "pins": {}, "moves": {}}
    components = [line for entry in parts["components"] for line in entry]
    nets = [list(entry) for entry in parts["nets"]]
    additions = {}
    spare_nets = {}
    for index, cells in enumerate(groups):
        if index in skip:
            continue
        low = spare_nets.setdefault(f"spare_{index}_lo", [])
        high = spare_nets.setdefault(f"spare_{index}_hi", [])
        low.append(f"( spare_{index}_tielo L_LO )")
        high.append(f"( spare_{index}_tiehi L_HI )")
        rewired = change["pins"] if index == change["group"] else {}
        for kind, (master, x, y, orient) in cells.items():
            if index == drop_xor and kind == "xor2":
                continue
            name = f"spare_{index}_{kind}"
            components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n")
            if kind in ("tielo", "tiehi"):
                continue
            if kind.startswith("flop"):
                if sorted(input_pins(macros, master)) != sorted(FLOP_PINS):
                    sys.exit(f"make_spare_cases: {master} has inputs other than {sorted(FLOP_PINS)}")
                sides = dict(FLOP_PINS)
                if index == low_reset and kind == "flop1":
                    sides["RESET_B"] = "low"
            else:
                sides = {pin: "low" for pin in input_pins(macros, master)}
            for pin, side in sides.items():
                if (kind, pin) not in rewired:
                    target = {"low": f"spare_{index}_lo", "high": f"spare_{index}_hi",
                              "clock": own_clocks.get((index, kind), clock)}[side]
                    additions.setdefault(target, []).append(f"( {name} {pin} )")
            for (rewired_kind, pin), net in rewired.items():
                if rewired_kind == kind and net is not None:
                    additions.setdefault(net, []).append(f"( {name} {pin} )")
    moved = []
    for (inst, pin), net in change["moves"].items():
        moved.append(re.compile(re.escape(f"( {inst} {pin} )") + r"\s*"))
        additions.setdefault(net, []).append(f"( {inst} {pin} )")
    existing = {entry_name(entry) for entry in nets}
    for name in additions:
        if name not in existing:
            spare_nets.setdefault(name, [])
    for entry in nets:
        name = entry_name(entry)
        for pin in moved:
            entry[:] = [pin.sub("", line) for line in entry]
        if name in additions:
            entry[0] = entry[0].replace(f"- {name} ", f"- {name} {' '.join(additions.pop(name))} ", 1)
    added_nets = [f"    - {name} {' '.join(pins + additions.get(name, []))} + USE SIGNAL ;\n"
                  for name, pins in spare_nets.items()]
    with open(path, "w") as out:
        out.write(f"# Generated by make_spare_cases.py from {source}: {note}\n")
        out.writelines(parts["head"])
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.writelines(components)
        out.write("END COMPONENTS\n")
        out.writelines(parts["middle"])
        out.write(f"NETS {len(nets) + len(added_nets)} ;\n")
        out.writelines(line for entry in nets for line in entry)
        out.writelines(added_nets)
        out.write("END NETS\n")
        out.writelines(parts["tail"])
    print(f"{path}: {note}")


# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

def net_table(parts, macros, places):
    """Each net's pins, taken before its first keyword, with its driver and
    the reset and scan enable pins of design cells on it."""
    table = {}
    for entry in parts["nets"]:
        name = entry_name(entry)
        text = " ".join(line.strip() for line in entry)
        text = text.split(name, 1)[1].split(" + ", 1)[0].rstrip(" ;")
        pins = NET_PIN.findall(text)
        driver = None
        for inst, pin in pins:
            master = places.get(inst, (None,))[0]
            if master in macros and macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver = (inst, master)
        design = [(inst, pin, places[inst][0]) for inst, pin in pins if inst in places and not SPARE_CELL.match(inst)]
        table[name] = {
            "pins": pins,
            "driver": driver,
            "reset": any(pin == "RESET_B" for _, pin, _ in design),
            "scan": any(pin == "SCE" and master.startswith("sg13g2_sdf") for _, pin, master in design),
            "clock": any(pin == "CLK" for _, pin, _ in design),
        }
    return table


def nearest_net(table, places, point, accept):
    """The accepted net with a cell pin nearest the point, by Manhattan distance."""
    best = None
    for name, net in table.items():
        if not accept(net):
            continue
        for inst, _ in net["pins"]:
            if inst not in places:
                continue
            distance = abs(places[inst][1] - point[0]) + abs(places[inst][2] - point[1])
            if best is None or distance < best[0]:
                best = (distance, name)
    if best is None:
        sys.exit("make_spare_cases: no net fits a change")
    return best[1]


def legal_change(table, places, groups, index, tree_fanout):
    """A legal metal-only change on one group. Its nand2 takes two design
    nets and drives flop0's D, and flop0 takes a reset and a scan_en tree
    net with room and joins the scan chain ahead of the nearest design
    scan flop."""
    _, x, y, _ = groups[index]["flop0"]
    point = (x, y)
    tied = lambda net: net["driver"] is not None and net["driver"][1].startswith("sg13g2_tie")
    loads = lambda net: len(net["pins"]) - 1
    logic = lambda net: (net["driver"] is not None and not REPEATER.match(net["driver"][1])
                         and not SPARE_CELL.match(net["driver"][0])
                         and not (net["reset"] or net["scan"] or net["clock"]))
    first = nearest_net(table, places, point, logic)
    second = nearest_net(table, places, point, lambda net: logic(net) and net is not table[first])
    reset = nearest_net(table, places, point, lambda net: net["reset"] and not tied(net) and loads(net) < tree_fanout)
    scan = nearest_net(table, places, point, lambda net: net["scan"] and not tied(net) and loads(net) < tree_fanout)
    flops = [(abs(place[1] - x) + abs(place[2] - y), inst) for inst, place in places.items()
             if place[0].startswith("sg13g2_sdf") and not SPARE_CELL.match(inst)]
    chain_flop = min(flops)[1]
    chain_in = next(name for name, net in table.items() if (chain_flop, "SCD") in net["pins"])
    data, out = f"eco_spare_{index}_d", f"eco_spare_{index}_q"
    return {
        "group": index,
        "pins": {("nand2", "A"): first, ("nand2", "B"): second, ("nand2", "Y"): data,
                 ("flop0", "D"): data, ("flop0", "RESET_B"): reset, ("flop0", "SCE"): scan,
                 ("flop0", "SCD"): chain_in, ("flop0", "Q"): out},
        "moves": {(chain_flop, "SCD"): out},
    }


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    parser = argparse.ArgumentParser(description="Write spare-group DEF cases from a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--groups", type=int, default=16)
    parser.add_argument("--lef", action="append", default=[], help="abstracts of blocks beyond the kit's")
    parser.add_argument("--clock", help="clock net of the spare flops, else the net with most CLK pins")
    parser.add_argument("--keep-groups", action="store_true",
                        help="keep the DEF's own groups and clock nets, for a routed DEF whose free sites hold fill")
    args = parser.parse_args()

    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                           "sg13g2_stdcell_typ_1p20V_25C.lib")
    limit = re.search(r"default_max_fanout\s*:\s*([0-9.]+)", open(library).read(4000))
    if not limit:
        sys.exit(f"make_spare_cases: no default_max_fanout in {library}")
    tree_fanout = int(float(limit.group(1)))

    sites, macros = read_lefs([os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
                              + sorted(glob.glob(os.path.join(srams, "*.lef"))) + args.lef)
    lines = open(args.def_file).readlines()
    units = [line for line in lines if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        sys.exit("make_spare_cases: DEF has no UNITS line")
    dbu = int(units[0].split()[3])
    parts = split_def(lines)
    kept, clocks = own_groups(parts) if args.keep_groups else ({}, {})
    removed = drop_spares(parts)
    if removed:
        print(f"make_spare_cases: {removed} spare cells of the DEF removed first")

    # Sites taken by cells and placement blockages
    rows = Rows(parts["head"], sites, dbu)
    places = {}
    for entry in parts["components"]:
        text = " ".join(line.strip() for line in entry)
        master = text.split()[2]
        placed = PLACEMENT.search(text)
        if not placed:
            continue
        if master not in macros or macros[master]["size"] is None:
            sys.exit(f"make_spare_cases: no abstract for {master}, give it with --lef")
        width, height = (round(value * dbu) for value in macros[master]["size"])
        if placed.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placed.group(2)), int(placed.group(3))
        rows.block(x, y, x + width, y + height)
        places[entry_name(entry)] = (master, x + width / 2, y + height / 2)
    in_blockages = False
    for line in parts["middle"]:
        if line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            in_blockages = False
        elif in_blockages and "RECT" in line:
            corners = [int(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])[:4]]
            rows.block(*corners)

    clock = args.clock or clock_net(parts["nets"])
    if args.keep_groups:
        groups = [kept[index] for index in sorted(kept)]
        if sorted(kept) != list(range(len(kept))) or any(len(cells) != len(KINDS) for cells in groups):
            sys.exit("make_spare_cases: the DEF's groups are not numbered from 0 or not complete")
        targets = [cells["flop0"][1:3] for cells in groups]
        print(f"make_spare_cases: {len(groups)} groups of the DEF kept, flop clocks on their own nets")
    else:
        targets = grid_targets(rows, args.groups)
        groups = place_groups(rows, macros, dbu, targets)
        print(f"make_spare_cases: {len(groups)} groups on free sites, flop clocks on {clock}")

    # The group nearest the north-west corner of the rows is left out of
    # the far case, so that the corner is out of reach.
    west = min(row["x"] for row in rows.rows)
    north = rows.rows[-1]["y"] + rows.rows[-1]["height"]
    corner = min(range(len(groups)), key=lambda index: (targets[index][0] - west) + (north - targets[index][1]))

    os.makedirs(args.out_dir, exist_ok=True)
    source = os.path.basename(args.def_file)
    count = len(groups)
    missing, low_reset = count // 3, 2 * count // 3
    write_case(os.path.join(args.out_dir, "good.def"), parts, groups, macros, (clock, clocks), source,
               f"{count} groups " + ("of the DEF" if args.keep_groups else "on a grid, on free sites"))
    write_case(os.path.join(args.out_dir, "bad.def"), parts, groups, macros, (clock, clocks), source,
               f"{count} groups, group {missing} without its xor2, spare_{low_reset}_flop1 RESET_B on the low tie",
               drop_xor=missing, low_reset=low_reset)
    write_case(os.path.join(args.out_dir, "far.def"), parts, groups, macros, (clock, clocks), source,
               f"{count - 1} groups, group {corner} at the north-west corner left out", skip={corner})
    write_case(os.path.join(args.out_dir, "none.def"), parts, [], macros, (clock, clocks), source, "no groups")

    # Changes on the middle group. The tie case puts one more pin on the
    # nearest other group's tie-low, which drives every gate input of its
    # group already.
    table = net_table(parts, macros, places)
    used = count // 2
    change = legal_change(table, places, groups, used, tree_fanout)
    pins = change["pins"]
    write_case(os.path.join(args.out_dir, "used.def"), parts, groups, macros, (clock, clocks), source,
               f"spare_{used}_nand2 on {pins[('nand2', 'A')]} and {pins[('nand2', 'B')]} drives spare_{used}_flop0, "
               f"which is on {pins[('flop0', 'RESET_B')]} and {pins[('flop0', 'SCE')]} and in the chain ahead of "
               f"{next(iter(change['moves']))[0]}", change=change)
    _, x, y, _ = groups[used]["tielo"]
    neighbor = min((abs(cells["tielo"][1] - x) + abs(cells["tielo"][2] - y), index)
                   for index, cells in enumerate(groups) if index != used)[1]
    tie_change = dict(change, pins=dict(pins))
    tie_change["pins"][("nand2", "B")] = f"spare_{neighbor}_lo"
    write_case(os.path.join(args.out_dir, "tie.def"), parts, groups, macros, (clock, clocks), source,
               f"the used case with spare_{used}_nand2 B on spare_{neighbor}_lo", change=tie_change)
    loads = lambda net: len(net["pins"]) - 1
    full = nearest_net(table, places, (x, y), lambda net: net["reset"] and loads(net) >= tree_fanout
                       and not (net["driver"] or ("", ""))[1].startswith("sg13g2_tie"))
    reset_change = dict(change, pins=dict(pins))
    reset_change["pins"][("flop0", "RESET_B")] = full
    write_case(os.path.join(args.out_dir, "reset.def"), parts, groups, macros, (clock, clocks), source,
               f"the used case with spare_{used}_flop0 RESET_B on {full}, which has {loads(table[full])} loads",
               change=reset_change)
    floating_change = dict(change, pins=dict(pins))
    floating_change["pins"][("nand2", "B")] = None
    write_case(os.path.join(args.out_dir, "floating.def"), parts, groups, macros, (clock, clocks), source,
               f"the used case with spare_{used}_nand2 B on no net", change=floating_change)

if __name__ == "__main__":
    main()
