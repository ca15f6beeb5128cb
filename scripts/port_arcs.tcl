# ============================================================================
# port_arcs.tcl : flat timing of the block's ports as Liberty arcs
# ============================================================================

source scripts/flat_design.tcl

# The constraints that the block's Liberty is written from, with every port
# timed from the edge at the clk pin and no uncertainty. What is left is the
# block's own share of each port path, which its Liberty gives as arcs.
read_sdc $::env(CHECK_SDC)
if {!$clock_trees} {
  error "port_arcs: both levels need their clock trees"
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set clock  [lindex [all_clocks] 0]
set period [get_property $clock period]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay  0.0 -clock $clock $inputs
set_output_delay 0.0 -clock $clock [all_outputs]

set channel [open $::env(CHECK_OUT) w]
puts $channel [join [list clock [get_property [get_ports clk] slew_max] $period] \t]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Setup and hold values keep the 5% derate, as the Liberty's checks do. An
# untimed side, such as the reset's hold, is written as a dash.
proc timed {time} {
  expr {[string is double -strict $time] && abs($time) < 1e6}
}

foreach port $inputs {
  set setup [get_property $port slack_max]
  set setup [expr {[timed $setup] ? $period - $setup : "-"}]
  set hold  [get_property $port slack_min]
  set hold  [expr {[timed $hold] ? -$hold : "-"}]
  puts $channel [join [list input [get_name $port] [get_property $port slew_max] $setup $hold] \t]
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Clock-to-output delays are nominal, as in the Liberty, since the parent
# derates them as it does any cell. The load is the constraints' own.
unset_timing_derate

foreach port [all_outputs] {
  set name [get_name $port]
  with_output_to_variable text [list report_net $name]
  if {![regexp -line "^\\s*[regsub -all {[][]} $name {\\\0}] output port pin (\\S+)" $text -> load]} {
    error "port_arcs: no load found at $name"
  }
  set early -
  set late  -
  foreach edge {rise fall} {
    set arrival [get_property $port arrival_min_$edge]
    if {[timed $arrival] && ($early eq "-" || $arrival < $early)} { set early $arrival }
    set arrival [get_property $port arrival_max_$edge]
    if {[timed $arrival] && ($late eq "-" || $arrival > $late)} { set late $arrival }
  }
  puts $channel [join [list output $name $load $early $late] \t]
}
close $channel
puts "port_arcs: [llength $inputs] inputs and [llength [all_outputs]] outputs at $corner"
