# ============================================================================
# hop_estimate.tcl : partition hops from floorplan wire estimates
# ============================================================================

source $::env(LEVEL_SETUP)
source flow/common/port_budgets.tcl

read_physical_views $srams [list $part_lef]
read_timing_views {slow} $srams $part_libs
read_def $::env(CHECK_DEF)
read_sdc $sdc
set_kit_parasitics
estimate_parasitics -placement

set failures 0
proc result {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] hops: $text"
  if {!$ok} { incr failures }
}

# ----------------------------------------------------------------------------
# Wire allowance of the budget set
# ----------------------------------------------------------------------------

# An output's and the next input's latest delays, less the period, the tap
# spread and the derate on the unshared tree, leave the hop's wire.
set budgets [read_port_budgets $::env(CHECK_BUDGETS) func]
proc budget_of {budgets port direction} {
  foreach budget $budgets {
    lassign $budget name side most
    if {$side eq $direction && [string match $name $port]} { return $most }
  }
  error "hops: no $direction budget matches $port"
}

set period [get_property [get_clocks clk] period]
set spread 0.10
set derate 0.20

# Latest rising arrival at a pin, from the driving partition's clock pin
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 5 $pin }
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "hops: no arrival at [get_full_name $pin]"
  }
  return $late
}

# ----------------------------------------------------------------------------
# Hops
# ----------------------------------------------------------------------------

# Each column and chain input driven straight by another partition's
# output, as every hop is before placement. A hop's wire is its input's
# arrival less the least arrival of the same output over all copies, which
# the shortest hop gives at about the budget's load, so the extra delay of
# a driver on a long wire counts with the wire.
set links {}
foreach cell [get_cells -filter "ref_name == trg_part"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {![regexp {^(col_in|chain_in)} $port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set source [get_property $driver instance]
    if {[get_property $source ref_name] ne "trg_part"} continue
    set output [get_property $driver lib_pin_name]
    set launch [arrival $driver]
    if {![info exists least($output)] || $launch < $least($output)} { set least($output) $launch }
    lappend links [list [get_full_name $source] [get_full_name $cell] $output $port [get_full_name $pin] [arrival $pin]]
  }
}

set hops [dict create]
foreach link $links {
  lassign $link source sink output port pin arrival
  set wire [expr {$arrival - $least($output)}]
  set allowance [expr {[budget_of $budgets $output output] + [budget_of $budgets $port input] - $period - $spread - $derate}]
  set key "$source to $sink"
  if {![dict exists $hops $key] || $wire - $allowance > [lindex [dict get $hops $key] 0] - [lindex [dict get $hops $key] 1]} {
    dict set hops $key [list $wire $allowance $pin]
  }
}

if {[dict size $hops] == 0} {
  result 0 "no partition hop found in $::env(CHECK_DEF)"
}
dict for {key hop} $hops {
  lassign $hop wire allowance pin
  result [expr {$wire <= $allowance}] [format "%s worst %.3f ns at %s, allowance %.3f ns" $key $wire $pin $allowance]
}

puts "hop_estimate: [expr {$failures ? "FAIL" : "PASS"}], [dict size $hops] hops, $failures over their allowance"
if {$failures} { exit 1 }
