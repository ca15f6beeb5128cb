# ============================================================================
# trg_top_bist.shift.sdc : self-test ports in scan shift mode
# ============================================================================

# Read after trg_top.shift.sdc by the self-test's top only.

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_load 0.010 [get_ports {bist_done bist_fail}]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Test pins, driven and strobed by the tester like the functional ports
set bist_outputs [get_ports {bist_done bist_fail}]
set_input_delay  {*}$outside -max 10.0 [get_ports bist_start]
set_input_delay  {*}$outside -min 0.0  [get_ports bist_start]
set_output_delay {*}$outside -max 10.0 $bist_outputs
set_output_delay {*}$outside -min 0.0  $bist_outputs
