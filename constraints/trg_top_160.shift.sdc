# ============================================================================
# trg_top_160.shift.sdc : scan shift mode of the top level, 6.25 ns grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# The tester holds scan_en and test_mode high for the whole shift, so every
# flop takes its scan input and every clock gate is forced on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high while shifting, because with test_mode high it
# drives the reset tree directly and would clear the chains.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {pix_busy scan_out[*]}]
set_load 0.050 [get_ports {cand_valid cand_first cand_last cand_data[*]}]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# Functional ports, driven and strobed by the tester
set tester_inputs  [get_ports {pix_valid pix_first pix_last pix_data[*]}]
set tester_outputs [get_ports {pix_busy cand_valid cand_first cand_last cand_data[*]}]
set_input_delay  {*}$outside -max 10.0 $tester_inputs
set_input_delay  {*}$outside -min 0.0  $tester_inputs
set_output_delay {*}$outside -max 10.0 $tester_outputs
set_output_delay {*}$outside -min 0.0  $tester_outputs
