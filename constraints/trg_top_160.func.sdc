# ============================================================================
# trg_top_160.func.sdc : functional mode of the top level at 6.25 ns
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 6.25 [get_ports clk]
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

# Shift and test are off in functional operation, so the scan muxes take the
# functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and only reaches the first stage of the
# reset synchronizer, so it is bounded to one period and has no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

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

# West: pixel stream, busy and scan inputs
set west_inputs [get_ports {pix_valid pix_first pix_last pix_data[*] scan_in[*]}]
set_input_delay  {*}$outside -max 2.8 $west_inputs
set_input_delay  {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 2.8 [get_ports pix_busy]
set_output_delay {*}$outside -min 0.0 [get_ports pix_busy]

# East: candidate records and scan outputs
set east_outputs [get_ports {cand_valid cand_first cand_last cand_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 3.5 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
