# ============================================================================
# make_cases.py : layouts that the wide-line space check must refuse or pass
# ============================================================================
#
# Writes bad.gds and good.gds, each with a top cell trg_top of TopMetal2
# (134/0) lines, into the folder given. Each bad pair breaks the kit's rule
# of 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um
# once; each good pair keeps it, or stands outside its conditions.
#
#   make_cases.py --out FOLDER

import argparse
import pathlib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# (x0, y0, x1, y1) in um for each line of a pair; every pair stands 100 um
# above the one before.
BAD = [
    # two wide lines 2 um apart over 988 um, as the grid builder draws them on
    # the 4:1 outline before the straps stage moves one
    [(15.18, 0.0, 1002.98, 6.0), (25.18, 8.0, 1012.98, 14.0)],
    # a 2 um line 3 um from a wide line over 60 um
    [(0.0, 0.0, 200.0, 6.0), (20.0, 9.0, 80.0, 11.0)],
    # a wide line just over 5 um, 4.9 um from another wide one over 51 um
    [(0.0, 0.0, 51.0, 5.01), (0.0, 9.91, 51.0, 15.91)],
]
GOOD = [
    # two wide lines 5 um apart
    [(15.18, 0.0, 1002.98, 6.0), (25.18, 11.0, 1012.98, 17.0)],
    # a 2 um line 3 um from a wide line over 40 um
    [(0.0, 0.0, 200.0, 6.0), (20.0, 9.0, 60.0, 11.0)],
    # two lines 5.0 um wide, 2 um apart
    [(0.0, 0.0, 500.0, 5.0), (0.0, 7.0, 500.0, 12.0)],
]


def write(pairs, name):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("trg_top")
    layer = layout.layer(134, 0)
    for index, pair in enumerate(pairs):
        for x0, y0, x1, y1 in pair:
            top.shapes(layer).insert(db.DBox(x0, y0 + 100.0 * index, x1, y1 + 100.0 * index))
    path = out / name
    layout.write(str(path))
    print(f"make_cases: {path}, {len(pairs)} pairs")


write(BAD, "bad.gds")
write(GOOD, "good.gds")
