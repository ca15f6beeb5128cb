include = "signoff/trg_top.limits.toml"
design = "designs/trg_top_eco.json"

# The stage whose layout is read. The change's repair stage reads the
# extraction of its routed stage, with -D stage=7_2_route and --only
# parasitics; every other run reads the final stage.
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
synth = "build/trg_top_eco/synth/trg_top.v"
def = "build/trg_top_eco/$stage.def"
gds = "build/trg_top_eco/trg_top.gds"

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

# Release 1.1 change on the routed 1.0 top level
[frozen]
start = "build/trg_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Copied from build/trg_top_eco/frozen.toml, which make writes from the
# patch stage's report and holds to this line
except = ["u_cand_sort.record_above*", "u_cand_sort.pending_above*", "hold13270", "load_slew8014", "_07354_", "_07353_", "load_slew6898", "_07350_", "hold13265", "load_slew8015", "_07358_", "load_slew7964", "_07357_", "load_slew6899", "_07355_", "hold13229", "_07362_", "load_slew7965", "_07361_", "rebuffer10359", "rebuffer10358", "_07359_", "rebuffer3897", "load_slew7966", "_07366_", "load_slew7918", "_07365_", "rebuffer11933", "rebuffer11932", "_07363_", "hold13256", "load_slew8016", "_07369_", "load_slew7967", "remap11446", "_07367_", "hold13271", "load_slew8017", "_07372_", "load_slew7968", "_07371_", "rebuffer10361", "rebuffer10360", "_07370_", "load_slew7792", "rebuffer3900", "load_slew8018", "_07375_", "load_slew7969", "_07374_", "rebuffer11784", "rebuffer11783", "_07373_", "rebuffer3901", "load_slew8019", "_07378_", "load_slew7970", "_07377_", "rebuffer10363", "rebuffer10362", "_07376_", "rebuffer3902", "_07381_", "load_slew7881", "_07380_", "_07379_"]
reason = "the change adds ten flops (the count and its compare stage) to the clock tree's existing leaves, and removes the gates that fed only the old inputs of frame-record bits 24-16"

# Bounds of the change, derived in its run record from the patch's cone
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 213

[[goal]]
figure = "cells_removed"
max = 64

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 710
