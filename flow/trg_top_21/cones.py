#!/usr/bin/env python3
# ============================================================================
# cones.py : changed registers and their fan-in cones
# ============================================================================

"""Usage: cones.py OLD.v NEW.v OUT.tcl LIBERTY LEF...

Writes the registers that the patched netlist adds, drives from other
inputs or drives with another function of the same inputs, and the gates
of their fan-in cones, as Tcl lists for the layout change script.
"""

import random
import re
import sys

# Random vectors for the comparison of register functions, 64 at a time
ROUNDS = 256
MASK = (1 << 64) - 1

# Cells whose pins bound a cone: registers, latches, clock gates, memories
# and the partition
BOUNDARY = re.compile(r"^(sg13g2_(s?df|dl|s?lgcp)|RM_|trg_part$)")
REGISTER = re.compile(r"^sg13g2_s?df")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_functions(liberty_path):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    cell = pin = None
    for line in open(liberty_path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            if re.search(r"IQ|int_|CLK", text):
                continue
            expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions[cell][pin] = expression
    return functions


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Netlist:
    def __init__(self, path, directions, functions=None):
        self.functions = functions or {}
        text = re.sub(r"//[^\n]*", "", open(path).read())
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        for statement in text.split(";"):
            statement = statement.strip()
            match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if match:
                names = self.inputs if match.group(1) == "input" else self.outputs
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        names.add(f"{match.group(5)}[{bit}]")
                else:
                    names.add(match.group(5))
                continue
            match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match or match.group(1) in ("module", "wire", "assign"):
                continue
            master, name, body = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                expression = expression.strip()
                if expression.startswith("{"):
                    bits = [net.strip().lstrip("\\").strip() for net in expression.strip("{}").split(",")]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                elif expression:
                    pins[pin] = expression.lstrip("\\").strip()
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin) or directions.get(master, {}).get(bus_base(pin))
                if direction is None:
                    sys.exit(f"cones: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name][0]))

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if (name, pin) not in [self.driver.get(net)]}

    def support(self, net, seen=None):
        """Boundary pins, ports and constants that a net depends on."""
        if seen is None:
            seen = {}
        if net in seen:
            return seen[net]
        seen[net] = frozenset()
        if net in self.inputs:
            result = frozenset([("port", net)])
        elif re.match(r"^\d+'[bh]", net):
            result = frozenset([("const", net)])
        elif net not in self.driver:
            result = frozenset([("undriven", net)])
        else:
            cell, pin = self.driver[net]
            if self.is_boundary(cell):
                result = frozenset([("pin", cell, pin)])
            else:
                result = frozenset()
                for input_net in self.inputs_of(cell).values():
                    result |= self.support(input_net, seen)
                if not self.inputs_of(cell):
                    result = frozenset([("const", self.cells[cell][0])])
        seen[net] = result
        return result

    def value(self, net, leaves, values):
        """Value of a net under one set of 64 vectors of its leaves."""
        if net in values:
            return values[net]
        if net in self.inputs:
            result = leaves(("port", net))
        elif re.match(r"^\d+'[bh]", net):
            result = MASK if int(net.split("'")[1][1:] or "0", 16 if "'h" in net else 2) else 0
        elif net not in self.driver:
            result = leaves(("undriven", net))
        else:
            cell, pin = self.driver[net]
            master = self.cells[cell][0]
            expression = self.functions.get(master, {}).get(pin)
            if self.is_boundary(cell) or expression is None:
                result = leaves(("pin", cell, pin))
            else:
                names = {input_pin: self.value(input_net, leaves, values)
                         for input_pin, input_net in self.inputs_of(cell).items()}
                result = eval(expression, {}, names) & MASK
        values[net] = result
        return result


# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    old_path, new_path, out_path, liberty_path = sys.argv[1:5]
    directions = read_directions(sys.argv[5:])
    functions = read_functions(liberty_path)
    old = Netlist(old_path, directions, functions)
    new = Netlist(new_path, directions, functions)

    old_registers = {name for name in old.cells if REGISTER.match(old.cells[name][0])}
    new_registers = {name for name in new.cells if REGISTER.match(new.cells[name][0])}
    removed = sorted(old_registers - new_registers)
    if removed:
        sys.exit(f"cones: the patch removes registers, which this script does not handle: {removed[:5]}")

    # A register is changed when it is new, or when an input pin reads a
    # register, port or constant that it did not read before. Synthesis may
    # drop inputs that a function never needed, so fewer inputs alone are
    # no change. A patch that only drops inputs is left to the equivalence
    # proof of the changed layout, which then fails.
    old_seen, new_seen = {}, {}
    changed = {}
    for name in sorted(new_registers):
        master, pins = new.cells[name]
        if name not in old_registers:
            changed[name] = ("new", sorted(new.inputs_of(name)))
            continue
        old_pins = old.cells[name][1]
        moved = []
        for pin, net in new.inputs_of(name).items():
            old_net = old_pins.get(pin)
            if old_net is None or not new.support(net, new_seen) <= old.support(old_net, old_seen):
                moved.append(pin)
        if moved:
            changed[name] = ("changed", sorted(moved))

    # A register whose inputs read the same leaves can still compute
    # another function of them, as a new constant in a read multiplexer
    # does. Both netlists are simulated with the same random leaf values.
    generator = random.Random(1)
    for _ in range(ROUNDS):
        leaf_values = {}

        def leaves(key):
            if key not in leaf_values:
                leaf_values[key] = generator.getrandbits(64)
            return leaf_values[key]

        old_values, new_values = {}, {}
        for name in sorted(old_registers & new_registers):
            if name in changed:
                continue
            old_pins = old.cells[name][1]
            for pin, net in sorted(new.inputs_of(name).items()):
                if pin not in old_pins:
                    continue
                if new.value(net, leaves, new_values) != old.value(old_pins[pin], leaves, old_values):
                    changed[name] = ("function", [pin])
                    break

    # Gates of the cones, from each changed pin back to boundary pins, ports
    # and constants
    gates = []
    leaves = {}
    visited = set()

    # A net that also drives a pin of an unchanged register, memory, clock
    # gate or partition has its function in the layout already. The change
    # script takes it there, at the nearest such pin, so that the clock, the
    # reset and shared decodes keep their trees.
    def unchanged_pins(net):
        pins = []
        for cell, pin in new.loads.get(net, []):
            if new.is_boundary(cell) and cell not in changed and cell in old.cells:
                pins.append((cell, pin))
        return pins

    def walk(net):
        if net in visited:
            return
        visited.add(net)
        shared = unchanged_pins(net)
        if shared:
            leaves[net] = ("alias", " ".join(f"{{{cell}}} {pin}" for cell, pin in shared))
            return
        if net in new.inputs:
            leaves[net] = ("port", net)
            return
        if re.match(r"^\d+'[bh]", net):
            leaves[net] = ("const", net)
            return
        if net not in new.driver:
            sys.exit(f"cones: net {net} has no driver")
        cell, pin = new.driver[net]
        if new.is_boundary(cell):
            if cell in changed and changed[cell][0] == "new":
                leaves[net] = ("new", cell, pin)
            else:
                leaves[net] = ("pin", cell, pin)
            return
        if cell not in [gate for gate in gates]:
            gates.append(cell)
        for input_net in new.inputs_of(cell).values():
            walk(input_net)

    for name, (kind, pins) in changed.items():
        for pin in pins:
            net = new.cells[name][1][pin]
            walk(net)

    with open(out_path, "w") as out:
        out.write("# Generated by flow/trg_top_21/cones.py from the 2.0 and the patched synthesis\n")
        out.write("set eco_registers {\n")
        for name, (kind, pins) in changed.items():
            master, all_pins = new.cells[name]
            connections = " ".join(f"{pin} {tcl_word(all_pins[pin])}" for pin in sorted(all_pins))
            out.write(f"  {{{tcl_word(name)} {kind} {master} {{{' '.join(pins)}}} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in gates:
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            out.write(f"  {{{tcl_word(net)} {' '.join(tcl_word(part) for part in leaf)}}}\n")
        out.write("}\n")

    new_count = sum(1 for kind, _ in changed.values() if kind == "new")
    print(f"cones: {new_count} new and {len(changed) - new_count} changed registers, "
          f"{len(gates)} gates, {len(leaves)} leaves")
    for name, (kind, pins) in changed.items():
        print(f"cones: {kind} {name} {' '.join(pins)}")


if __name__ == "__main__":
    main()
