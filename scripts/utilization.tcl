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

# A region of several boxes, such as a fence, is given once for each box.
# Under a ceiling a region may lie any amount below its target.
set ceiling [expr {[info exists ::env(CHECK_CEILING)] && $::env(CHECK_CEILING)}]
set names {}
foreach {name x1 y1 x2 y2} $regions {
  if {$name ni $names} {
    lappend names $name
    set area($name) 0.0
    set used($name) 0.0
  }
  set area($name) [expr {$area($name) + ($x2 - $x1) * ($y2 - $y1)}]
  set used($name) [expr {$used($name) + [used_area $x1 $y1 $x2 $y2]}]
}

set failures 0
foreach name $names {
  set share [expr {$used($name) / $area($name)}]
  set rule [expr {$ceiling ? "at most %.1f points above" : "within %.1f points"}]
  set text [format "%s %.1f%% of %.0f um2, target %.1f%% $rule" \
    $name [expr {100 * $share}] $area($name) [expr {100 * $target}] [expr {100 * $tolerance}]]
  if {$share - $target > $tolerance || (!$ceiling && $target - $share > $tolerance)} {
    puts "FAIL utilization: $text"
    incr failures
  } else {
    puts "PASS utilization: $text"
  }
}
if {$failures} {
  error "utilization: $failures regions off target"
}
