# Scoring partition, 160 MHz grade: limits from the specification.
# The same partition as at 7.0 ns, closed at 6.25 ns in the same outline.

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
max_delay_ns = 6.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# The outline of the 7.0 ns grade, so that either grade drops into the
# same place in the chip
[[goal]]
figure = "die_area_um2"
max = 777000
