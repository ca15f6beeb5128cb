# ============================================================================
# trg_top_bist.func.sdc : self-test ports in functional mode
# ============================================================================

# Read after trg_top.func.sdc by the self-test's top only. The clock, the
# derates, the test controls and every other port stay as they are there.

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_load 0.010 [get_ports {bist_done bist_fail}]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# South: the chip's test controller, which sits away from the block
set bist_outputs [get_ports {bist_done bist_fail}]
set_input_delay  {*}$outside -max 3.5 [get_ports bist_start]
set_input_delay  {*}$outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$outside -max 3.5 $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs
