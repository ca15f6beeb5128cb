# ============================================================================
# trg_part_lp.budgets.func.sdc : release 3.0 port budgets, functional mode
# ============================================================================

# Read after trg_part.func.sdc by the sign-off of trg_part_lp only. The
# layout of trg_part_lp was built with that file's budgets and stays as
# released, and only the latest delays change here, so hold is as there.
set outside [at_mean_arrival clk]

# West and east: column and chain hop
set_input_delay  {*}$outside -max  2.85 [get_ports {col_in_* chain_in_*}]
set_output_delay {*}$outside -max  5.10 [get_ports {col_out_* chain_out_*}]

# West and east: scan segment
set_input_delay  {*}$outside -max  5.65 [get_ports scan_in[*]]
set_output_delay {*}$outside -max  2.30 [get_ports scan_out[*]]
