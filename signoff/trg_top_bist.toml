include = "signoff/trg_top_bist.limits.toml"
design = "designs/trg_top_bist.json"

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
synth = "build/trg_top_bist/synth/trg_top.v"
def = "build/trg_top_bist/6_final.def"
gds = "build/trg_top_bist/trg_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_top.func.sdc", "constraints/trg_top_bist.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top.shift.sdc", "constraints/trg_top_bist.shift.sdc"]

[[macro]]
name = "trg_part"
lef = "build/trg_part_lp/views/trg_part.lef"
gds = "build/trg_part_lp/trg_part.gds"
lib = { slow = "build/trg_part_lp/views/signoff/trg_part_slow.lib", typical = "build/trg_part_lp/views/signoff/trg_part_typ.lib", fast = "build/trg_part_lp/views/signoff/trg_part_fast.lib" }
report = "build/signoff/trg_part_lp/report.json"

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
# and test ports in shift mode the tester's, and the clock and reset the
# port driver.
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
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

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

# Power of the block on the workload at the typical corner, the goal of
# release 2.3: the self-test's controllers stand behind clock gates that
# open only in self-test and test mode, so the workload's power moves by
# their gates' clock pins alone
[[goal]]
figure = "power_mw"
max = 116

# With bist_start low the frame interval and latency of release 2.3,
# exactly
[[goal]]
figure = "bench_frame_cycles"
min = 1056
max = 1056

[[goal]]
figure = "bench_latency_cycles"
min = 1085
max = 1085
