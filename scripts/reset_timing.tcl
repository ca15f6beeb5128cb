# ============================================================================
# reset_timing.tcl : recovery and removal of the internal reset by area
# ============================================================================

source scripts/flat_design.tcl
read_mode func
if {[info exists ::env(RESET_SDC)]} {
  read_sdc $::env(RESET_SDC)
}

set margin [expr {[info exists ::env(RESET_MARGIN)] ? $::env(RESET_MARGIN) : 0.0}]
set output_units {u_res_store u_cand_sort u_out_fmt}
set failures 0

# Area of a register by its instance path
proc area_of {name} {
  global output_units
  set unit [lindex [split $name /.] 0]
  if {[string match u_part* $unit]} {
    return $unit
  }
  if {$unit in $output_units} {
    return "output region"
  }
  if {$unit eq "u_reset_sync"} {
    return synchronizer
  }
  return "input region"
}

# ----------------------------------------------------------------------------
# Reset pins of every register
# ----------------------------------------------------------------------------

set counts     [dict create]
set tied       [dict create]
set recoveries [dict create]
set removals   [dict create]
foreach pin [get_pins -hierarchical */RESET_B] {
  set name [get_full_name $pin]
  set area [area_of $name]
  set recovery [get_property $pin slack_max]
  set removal  [get_property $pin slack_min]
  if {![string is double -strict $recovery] || ![string is double -strict $removal] ||
      abs($recovery) > 1e6 || abs($removal) > 1e6} {
    # Registers without reset have the pin tied high through buffers, so
    # the pin itself is the only start of its fan-in.
    set starts [get_fanin -to $pin -flat -startpoints_only]
    if {[llength $starts] == 1 && [get_full_name [lindex $starts 0]] eq $name} {
      dict incr tied $area
      continue
    }
    puts "FAIL $corner: $name has no recovery or removal check"
    incr failures
    continue
  }
  dict incr counts $area
  if {![dict exists $recoveries $area] || $recovery < [lindex [dict get $recoveries $area] 0]} {
    dict set recoveries $area [list $recovery $name]
  }
  if {![dict exists $removals $area] || $removal < [lindex [dict get $removals $area] 0]} {
    dict set removals $area [list $removal $name]
  }
}

if {![dict size $counts]} {
  error "reset_timing: no reset pins found"
}

# ----------------------------------------------------------------------------
# Worst slack by area
# ----------------------------------------------------------------------------

foreach area [lsort [dict keys $counts]] {
  lassign [dict get $recoveries $area] recovery recovery_pin
  lassign [dict get $removals $area] removal removal_pin
  set ok [expr {$recovery >= $margin && $removal >= $margin}]
  if {!$ok} {
    incr failures
  }
  set untimed [expr {[dict exists $tied $area] ? [dict get $tied $area] : 0}]
  puts [format "%s %s: %-14s %5d pins, recovery %6.3f ns (%s), removal %6.3f ns (%s), %d tied" \
    [expr {$ok ? "PASS" : "FAIL"}] $corner $area [dict get $counts $area] \
    $recovery $recovery_pin $removal $removal_pin $untimed]
}

if {$failures} {
  error "reset_timing: $failures areas below $margin ns"
}
