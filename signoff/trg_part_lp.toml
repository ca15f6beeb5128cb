include = "signoff/trg_part_lp.limits.toml"
design = "designs/trg_part_lp.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Layout flow
[files]
synth = "build/trg_part_lp/synth/trg_part.v"
def = "build/trg_part_lp/6_final.def"
gds = "build/trg_part_lp/trg_part.gds"

# The released layout is judged with the budget set of release 3.0, which
# the second file of each mode states over the level's own constraints.
[[mode]]
name = "func"
sdc = ["constraints/trg_part.func.sdc", "constraints/trg_part_lp.budgets.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_part.shift.sdc", "constraints/trg_part_lp.budgets.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the eight chains and their lockup latches are put in by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain segment ends in a lockup latch that passes its last bit at the falling edge, so the next segment on another tap keeps hold"

# Port budgets of the partition, one set for the four placements of
# trg_top_lp and the four of trg_top_folded. Column, chain and scan hops
# add up to 7.95 ns (40.95 ns in shift), which leaves 0.65 ns for the wire
# and repeater of the turn.

[[timing.port]]
name = "col_in_*"
modes = ["func", "shift"]
input_ns = [-0.25, 2.85]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "chain_in_*"
modes = ["func", "shift"]
input_ns = [-0.25, 2.85]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "col_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.1]
load_ff = 10

[[timing.port]]
name = "chain_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.1]
load_ff = 10

[[timing.port]]
name = "cfg_sel"
modes = ["func", "shift"]
input_ns = [-0.25, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_write"
modes = ["func", "shift"]
input_ns = [-0.25, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_addr*"
modes = ["func", "shift"]
input_ns = [-0.25, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_wdata*"
modes = ["func", "shift"]
input_ns = [-0.25, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_rdata*"
modes = ["func", "shift"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "cfg_rvalid"
modes = ["func", "shift"]
output_ns = [0.0, 2.5]
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [-0.25, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [3.0, 5.65]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-3.25, 2.3]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [19.25, 30.95]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-19.5, 10.0]
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# Power of one copy on the workload at the typical corner, with the power
# settings of release 2.1: the partition's share of the block's 116 mW
[[goal]]
figure = "power_mw"
max = 21.5

# The frame interval and latency of release 2.1 stay exact goals at
# trg_top_lp, where the block's bench measures them. The partition's own
# bench cannot measure them: its chain marks and frame spacing follow the
# inputs that it replays, so a lane stage a cycle late would not move them.
# The partition's equality with release 2.1 rests on the bench's per-cycle
# comparison with the reference model at every port.
