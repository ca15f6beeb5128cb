# ============================================================================
# stream_gds.py : GDS of a routed level from its DEF and the kit's layouts
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--map", required=True, help="layer map of the LEF and DEF reader")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with absolute LEF paths
# ----------------------------------------------------------------------------

# The technology file names no LEFs and a DEF reader looks for relative ones
# beside the DEF, where a missing via LEF only warns and drops every via.
# The LEFs and the map are therefore given with their full paths.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.map_file = args.map
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# Cells from the LEFs stand empty until the kit's layouts replace them.
# The DEF's own via cells keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in args.gds:
    layout.read(gds)

# ----------------------------------------------------------------------------
# Top cell alone, with every cell that it uses
# ----------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (args.allow_empty and __import__("re").match(args.allow_empty, cell.name)):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is used by nothing")
        errors += 1

vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
instances = sum(1 for _ in result_top.each_inst())
print(f"stream_gds: {instances} instances, {vias} via cells, {result.cells()} cells")
if vias == 0:
    print("stream_gds: no vias were read")
    errors += 1

if errors:
    sys.exit(f"stream_gds: {errors} errors")
# Without the write time in its header, a GDS from the same DEF is the same
# file, so a level rebuilt from unchanged inputs keeps its sign-off run.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(args.out, options)
print(f"stream_gds: wrote {args.out}")
