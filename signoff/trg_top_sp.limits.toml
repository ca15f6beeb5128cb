# Block top level, smaller derivative: limits from the specification.
# The power-recovered block at 7.0 ns with single-port frame store banks,
# in an outline sized from its needs; the port budgets of its neighbours
# are unchanged, and only the outline and the memories are new.

kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# The reset's bound across its synchronizer is one period
[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 1450

[[goal]]
figure = "bench_latency_cycles"
max = 1470

# Outline from the needs: released partitions at 54%, the top's fences at
# 52%, single-port banks on end in the input region
[[goal]]
figure = "die_area_um2"
max = 4600000
