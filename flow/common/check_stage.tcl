# ============================================================================
# check_stage.tcl : constraints, macros and supply of a saved stage
# ============================================================================

source $::env(LEVEL_SETUP)
set stage $::env(CHECK_STAGE)

# Constraints that match nothing are warned of while the SDC is read, and
# the make step looks for those warnings in this log.
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}

# A level with hardened blocks reads their timing views too, or the paths
# into and out of them end unconstrained.
set block_libs [expr {[info exists part_libs] ? $part_libs : {}}]
load_stage $build_dir $stage $place_corners $srams $sdc $block_libs

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Unconstrained ends
# ----------------------------------------------------------------------------

set report $build_dir/logs/$stage.[file rootname [file tail $sdc]].unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report

# An end that only a set_max_delay times, as the reset synchronizer's first
# stage is, is still listed, but it has a setup slack.
set untimed 0
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pattern [string map {[ \\[ ] \\]} $name]
  set end [get_pins -quiet $pattern]
  if {$end eq ""} {
    set end [get_ports -quiet $pattern]
  }
  set slack [expr {$end eq "" ? "" : [get_property $end slack_max]}]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    incr untimed
  }
}
close $channel
if {$untimed} {
  lappend faults "$untimed unconstrained ends, listed in $report"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend faults "$open_pins supply pins on no net"
}
# Before detailed placement the cells stand off their rails, so only the
# grid and the macros' pins are traced then.
set legal $::env(CHECK_LEGAL)
if {$legal && [catch {check_placement -verbose} message]} {
  lappend faults "illegal placement: $message"
}
foreach net {VDD VSS} {
  set options [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} connected] || !$connected} {
    lappend faults "$net has shapes or pins that do not reach its grid"
  }
}

foreach fault $faults {
  puts "FAIL $stage: $fault"
}
if {[llength $faults]} {
  error "check_stage: [llength $faults] faults in $stage"
}
puts "PASS $stage: constraints, macros and supply"
