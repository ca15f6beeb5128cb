# ============================================================================
# utilization.tcl : routed utilization of a level or its regions
# ============================================================================

source flow/common/setup.tcl

set target    $::env(CHECK_TARGET)
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 0.01}]
set lefs      [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
read_physical_views $::env(CHECK_MACROS) $lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Regions as name and corners in microns; the core alone by default. A cell
# counts in the region that holds its centre.
set core [$block getCoreArea]
set regions [list core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
if {[info exists ::env(CHECK_REGIONS)]} {
  set regions $::env(CHECK_REGIONS)
}

# Standard cells without fill and decap, and macros
proc used_area {x1 y1 x2 y2} {
  global block dbu
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp -nocase {fill|decap} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $used
}

set failures 0
foreach {name x1 y1 x2 y2} $regions {
  set area  [expr {($x2 - $x1) * ($y2 - $y1)}]
  set share [expr {[used_area $x1 $y1 $x2 $y2] / $area}]
  set text [format "%s %.1f%% of %.0f um2, target %.1f%% within %.1f points" \
    $name [expr {100 * $share}] $area [expr {100 * $target}] [expr {100 * $tolerance}]]
  if {abs($share - $target) > $tolerance} {
    puts "FAIL utilization: $text"
    incr failures
  } else {
    puts "PASS utilization: $text"
  }
}
if {$failures} {
  error "utilization: $failures regions off target"
}
