# ============================================================================
# short_period.sdc : clock too fast for the reset net to settle
# ============================================================================

create_clock -name clk -period 1.0 [get_ports clk]
set_propagated_clock [all_clocks]
