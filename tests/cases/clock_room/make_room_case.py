# Generates full.def, spare.def and room.sdc, clock leaf cases of the clock room report
# ============================================================================
# make_room_case.py : a full clock leaf and one with room
# ============================================================================

import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the cases")
args = parser.parse_args()

# Cell grid of the kit, in DEF units of 1 nm
SITE = 480
ROW = 3780
ORIGIN_X = 4800
FLOP = "sg13g2_sdfrbpq_1"
FLOP_WIDTH = 16800
BUFFER = "sg13g2_buf_4"
SITES = 160

# A leaf of eight flops leaves no room under the fan-out limit of 8, one of
# three leaves five. Each leaf's flops stand in rows of four beside its
# buffer.
LEAVES = {"full": 8, "spare": 3}


def layout(names):
    rows = []
    components = []
    nets = []
    row = 0
    for name in names:
        buffer = f"clock_buffer_{name}"
        pins = [f"( {buffer} X )"]
        for index in range(LEAVES[name]):
            if index % 4 == 0:
                y = ROW * (row + 1)
                orient = "N" if row % 2 == 0 else "FS"
                rows.append(f"ROW ROW_{row} CoreSite {ORIGIN_X} {y} {orient} DO {SITES} BY 1 STEP {SITE} 0 ;")
                if index == 0:
                    components.append(f"- {buffer} {BUFFER} + PLACED ( {ORIGIN_X + 140 * SITE} {y} ) {orient} ;")
                row += 1
            flop = f"{name}_flop_{index}"
            components.append(f"- {flop} {FLOP} + PLACED ( {ORIGIN_X + (index % 4) * FLOP_WIDTH} {y} ) {orient} ;")
            pins.append(f"( {flop} CLK )")
        nets.append(f"- clk_{name} {' '.join(pins)} ;")
    clock = "- clk ( PIN clk ) " + " ".join(f"( clock_buffer_{name} A )" for name in names) + " ;"
    width = 2 * ORIGIN_X + SITES * SITE
    height = ROW * (row + 2)
    return "\n".join([
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN room_case ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
        "",
        *rows,
        "",
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        "",
        "PINS 1 ;",
        "- clk + NET clk + DIRECTION INPUT + USE CLOCK",
        f"  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( {width // 2} 500 ) N ;",
        "END PINS",
        "",
        f"NETS {len(nets) + 1} ;",
        clock,
        *nets,
        "END NETS",
        "",
        "END DESIGN",
        "",
    ])


os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "full.def"), "w") as out:
    out.write(layout(["full", "spare"]))
with open(os.path.join(args.out, "spare.def"), "w") as out:
    out.write(layout(["spare"]))
with open(os.path.join(args.out, "room.sdc"), "w") as out:
    out.write("create_clock -name clk -period 7.0 [get_ports clk]\n"
              "set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]\n")
