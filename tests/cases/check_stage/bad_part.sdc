# ============================================================================
# bad_part.sdc : partition constraints with a dead pattern and open outputs
# ============================================================================

create_clock -name clk -period 7.0 [get_ports clk]

# The second pattern matches no port, and no output has a delay.
set_input_delay 2.5 -clock clk [get_ports {col_in_* column_in_*}]
