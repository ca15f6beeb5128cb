# Block top level, power-recovered derivative with memory built-in self-test:
# limits from the specification. The same block at 7.0 ns in the same outline,
# with the port budgets of its neighbours unchanged; the test pins and the
# test time are new.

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
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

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

# March C- with two backgrounds over a 256-word memory, 5,120 cycles, with
# room for the start of the test and its last compares
[[goal]]
figure = "bench_bist_cycles"
max = 5300

# Outline at RTL freeze: 54% partitions and 52% top regions at about 4:1,
# with half a percent for rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 5050000
