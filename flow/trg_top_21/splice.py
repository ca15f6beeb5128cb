#!/usr/bin/env python3
# ============================================================================
# splice.py : routed changed nets into the patched DEF
# ============================================================================

"""Usage: splice.py PATCH.def SCRATCH.def CHANGED.txt OUT.def

Copies the NETS entries of the changed nets, with their wires, from the
scratch routing session into the patched DEF. Every other line of the
patched DEF is kept as it is. A changed net that the scratch session did
not route, or routed with other pins, stops the script.
"""

import re
import sys


def read_nets(lines):
    """Start and end line of the NETS section and its entries by name."""
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"splice: unexpected line {index + 1} in NETS: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return start, end, entries


def pins_of(lines):
    """Instance and pin pairs of an entry, before its first property."""
    text = " ".join(line.strip() for line in lines)
    connections = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))


def main():
    patch_path, scratch_path, changed_path, out_path = sys.argv[1:5]
    patch = open(patch_path).readlines()
    scratch = open(scratch_path).readlines()
    changed = [line.split()[0] for line in open(changed_path) if line.strip() and not line.startswith("#")]

    _, _, patch_entries = read_nets(patch)
    _, _, scratch_entries = read_nets(scratch)

    replacements = {}
    for name in changed:
        if name not in patch_entries or name not in scratch_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        old_first, old_end = patch_entries[name]
        new_first, new_end = scratch_entries[name]
        new_lines = scratch[new_first:new_end]
        if pins_of(patch[old_first:old_end]) != pins_of(new_lines):
            sys.exit(f"splice: net {name} has other pins in the scratch DEF")
        if not any("ROUTED" in line for line in new_lines) and len(pins_of(new_lines)) > 1:
            sys.exit(f"splice: net {name} has no wires in the scratch DEF")
        replacements[old_first] = (old_end, new_lines)

    out = []
    index = 0
    while index < len(patch):
        if index in replacements:
            end, new_lines = replacements[index]
            out.extend(new_lines)
            index = end
        else:
            out.append(patch[index])
            index += 1
    open(out_path, "w").writelines(out)
    print(f"splice: {len(replacements)} nets with their wires into {out_path}")


if __name__ == "__main__":
    main()
