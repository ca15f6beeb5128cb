# ============================================================================
# clock_latency.tcl : clock latency and skew of a level at one corner
# ============================================================================

source flow/common/setup.tcl

set corner       $::env(CHECK_CORNER)
set skew_limit   $::env(CHECK_SKEW_LIMIT)
set latency_limit $::env(CHECK_LATENCY_LIMIT)
set lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
set libs [expr {[info exists ::env(CHECK_LIBS)] ? [dict create $corner $::env(CHECK_LIBS)] : {}}]

# One corner a session, with the level's constraints after its tree and
# the extracted wires where there are some
read_physical_views $::env(CHECK_MACROS) $lefs
read_timing_views [list $corner] $::env(CHECK_MACROS) $libs
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# The tree's own delays, without the derates of the timing checks
unset_timing_derate

# ----------------------------------------------------------------------------
# Arrival at every register and memory clock pin
# ----------------------------------------------------------------------------

set sinks {}
set unclocked {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend sinks [list [get_full_name $pin] $arrival]
}
if {[llength $sinks] == 0} {
  error "clock_latency: no clocked register"
}

set sorted [lsort -real -index 1 $sinks]
lassign [lindex $sorted 0] first_pin earliest
lassign [lindex $sorted end] last_pin latest
set total 0.0
foreach sink $sinks {
  set total [expr {$total + [lindex $sink 1]}]
}
set mean [expr {$total / [llength $sinks]}]
set skew [expr {$latest - $earliest}]

puts [format "clock %s: %d sinks, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
  $corner [llength $sinks] $earliest $latest $mean $skew]
puts "clock $corner: earliest $first_pin, latest $last_pin"
foreach macro $::env(CHECK_MACROS) {
  foreach cell [get_cells -quiet -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      puts [format "clock %s: memory %s at %.3f ns" $corner [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}
if {[info exists ::env(CHECK_OUT)]} {
  set out [open $::env(CHECK_OUT) w]
  puts $out "corner\tsinks\tmin_ns\tmean_ns\tmax_ns\tskew_ns"
  puts $out [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $corner [llength $sinks] $earliest $mean $latest $skew]
  close $out
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set failures 0
if {[llength $unclocked]} {
  puts "FAIL clock $corner: [llength $unclocked] register clock pins get no clock, [lrange $unclocked 0 4]"
  incr failures
}
if {$skew > $skew_limit} {
  puts [format "FAIL clock %s: skew %.3f ns, at most %.3f ns" $corner $skew $skew_limit]
  incr failures
}
if {$latest > $latency_limit} {
  puts [format "FAIL clock %s: latency %.3f ns, at most %.3f ns" $corner $latest $latency_limit]
  incr failures
}
if {$failures} {
  error "clock_latency: $failures limits missed at $corner"
}
puts "PASS clock $corner: skew and latency within their limits"
