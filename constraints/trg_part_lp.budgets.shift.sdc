# ============================================================================
# trg_part_lp.budgets.shift.sdc : release 3.0 port budgets, shift mode
# ============================================================================

# Read after trg_part.shift.sdc by the sign-off of trg_part_lp only, as
# the functional file is.
set outside [at_mean_arrival clk]

# West and east: scan segment
set_input_delay  {*}$outside -max 30.95 [get_ports scan_in[*]]

# Functional ports keep the functional budgets
set_input_delay  {*}$outside -max  2.85 [get_ports {col_in_* chain_in_*}]
set_output_delay {*}$outside -max  5.10 [get_ports {col_out_* chain_out_*}]
