# ============================================================================
# trg_part_160.func.sdc : functional mode of the partition at 6.25 ns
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

# Shift and test are off in functional operation, so the scan flops take
# their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West: column and chain from the western neighbour
set west_inputs [get_ports {col_in_* chain_in_*}]
set_input_delay  {*}$outside -max  2.30 $west_inputs
set_input_delay  {*}$outside -min -0.25 $west_inputs

# East: column and chain to the eastern neighbour
set east_outputs [get_ports {col_out_* chain_out_*}]
set_output_delay {*}$outside -max  4.35 $east_outputs
set_output_delay {*}$outside -min  0.00 $east_outputs

# South: configuration spine
set spine_inputs [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -max  2.00 $spine_inputs
set_input_delay  {*}$outside -min -0.25 $spine_inputs
set spine_outputs [get_ports {cfg_rdata[*] cfg_rvalid}]
set_output_delay {*}$outside -max  2.00 [get_ports cfg_rdata[*]]
set_output_delay {*}$outside -max  2.50 [get_ports cfg_rvalid]
set_output_delay {*}$outside -min  0.00 $spine_outputs

# South: reset from the top's synchronizer through its buffer tree
set_input_delay  {*}$outside -max  3.30 [get_ports rst_n]
set_input_delay  {*}$outside -min -0.25 [get_ports rst_n]

# West and east: scan segment, whose last stage is a lockup latch. The
# latch opens at the falling edge, 3.125 ns, so scan_out holds until then
# and scan_in needs no hold delay.
set_input_delay  {*}$outside -max  4.60 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min  2.625 [get_ports scan_in[*]]
set_output_delay {*}$outside -max  2.00 [get_ports scan_out[*]]
set_output_delay {*}$outside -min -2.875 [get_ports scan_out[*]]
