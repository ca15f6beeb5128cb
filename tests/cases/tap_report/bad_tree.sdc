# ============================================================================
# bad_tree.sdc : clock of the unbalanced test tree
# ============================================================================

create_clock -name clk -period 7.0 [get_ports clk]
