# Scoring partition, power-recovered derivative: limits from the specification.
# The same block at 7.0 ns in the same outline; only its power target is new,
# and the specification states it.

kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: 54% routed utilization, with half a percent for
# rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 777000
