include = "signoff/trg_top.limits.toml"
design = "designs/trg_top_21.json"

# The stage whose layout is read
[vars]
stage = "7_final"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Layout flow
[files]
synth = "build/trg_top_21/synth/trg_top.v"
def = "build/trg_top_21/$stage.def"
gds = "build/trg_top_21/trg_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top.shift.sdc"]

[[macro]]
name = "trg_part"
lef = "build/trg_part/views/trg_part.lef"
gds = "build/trg_part/trg_part.gds"
lib = { slow = "build/trg_part/views/signoff/trg_part_slow.lib", typical = "build/trg_part/views/signoff/trg_part_typ.lib", fast = "build/trg_part/views/signoff/trg_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_part0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the top's chain segments and their lockup latches are put in by the layout flow after synthesis; the first partition's scan inputs then come from the input region's lockup latches, and the partition's own run shows that its scan inputs reach nothing while scan_en is low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the input region's segment of each chain ends in a lockup latch that passes its last bit at the falling edge, so the first partition on another branch of the tree keeps hold"

# Port budgets of the ports and modes that the locked limits leave open: the
# scan ports in functional mode carry their edge's budget, the functional
# ports in shift mode the tester's, and the clock and reset the port driver.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cand_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 50

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and enters a two-stage synchronizer that asserts and releases the internal reset on clock edges"

# Layout decks
[decks]
extra_rules = false

# Release 2.1 change in metal on the routed 2.0 top. The change may alter
# Metal1 to Metal3 and the vias between them; every layer above is held.
[frozen]
start = "build/trg_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the 2.0 spare cells, whose flops already hang on the clock tree's leaves"

# Bounds of the change, derived in its run record: no cell added, removed,
# moved or resized, and no net rerouted but those whose connections change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch stage lists 54 nets whose connections change: 25 new nets and
# 29 of the 2.0 layout
[[goal]]
figure = "nets_rerouted"
max = 54
