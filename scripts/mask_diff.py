#!/usr/bin/env python3
# ============================================================================
# mask_diff.py : layers that differ between two GDS files of one block
# ============================================================================

"""Usage: mask_diff.py --start START.gds --changed CHANGED.gds --top CELL
                       --held LAYER ... [--out TABLE]

Each drawn layer of the kit is compared by an exclusive OR of its merged
shapes, hierarchically. A layer named under --held that differs fails
the check, as does a layer that neither file holds or a file that cannot
be read.
"""

import argparse
import sys

import klayout.db as db

# Drawn layers of the kit, number and data type of the drawing purpose
LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "nSD": (7, 0), "pSD": (14, 0),
    "NWell": (31, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0),
    "TopVia1": (125, 0), "TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0),
}


def region(layout, top, layer, store):
    index = layout.find_layer(*LAYERS[layer])
    if index is None:
        return None
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    unknown = [name for name in args.held if name not in LAYERS]
    if unknown:
        sys.exit(f"mask_diff: no such layer {unknown}")

    layouts = []
    for path in (args.start, args.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"mask_diff: cannot read {path}: {error}")
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"mask_diff: {path} has no cell {args.top}")
        layouts.append((layout, top))

    store = db.DeepShapeStore()
    lines = [f"{'layer':<10} {'start':>10} {'changed':>10} {'differ um2':>12}  verdict"]
    faults = 0
    for name in LAYERS:
        start = region(*layouts[0], name, store)
        changed = region(*layouts[1], name, store)
        if start is None and changed is None:
            continue
        if start is None or changed is None:
            lines.append(f"{name:<10} {'-':>10} {'-':>10} {'-':>12}  only in one file")
            faults += 1
            continue
        difference = (start ^ changed).merged()
        area = difference.area() * layouts[0][0].dbu ** 2
        held = name in args.held
        verdict = "same" if difference.is_empty() else "changed"
        if held and verdict == "changed":
            verdict = "changed, held"
            faults += 1
        lines.append(f"{name:<10} {start.count():>10} {changed.count():>10} {area:>12.3f}  {verdict}")
    missing = [name for name in args.held if not any(line.startswith(f"{name} ") for line in lines)]
    for name in missing:
        lines.append(f"{name:<10} held, but in neither file")
        faults += 1
    changed_layers = [line.split()[0] for line in lines[1:] if " changed" in line]
    lines.append(f"mask_diff: {len(changed_layers)} layers changed: {' '.join(changed_layers) or 'none'}")
    lines.append(f"{'FAIL' if faults else 'PASS'} mask_diff: {faults} faults")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
