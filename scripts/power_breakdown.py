#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power of a level by kind and unit
# ============================================================================

import argparse
import collections
import json
import re
import sys

FRAME_CYCLES = 1056

# Release 2.1 sizes, as rtl/trg_pkg.sv sets them
LANES = 8
PASSES = 3
PASS_CYCLES = 352
FRAME_WORDS = 242
CENTERS = 256

UNITS = {
    "trg_part": ["u_window", "g_lane", "u_merge", "u_weights", "u_cfg", "u_hop", "u_template"],
    "trg_top": ["u_in_rx", "u_in_corr", "u_fs_ctrl", "u_col_gen", "u_cfg_ctrl", "u_res_store",
                "u_cand_sort", "u_out_fmt", "u_reset_sync", "u_part0", "u_part1", "u_part2", "u_part3"],
}

KINDS = ["clock tree buffers", "clock gates", "flops and latches", "memories", "hold buffers",
         "repair buffers", "spares", "other logic", "fill, tap, diode and tie", "partition copies"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INPUT_PINS = {"A", "B", "C", "D", "A0", "A1", "A2", "A3", "B1", "B2", "C1", "A_N", "B_N", "C_N", "D_N",
              "S", "CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE", "GATE_N"}
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK", "clk"}
SCAN_RESET_PINS = {"SCD", "SCE", "RESET_B", "SET_B"}
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|max_cap|max_length|fanout|input|output|split|edge_split|wire"
                         r"|port_buffer|scan_out_buffer)[0-9_]*$")
LOGIC_NAME = re.compile(r"^(_[0-9]+_|remap[0-9]+)$")


def fail(text):
    sys.exit(f"power_breakdown: {text}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot parse '{line}'")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: components do not sum to the total")
        instances[name] = {"cell": cell, "mw": total * 1e3}
    if not instances:
        fail(f"{path}: no instances")
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    lines = read_text(path).splitlines()
    activity = {}
    for number, line in enumerate(lines, 1):
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line}'")
            continue
        if line.strip() == "":
            continue

        # The file ends in the loop that applies the table, which is left alone.
        rest = "".join(lines[number - 1:])
        if line.startswith("foreach ") and rest.count("{") == rest.count("}"):
            break
        fail(f"{path}:{number}: cannot parse '{line}'")
    if "clk" not in activity:
        fail(f"{path}: no activity on the clk port")
    return activity


def read_run(path):
    text = read_text(path)
    cycles = re.findall(r"^SIGNOFF clock clk \S+ (\d+)$", text, re.M)
    frames = re.findall(r"^workload: .*?(\d+) records", text, re.M)
    if not cycles or len(set(cycles)) != 1 or len(frames) != 1:
        fail(f"{path}: no single counted cycle total and record count")
    return int(cycles[0]), int(frames[0])


LIBERTY_GROUP = re.compile(r'\b(cell|bus|pin)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')


def read_macro_pins(paths):
    directions = {}
    for path in paths:
        cell = group = None
        for match in LIBERTY_GROUP.finditer(read_text(path)):
            if match.group(1) == "cell":
                cell = match.group(2)
            elif match.group(1):
                group = match.group(2).split("[")[0]
            elif cell and group:
                directions[(cell, group)] = match.group(3)
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\d+(?::\d+)?\]|[().,;{}:]|\S")


def read_netlist(path):
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(read_text(path))]
    ports, widths, instances = {}, {}, {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a statement")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token

    def expression():
        if tokens[position] == "{":
            take("{")
            nets = expression()
            while tokens[position] == ",":
                take(",")
                nets += expression()
            take("}")
            return nets
        token = take()
        if re.match(r"\d+'", token):
            return [None] * int(token.split("'")[0])
        if tokens[position].startswith("["):
            return [token + take()]
        if token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    while position < len(tokens):
        word = take()
        if word == "module":
            while take() != ";":
                pass
        elif word == "endmodule":
            break
        elif word in ("input", "output", "inout", "wire"):
            span = None
            if tokens[position].startswith("["):
                high, low = (int(value) for value in take()[1:-1].split(":"))
                span = (high, low)
            while True:
                name = take()
                if span:
                    widths[name] = span
                if word != "wire":
                    bits = [name] if not span else [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
                    for bit in bits:
                        ports[bit] = word
                if take() == ";":
                    break
        elif re.match(r"[A-Za-z_]", word) and word != "assign":
            name = take()
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                nets = expression() if tokens[position] != ")" else []
                take(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                for index, net in enumerate(nets if len(nets) > 1 else []):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            instances[name] = {"cell": word, "pins": pins}
        else:
            fail(f"{path}: cannot parse the statement that starts with '{word}'")
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances


# ----------------------------------------------------------------------------
# Connectivity and clock
# ----------------------------------------------------------------------------

def pin_direction(cell, pin, macro_pins):
    if cell.startswith("sg13g2_"):
        if pin in OUTPUT_PINS:
            return "output"
        if pin in INPUT_PINS:
            return "input"
    else:
        direction = macro_pins.get((cell, pin.split("[")[0]))
        if direction in ("input", "output"):
            return direction
    fail(f"no direction for pin {pin} of cell {cell}")


def connect(ports, instances, macro_pins):
    sinks = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction != "input":
            sinks[name].append(("port", name))
    for name, instance in instances.items():
        instance["outputs"] = []
        for pin, net in instance["pins"].items():
            if net is None:
                continue
            if pin_direction(instance["cell"], pin, macro_pins) == "output":
                instance["outputs"].append(net)
            else:
                sinks[net].append((name, pin))
    return sinks


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv)_\d+$", cell) is not None


def trace_clock(instances, sinks):
    gated = {"clk": False}
    queue = ["clk"]
    while queue:
        net = queue.pop()
        for name, pin in sinks[net]:
            if name == "port":
                continue
            cell = instances[name]["cell"]
            if (is_buffer(cell) and pin == "A") or (cell.startswith("sg13g2_slgcp") and pin == "CLK"):
                for output in instances[name]["outputs"]:
                    if output not in gated:
                        gated[output] = gated[net] or cell.startswith("sg13g2_slgcp")
                        queue.append(output)
    return gated


# ----------------------------------------------------------------------------
# Kinds and units
# ----------------------------------------------------------------------------

def kind_of(name, cell, instance, clock_nets):
    drives_clock = instance is not None and any(net in clock_nets for net in instance["outputs"])
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
        return "fill, tap, diode and tie"
    if cell.startswith("RM_IHPSG13_"):
        return "memories"
    if cell == "trg_part":
        return "partition copies"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if re.match(r"sg13g2_(sdf|dll)", cell):
        return "flops and latches"
    if re.match(r"^(clkbuf_|clock_)", name) or drives_clock:
        if not (is_buffer(cell) and drives_clock):
            fail(f"{name} ({cell}) is named as a clock buffer but drives no clock net")
        return "clock tree buffers"
    if cell.startswith("sg13g2_dlygate") or re.match(r"^hold\d+$", name):
        return "hold buffers"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    if cell.startswith("sg13g2_") and (LOGIC_NAME.match(name) or "." in name):
        return "other logic"
    fail(f"cannot classify instance {name} ({cell})")


def unit_of(name, level):
    if name.startswith("scan_lockup_"):
        return "scan lockup"
    if name.startswith("center_stage["):
        return "center flags"
    if name in UNITS[level]:
        return name
    if "." not in name:
        return None
    first = name.split(".")[0]
    # The derivative's tree stage gates serve all lanes from the partition's top.
    if first in ("u_first_gate", "u_second_gate", "u_score_gate"):
        return "lanes"
    base = re.sub(r"\[\d+\]$", "", first)
    if base not in UNITS[level]:
        fail(f"{name} lies in no unit of {level}")
    return "lanes" if base == "g_lane" else first


def data_pin(cell, pin):
    if cell.startswith("sg13g2_slgcp"):
        return pin == "GATE"
    if re.match(r"sg13g2_(sdf|dll)", cell):
        return pin == "D"
    return pin.split("[")[0] not in CLOCK_PINS


def assign_logic(names, instances, sinks, units, kinds):
    # A cell goes to the unit with the most register and memory data pins in
    # its forward cone; equal counts share the cell evenly. Scan and reset
    # pins count only where a cell reaches no data pin.
    shares = {}
    for name in names:
        reached = collections.Counter()
        secondary = collections.Counter()
        outward = False
        seen = set(instances[name]["outputs"])
        queue = list(seen)
        while queue:
            net = queue.pop()
            for sink, pin in sinks[net]:
                if sink == "port":
                    outward = True
                    continue
                if kinds[sink] in ("flops and latches", "clock gates", "memories", "partition copies"):
                    unit = units.get(sink) or kinds[sink]
                    if data_pin(instances[sink]["cell"], pin):
                        reached[unit] += 1
                    elif pin in SCAN_RESET_PINS:
                        secondary[unit] += 1
                    continue
                if kinds[sink] in ("clock tree buffers", "spares"):
                    continue
                for output in instances[sink]["outputs"]:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        counts = reached or secondary or collections.Counter(["output ports"] if outward else ["no register"])
        most = max(counts.values())
        best = sorted(unit for unit, count in counts.items() if count == most)
        shares[name] = {unit: 1.0 / len(best) for unit in best}
    return shares


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def bank_needs():
    # A bank read carries a used pixel when that pixel lies within three
    # steps of a valid center of the row being streamed.
    def distance(dq, dr):
        return (abs(dq) + abs(dr) + abs(dq + dr)) // 2

    writes, used = [0] * 7, [0] * 7
    for q in range(22):
        for r in range(22):
            writes[(q + r) % 7] += 1
    for row in range(3, 19):
        for q in range(22):
            for step in range(-3, 4):
                if any(distance(q - center, step) <= 3 for center in range(3, 19)):
                    used[(q + row + step) % 7] += PASSES
    return writes, used


def needs(name):
    bank = re.search(r"g_bank\[(\d)\]", name)
    if bank:
        writes, used = bank_needs()
        index = int(bank.group(1))
        return {"A": (0, writes[index]), "B": (PASSES * PASS_CYCLES, 0)}, used[index]
    if name.startswith("u_in_corr."):
        return {"A": (FRAME_WORDS, 0)}, None
    if name.startswith("u_res_store."):
        return {"A": (0, CENTERS * (PASSES - 1)), "B": (CENTERS * (PASSES - 1), 0)}, None
    if name.startswith("u_template."):
        return {"A": (PASSES * LANES, 0)}, None
    fail(f"no function needs known for memory {name}")


def main():
    parser = argparse.ArgumentParser(description="Power of one sign-off run by kind of cell and by unit.")
    parser.add_argument("run", help="sign-off output folder of the level, such as build/signoff/trg_part")
    parser.add_argument("--out", help="file for the tables instead of stdout")
    parser.add_argument("--groups", type=int, default=20, help="register groups to list")
    arguments = parser.parse_args()
    run = arguments.run.rstrip("/")

    report = json.loads(read_text(f"{run}/report.json"))
    level = report.get("top")
    if level not in UNITS:
        fail(f"{run}/report.json: unknown top '{level}'")
    figures = report.get("figures", {})
    groups = ["clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"]
    for key in [f"{group}_power_mw" for group in groups] + ["power_mw"]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{run}/report.json: no figure {key}")
    total = figures["power_mw"]

    power = read_instances(f"{run}/power/instances.tsv")
    activity = read_activity(f"{run}/activity/activity.tcl")
    cycles, frames = read_run(f"{run}/activity/run.log")
    macro_paths = sorted(re.findall(r'"([^"]+/macro\d+\.lib)"', read_text(f"{run}/power/power.tcl")))
    if not macro_paths:
        fail(f"{run}/power/power.tcl: names no macro Liberty")
    macro_pins = read_macro_pins([f"{run}/power/{path.rsplit('/', 1)[1]}" for path in macro_paths])
    ports, instances = read_netlist(f"{run}/layout/final.v")
    sinks = connect(ports, instances, macro_pins)
    clock_nets = trace_clock(instances, sinks)
    free_rate = activity["clk"][0]
    cycle_rate = free_rate / 2.0

    # The netlist leaves out fill and tap cells, which the power table lists.
    for name in set(instances) - set(power):
        fail(f"{name} is in the netlist but not in the power table")
    for name in set(power) - set(instances):
        if not re.match(r"sg13g2_(fill|decap|tap)", power[name]["cell"]) or power[name]["mw"] != 0.0:
            fail(f"{name} ({power[name]['cell']}) is in the power table but not in the netlist")

    kinds = {name: kind_of(name, entry["cell"], instances.get(name), clock_nets) for name, entry in power.items()}
    units = {name: unit_of(name, level) for name in power
             if kinds[name] in ("flops and latches", "clock gates", "memories", "partition copies", "other logic")}
    unnamed = [name for name, unit in units.items() if unit is None and kinds[name] == "other logic"]
    shares = assign_logic(unnamed, instances, sinks, units, kinds)
    for name, unit in units.items():
        if unit is None and kinds[name] != "other logic":
            fail(f"{name} ({power[name]['cell']}) keeps no unit name")

    output = []

    # Groups of the command
    rows = [[group, f"{figures[group + '_power_mw']:.3f}", percent(figures[group + "_power_mw"], total)]
            for group in groups]
    rows.append(["total", f"{total:.3f}", "100.0"])
    output.append(table(f"Power groups of {level} (report.json)", ["Group", "mW", "%"], rows))

    # Kinds
    count, mw = collections.Counter(), collections.Counter()
    for name, entry in power.items():
        count[kinds[name]] += 1
        mw[kinds[name]] += entry["mw"]
    copies = total - sum(mw.values())
    if count["partition copies"]:
        mw["partition copies"] = copies
    elif abs(copies) > 1e-6:
        fail(f"instances sum to {sum(mw.values()):.6f} mW, not the level's {total:.6f} mW")
    rows = [[kind, count[kind], f"{mw[kind]:.3f}", percent(mw[kind], total)] for kind in KINDS if count[kind]]
    rows.append(["total", sum(count.values()), f"{sum(mw.values()):.3f}", "100.0"])
    output.append(table(f"Power by kind of cell, {level}", ["Kind", "Cells", "mW", "%"], rows))

    # Clock tree
    tree = collections.defaultdict(lambda: [0, 0.0])
    for name, entry in power.items():
        if kinds[name] == "clock tree buffers":
            stage = "H-tree" if name.startswith("clock_") else "leaf" if "_leaf_" in name else "trunk"
            gate = "gated" if any(clock_nets.get(net) for net in instances[name]["outputs"]) else "free"
            key = (stage, gate, entry["cell"])
            tree[key][0] += 1
            tree[key][1] += entry["mw"]
    rows = [[stage, gate, cell, cells, f"{value:.3f}"] for (stage, gate, cell), (cells, value) in sorted(tree.items())]
    output.append(table(f"Clock tree buffers by stage and size, {level}", ["Stage", "Clock", "Cell", "Cells", "mW"], rows))

    # Units
    lanes = len({name.split(".")[0] for name, unit in units.items() if unit == "lanes" and name.startswith("g_lane[")})
    parts = collections.defaultdict(collections.Counter)
    cells = collections.Counter()
    for name, unit in units.items():
        if unit is not None:
            column = "memory" if kinds[name] == "memories" else "logic" if kinds[name] == "other logic" else "registers"
            parts[unit][column] += power[name]["mw"]
            cells[unit] += 1
    for name, split in shares.items():
        for unit, share in split.items():
            parts[unit]["logic"] += share * power[name]["mw"]
            cells[unit] += share
    rows = []
    for unit in sorted(parts, key=lambda unit: -sum(parts[unit].values())):
        value = sum(parts[unit].values())
        rows.append([f"lanes ({lanes})" if unit == "lanes" else unit, f"{cells[unit]:.0f}",
                     f"{parts[unit]['registers']:.3f}", f"{parts[unit]['logic']:.3f}",
                     f"{parts[unit]['memory']:.3f}", f"{value:.3f}", percent(value, total)])
    for kind in ("clock tree buffers", "hold buffers", "repair buffers", "spares", "fill, tap, diode and tie"):
        rows.append([f"({kind})", count[kind], "", "", "", f"{mw[kind]:.3f}", percent(mw[kind], total)])
    if count["partition copies"]:
        rows.append(["(partition copies, own run)", count["partition copies"], "", "", "", f"{copies:.3f}",
                     percent(copies, total)])
    output.append(table(f"Power by unit, {level}, in mW",
                        ["Unit", "Cells", "Registers", "Logic", "Memory", "Total", "%"], rows))
    tied = sum(1 for share in shares.values() if len(share) > 1)
    fallback = sum(1 for share in shares.values() if set(share) & {"output ports", "no register"})
    output.append(f"{len(shares)} unnamed logic cells went to the unit whose register and memory data pins their "
                  f"outputs reach most, {tied} of them split evenly between units that tie, "
                  f"{fallback} reaching only ports or nothing.\n")

    # Clock pins behind gates
    pins = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, unit in units.items():
        if kinds[name] != "flops and latches":
            continue
        clock_pin = "GATE_N" if "dll" in power[name]["cell"] else "CLK"
        net = instances[name]["pins"].get(clock_pin)
        if net not in clock_nets:
            fail(f"{name}.{clock_pin} is not on the clock tree")
        rate = activity.get(f"{name}.{clock_pin}")
        if rate is None:
            fail(f"no activity for {name}.{clock_pin}")
        entry = pins[unit]
        entry[0] += 1
        entry[3] += rate[0] / free_rate
        if rate[0] > 0.5 * free_rate and activity.get(f"{name}.Q", (0.0, 0.0))[0] < 0.01 * cycle_rate:
            entry[4] += power[name]["mw"]
        if clock_nets[net]:
            entry[1] += 1
            entry[2] += rate[0] / free_rate
    rows = []
    for unit in sorted(pins, key=lambda unit: -pins[unit][0]):
        registers, gated, gated_on, all_on, idle = pins[unit]
        rows.append([f"lanes ({lanes})" if unit == "lanes" else unit, registers, percent(gated, registers),
                     f"{100.0 * gated_on / gated:.1f}" if gated else "-", f"{100.0 * all_on / registers:.1f}",
                     f"{idle:.3f}"])
    output.append(table(f"Register clock pins, {level}; clock on is the pin's toggle rate over {free_rate:.4g}/s, "
                        f"idle mW is of registers clocked in over half the cycles whose Q toggles in under 1%",
                        ["Unit", "Clock pins", "Gated %", "Gate open %", "Clock on %", "Idle mW"], rows))

    # Memories
    rows = []
    for name in sorted(name for name in power if kinds[name] == "memories"):
        needed, used = needs(name)
        for port in sorted(needed):
            enable, write = (activity.get(f"{name}.{port}_{pin}") for pin in ("MEN", "WEN"))
            if enable is None or write is None:
                fail(f"no enable activity on {name} port {port}")

            # Every wrapper raises the write enable only with the memory enable.
            writes = min(write[1], enable[1])
            reads = enable[1] - writes
            per_frame = cycles / frames
            wanted_reads, wanted_writes = needed[port]
            rows.append([name.replace(".u_macro", ""), port, f"{enable[1] * FRAME_CYCLES:.1f}",
                         f"{reads * per_frame:.1f}", wanted_reads if used is None or port == "A" else f"{wanted_reads} ({used})",
                         f"{writes * per_frame:.1f}", wanted_writes, f"{power[name]['mw']:.3f}"])
    output.append(table(f"Memory accesses, {level}; per 1,056 cycles from the enable duty, per frame over the run's "
                        f"{cycles} cycles and {frames} frames; needed per frame, used reads in parentheses",
                        ["Memory", "Port", "Per 1,056", "Reads", "Needed", "Writes", "Needed", "mW"], rows))

    # Register groups
    register_groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, unit in units.items():
        if kinds[name] != "flops and latches" or unit == "scan lockup":
            continue
        group = re.sub(r"\$.*$", "", name)
        group = re.sub(r"(\[\d+\])+$", "", group)
        group = re.sub(r"^g_lane\[\d+\]", "g_lane[*]", group)
        group = re.sub(r"\.g_(\w+)\[\d+\]", r".g_\1[*]", group)
        clock = activity.get(f"{name}.CLK")
        toggles = activity.get(f"{name}.Q", (0.0, 0.0))
        if clock is None:
            fail(f"no activity for {name}.CLK")
        entry = register_groups[group]
        entry[0] += 1
        entry[1] += power[name]["mw"]
        entry[2] += clock[0] / free_rate
        entry[3] += toggles[0] / cycle_rate
    rows = []
    for group in sorted(register_groups, key=lambda group: -register_groups[group][1])[:arguments.groups]:
        registers, value, clock_on, toggles = register_groups[group]
        rows.append([group, registers, f"{value:.3f}", f"{100.0 * clock_on / registers:.1f}",
                     f"{toggles / registers:.3f}"])
    output.append(table(f"Largest register groups, {level}", ["Register", "Bits", "mW", "Clock on %", "Q toggles/cycle"],
                        rows))

    text = "\n".join(output)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
