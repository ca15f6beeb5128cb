# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/common/setup.tcl
source $::env(CHECK_TARGETS)
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]

# A top reads its hardened blocks' abstracts with the memories.
if {![info exists lefs]} {
  set lefs {}
}
if {![info exists hardened]} {
  set hardened {}
}
read_physical_views $srams $lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0
set misses   0

# A target that the level misses as released and the pending list names
# (CHECK_LISTED) still reads FAIL, but is counted apart.
set listed [expr {[info exists ::env(CHECK_LISTED)] ? $::env(CHECK_LISTED) : {}}]

proc result {ok name text} {
  global failures misses listed
  if {$ok} {
    puts "PASS $name: $text"
  } elseif {$name in $listed} {
    puts "FAIL $name: $text (a listed miss)"
    incr misses
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

proc ports_matching {pattern} {
  global block
  lmap bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set bterm
  }
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc is_filler {master} {
  regexp -nocase {fill|decap} [$master getName]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Utilization, spare cells included, meets its target within one point on
# the routed layout, as the routed utilization report holds it, and lies
# at most one point above it before. Hardened blocks count neither as
# used area nor as core. Their row splits
# a top into a region on each side, above the spine, and the spine and the
# channels between blocks count to no region.
set blocks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hardened} continue
  set inst
}]
if {[llength $blocks]} {
  set row_west  [tcl::mathfunc::min {*}[lmap inst $blocks { [$inst getBBox] xMin }]]
  set row_east  [tcl::mathfunc::max {*}[lmap inst $blocks { [$inst getBBox] xMax }]]
  set row_south [tcl::mathfunc::min {*}[lmap inst $blocks { [$inst getBBox] yMin }]]
  set regions [list \
    "west region" [list [$core xMin] $row_south $row_west [$core yMax]] \
    "east region" [list $row_east $row_south [$core xMax] [$core yMax]]]
} else {
  set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}

dict for {region box} $regions {
  lassign $box x1 y1 x2 y2
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master] || [$master getName] in $hardened} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set share [expr {$used / ([um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]])}]
  set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
  set rule [expr {$routed ? "within 1.0 points" : "at most 1.0 points above, before routing"}]
  set text [format "%.1f%% of the %s, target %.1f%% %s" [expr {100 * $share}] $region [expr {100 * $utilization}] $rule]
  if {[info exists fences]} {
    puts "note utilization: $text, which the fences' utilization replaces"
  } else {
    result [expr {$share - $utilization <= 0.01 && (!$routed || $utilization - $share <= 0.01)}] utilization $text
  }
}

# ----------------------------------------------------------------------------
# Fences: units inside their fence, and fence utilization
# ----------------------------------------------------------------------------

proc inside {box rectangle} {
  lassign $rectangle x1 y1 x2 y2
  expr {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2}
}

proc covers {rectangles x y} {
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Area in um2 of the rectangles that no obstacle covers, summed over the
# grid of all their edges, so that overlaps count once.
proc free_area {rectangles obstacles} {
  set xs {}
  set ys {}
  foreach rectangle [concat $rectangles $obstacles] {
    lassign $rectangle x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set x [expr {($x1 + $x2) / 2.0}]
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set y [expr {($y1 + $y2) / 2.0}]
      if {[covers $rectangles $x $y] && ![covers $obstacles $x $y]} {
        set area [expr {$area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
      }
    }
  }
  return $area
}

if {![info exists fences]} {
  puts "fences: none in $::env(CHECK_TARGETS), not checked"
} else {
  # Macros with their halo, and placement blockages
  set margin [expr {round($halo * $dbu)}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Units by the first part of the instance name, and the standard cells
  # that count to utilization with their centres
  set unit_fence {}
  dict for {fence units} $fences {
    foreach unit $units {
      dict set unit_fence $unit $fence
    }
  }
  set members {}
  set placed_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^([^.]+)\.} [string map {\\ {}} [$inst getName]] -> unit] && [dict exists $unit_fence $unit]} {
      dict lappend members $unit $inst
    }
    if {[$master isBlock] || [is_filler $master]} continue
    set cell [$inst getBBox]
    lappend placed_cells [expr {([$cell xMin] + [$cell xMax]) / 2.0}] [expr {([$cell yMin] + [$cell yMax]) / 2.0}] \
      [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }

  dict for {fence units} $fences {
    set rectangles {}
    set region [$block findRegion $fence]
    if {$region eq "NULL"} {
      result 0 fences "$fence is not in the layout"
    } else {
      foreach box [$region getBoundaries] {
        lappend rectangles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set group [$block findGroup $fence]
      set grouped [expr {$group ne "NULL" && [$group getRegion] ne "NULL" && [[$group getRegion] getName] eq $fence}]
      result [expr {[llength $rectangles] > 0 && $grouped}] fences \
        "$fence: [llength $rectangles] rectangles, type [$region getRegionType], [expr {$grouped ? "group of [llength [$group getInsts]] instances" : "no group bound to it"}]"
    }

    # Cells and memories of each unit against the fence's rectangles
    foreach unit $units {
      set count  {cells 0 memories 0}
      set astray {cells 0 memories 0}
      set outside {}
      set insts [expr {[dict exists $members $unit] ? [dict get $members $unit] : {}}]
      foreach inst $insts {
        set box [$inst getBBox]
        set kind [expr {[[$inst getMaster] isBlock] ? "memories" : "cells"}]
        dict incr count $kind
        set within 0
        foreach rectangle $rectangles {
          if {[inside $box $rectangle]} {
            set within 1
            break
          }
        }

        # A memory may straddle two rectangles of its fence, so an instance
        # that their union covers counts as inside.
        if {!$within && [llength $rectangles] > 1} {
          set own [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          set within [expr {[free_area $own $rectangles] == 0}]
        }
        if {!$within} {
          dict incr astray $kind
          lappend outside [format "%s at (%.2f, %.2f)" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
        }
      }
      if {[dict get $count cells] == 0} {
        result 0 fences "$unit has no cells, so its instance names were lost"
        continue
      }
      result [expr {[llength $outside] == 0}] fences [format "%s: %d of %d cells and %d of %d memories outside %s%s" \
        $unit [dict get $astray cells] [dict get $count cells] [dict get $astray memories] [dict get $count memories] $fence \
        [expr {[llength $outside] ? ", such as [join [lrange $outside 0 9] {, }]" : ""}]]
    }

    # Utilization of the fence and of each of its rectangles
    if {![llength $rectangles]} continue
    set used 0.0
    set rectangle_used [lrepeat [llength $rectangles] 0.0]
    foreach {x y area} $placed_cells {
      set counted 0
      for {set i 0} {$i < [llength $rectangles]} {incr i} {
        if {[covers [lrange $rectangles $i $i] $x $y]} {
          lset rectangle_used $i [expr {[lindex $rectangle_used $i] + $area}]
          set counted 1
        }
      }
      if {$counted} {
        set used [expr {$used + $area}]
      }
    }
    set free [free_area $rectangles $obstacles]
    if {$free <= 0} {
      result 0 fences "$fence has no area free of macros, halo and blockages"
      continue
    }
    puts [format "fences: %s at %.1f%% utilization, %.0f um2 of cells in %.0f um2 free of macros, halo and blockages, target %.1f%%" \
      $fence [expr {100 * $used / $free}] $used $free [expr {100 * $fence_utilization}]]

    # The specification's measure: standard cells and memories over the
    # fence's whole area, at most one point above the target
    set memory_area 0.0
    foreach unit $units {
      foreach inst [expr {[dict exists $members $unit] ? [dict get $members $unit] : {}}] {
        if {[[$inst getMaster] isBlock]} {
          set box [$inst getBBox]
          set memory_area [expr {$memory_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
        }
      }
    }
    set fence_area 0.0
    foreach rectangle $rectangles {
      lassign $rectangle x1 y1 x2 y2
      set fence_area [expr {$fence_area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
    }
    set share [expr {($used + $memory_area) / $fence_area}]
    set text [format "%s %.1f%% of %.0f um2 with %.0f um2 of memories, target %.1f%%, at most 1.0 points above" \
      $fence [expr {100 * $share}] $fence_area $memory_area [expr {100 * $fence_utilization}]]
    if {![info exists held_fences] || $fence in $held_fences} {
      result [expr {$share <= $fence_utilization + 0.01}] utilization $text
    } else {
      puts "note utilization: $text, reported only"
    }
    for {set i 0} {$i < [llength $rectangles]} {incr i} {
      set rectangle [lindex $rectangles $i]
      set text [format "fences: %s rectangle %d (%.2f %.2f %.2f %.2f)" $fence [expr {$i + 1}] {*}[lmap value $rectangle { um $value }]]
      set part [free_area [list $rectangle] $obstacles]
      if {$part <= 0} {
        puts "$text has no free area"
      } else {
        puts [format "%s at %.1f%%, %.0f um2 of cells in %.0f um2 free" $text [expr {100 * [lindex $rectangle_used $i] / $part}] [lindex $rectangle_used $i] $part]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Macros: orientation, pin side and keep-out
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]

  # A target names the instance or the master; the first that fits binds.
  set target {}
  foreach {pattern entry} $macros {
    if {[string match $pattern $name] || [string match $pattern [$master getName]]} {
      set target $entry
      break
    }
  }
  if {![llength $target]} {
    result 0 macro "$name is a [$master getName], which has no target"
    continue
  }
  lassign $target orient side
  result [expr {[$inst getOrient] eq $orient}] macro "$name stands in [$inst getOrient], target $orient"

  # Side of the signal pins, from the middle of their shapes
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) > abs($dy)} {
    set found [expr {$dx < 0 ? "west" : "east"}]
  } else {
    set found [expr {$dy < 0 ? "south" : "north"}]
  }
  result [expr {$found eq $side}] macro "$name has its pins on the $found, target $side"

  # No cell within the halo once the cells stand in rows; the global
  # placer may still let some overlap it.
  if {!$legal} continue
  set margin [expr {round($halo * $dbu)}]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  set intruders 0
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] keep-out "$intruders cells within $halo um of $name"
}

# ----------------------------------------------------------------------------
# Hardened blocks at their places, clear channels and the die
# ----------------------------------------------------------------------------

# A target names an instance as the layout does, without the escapes that
# a bus index takes in DEF.
proc find_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { return $inst }
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} { return $inst }
  }
  return NULL
}

# A bound is a place in um, or an edge of an instance, a port's pin, the
# core or the die.
proc bound_at {bound} {
  global block core die dbu
  if {[llength $bound] == 1 && [string is double -strict $bound]} {
    return [expr {round($bound * $dbu)}]
  }
  lassign $bound reference edge
  switch $reference {
    core    { set box $core }
    die     { set box $die }
    default {
      set box [find_instance $reference]
      if {$box ne "NULL"} {
        set box [$box getBBox]
      } else {
        set port [$block findBTerm $reference]
        if {$port eq "NULL"} { return "" }
        set box [pin_box $port]
        if {$box eq ""} { return "" }
      }
    }
  }
  switch $edge {
    west    { return [$box xMin] }
    east    { return [$box xMax] }
    south   { return [$box yMin] }
    north   { return [$box yMax] }
    default { return "" }
  }
}

if {[info exists block_places]} {
  foreach {name orient} $block_places {
    set inst [find_instance $name]
    if {$inst eq "NULL"} {
      result 0 places "$name is not in the layout"
      continue
    }
    set box [$inst getBBox]
    result [expr {[$inst getOrient] eq $orient}] places \
      [format "%s stands in %s at (%.3f, %.3f) um, target %s" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $orient]
  }
}

# Gaps come in groups, each reported under its own name: the blocks'
# places, and those that a targets file adds in gap_targets. A target of
# two numbers is a range, whose upper end may be Inf.
set gap_groups {}
if {[info exists place_gaps]} { lappend gap_groups places $place_gaps }
if {[info exists gap_targets]} { lappend gap_groups {*}$gap_targets }
foreach {kind gaps} $gap_groups {
  foreach gap $gaps {
    lassign $gap from from_edge to to_edge target
    set start [bound_at [list $from $from_edge]]
    set end   [bound_at [list $to $to_edge]]
    if {$start eq "" || $end eq ""} {
      result 0 $kind "$from $from_edge or $to $to_edge is not in the layout"
      continue
    }
    set found [um [expr {$end - $start}]]
    if {[llength $target] == 2} {
      lassign $target least most
      set range [expr {$most == Inf ? [format "at least %.3f um" $least] : [format "%.3f to %.3f um" $least $most]}]
      result [expr {$found >= $least - 1e-9 && $found <= $most + 1e-9}] $kind \
        [format "%s %s edge %.3f um from %s %s edge, target %s" $to $to_edge $found $from $from_edge $range]
      continue
    }
    result [expr {abs($found - $target) <= $place_tolerance + 1e-9}] $kind \
      [format "%s %s edge %.3f um from %s %s edge, target %.3f um within %.3f um" \
        $to $to_edge $found $from $from_edge $target $place_tolerance]
  }
}

# Fillers and decaps carry no logic, so they may fill a channel's rows.
if {[info exists clear_areas]} {
  foreach {area kind bounds} $clear_areas {
    set box [lmap bound $bounds { bound_at $bound }]
    if {"" in $box} {
      result 0 channels "the $area has a bound that is not in the layout: $bounds"
      continue
    }
    lassign $box x1 y1 x2 y2
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set is_macro [$master isBlock]
      if {$kind eq "macros" ? !$is_macro : ($is_macro || [is_filler $master])} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
        lappend found [format "%s at (%.2f, %.2f)" [$inst getName] [um [$cell xMin]] [um [$cell yMin]]]
      }
    }
    set what [expr {$kind eq "macros" ? "macros" : "standard cells"}]
    result [expr {[llength $found] == 0}] channels \
      [format "%d %s in the %s (%.2f %.2f %.2f %.2f)%s" [llength $found] $what $area \
        [um $x1] [um $y1] [um $x2] [um $y2] [expr {[llength $found] ? ", such as [join [lrange $found 0 4] {, }]" : ""}]]
  }
}

if {[info exists die_aspect]} {
  lassign $die_aspect least most
  set width  [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  result [expr {$aspect >= $least && $aspect <= $most}] die \
    [format "%.2f x %.2f um, aspect %.3f, target %.2f to %.2f" $width $height $aspect $least $most]
}
if {[info exists die_area_limit]} {
  set area [expr {[um [$die dx]] * [um [$die dy]]}]
  result [expr {$area <= $die_area_limit}] die [format "area %.0f um2, at most %.0f um2" $area $die_area_limit]
}

# ----------------------------------------------------------------------------
# Pins: sides, facing heights, middle pins and layers
# ----------------------------------------------------------------------------

proc side_of {box} {
  global die
  set tolerance 1000
  if {[$box xMin] - [$die xMin] < $tolerance} { return west }
  if {[$die xMax] - [$box xMax] < $tolerance} { return east }
  if {[$box yMin] - [$die yMin] < $tolerance} { return south }
  if {[$die yMax] - [$box yMax] < $tolerance} { return north }
  return inside
}

dict for {side patterns} $pin_sides {
  set total 0
  set wrong {}
  foreach pattern $patterns {
    foreach bterm [ports_matching $pattern] {
      incr total
      set box [pin_box $bterm]
      if {$box eq "" || [side_of $box] ne $side} {
        lappend wrong [$bterm getName]
      }
    }
  }
  result [expr {$total > 0 && [llength $wrong] == 0}] pins \
    "[expr {$total - [llength $wrong]}] of $total pins on the $side edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
}

foreach pair $facing_pins {
  lassign $pair pattern from to
  set total 0
  set apart {}
  foreach bterm [ports_matching $pattern] {
    incr total
    set partner [$block findBTerm [string map [list $from $to] [$bterm getName]]]
    set box [pin_box $bterm]
    if {$partner eq "NULL" || $box eq "" || [pin_box $partner] eq "" ||
        [[pin_box $partner] yMin] != [$box yMin]} {
      lappend apart [$bterm getName]
    }
  }
  result [expr {$total > 0 && [llength $apart] == 0}] pins \
    "[expr {$total - [llength $apart]}] of $total $pattern pins at the height of their partner[expr {[llength $apart] ? ", not [lrange $apart 0 4]" : ""}]"
}

foreach {name side} $middle_pins {
  set bterm [$block findBTerm $name]
  set box [expr {$bterm eq "NULL" ? "" : [pin_box $bterm]}]
  set ok 0
  if {$box ne ""} {
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    set ok [expr {[side_of $box] eq $side && $offset <= 1.0}]
  }
  result $ok pins "$name in the middle of the $side edge"
}

set wrong {}
foreach bterm [$block getBTerms] {
  set layers $pin_layers
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers $supply_layers
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $layers} {
        lappend wrong [$bterm getName]
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] layers "pins on $pin_layers, supply pins on $supply_layers[expr {[llength $wrong] ? ", not [lrange [lsort -unique $wrong] 0 4]" : ""}]"

# Pins that the targets hold to one layer
if {[info exists pin_layer_targets]} {
  dict for {pattern layer} $pin_layer_targets {
    set total 0
    set wrong {}
    foreach bterm [ports_matching $pattern] {
      incr total
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer} {
            lappend wrong [$bterm getName]
          }
        }
      }
    }
    set wrong [lsort -unique $wrong]
    result [expr {$total > 0 && [llength $wrong] == 0}] layers \
      "[expr {$total - [llength $wrong]}] of $total $pattern pins on $layer[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
  }
}

# Routing layers: the flow's setting and every wire of a signal net
set top_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
set wire_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_POINT \
  $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
set decoder [odb::dbWireDecoder]
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $wire_opcodes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
result [expr {[llength $high] == 0}] layers "[llength $high] signal nets with wires above $signal_top[expr {[llength $high] ? ", such as [lrange $high 0 2]" : ""}]"

# ----------------------------------------------------------------------------
# Scan pin bands
# ----------------------------------------------------------------------------

proc bus_of {name} {
  regsub {\[[0-9]+\]$} $name {}
}

# Centre of a pin along its edge
proc along {box} {
  if {[side_of $box] in {west east}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  expr {([$box xMin] + [$box xMax]) / 2}
}

if {![info exists scan_bands]} {
  puts "bands: none in $::env(CHECK_TARGETS), not checked"
} else {
  dict for {bus entry} $scan_bands {
    lassign $entry edge beside
    set places {}
    set astray {}
    set others {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set box [pin_box $bterm]
      set side [expr {$box eq "" ? "unplaced" : [side_of $box]}]
      if {[bus_of $name] eq $bus} {
        if {$side eq $edge} {
          lappend places [along $box]
        } else {
          lappend astray "$name ($side)"
        }
      } elseif {$side eq $edge} {
        lappend others $name [along $box]
      }
    }
    set total [expr {[llength $places] + [llength $astray]}]
    result [expr {$total == $chains && [llength $astray] == 0}] bands \
      "[llength $places] of $total $bus pins on the $edge edge, $chains expected[expr {[llength $astray] ? ", not [join [lrange $astray 0 4] {, }]" : ""}]"
    if {![llength $places]} continue

    set low  [tcl::mathfunc::min {*}$places]
    set high [tcl::mathfunc::max {*}$places]
    set width [um [expr {$high - $low}]]
    result [expr {$width <= $band_width}] bands \
      [format "%s band from %.2f to %.2f um, %.2f um wide, at most %.1f um" $bus [um $low] [um $high] $width $band_width]

    set intruders {}
    foreach {name place} $others {
      if {$place >= $low && $place <= $high} {
        lappend intruders $name
      }
    }
    result [expr {[llength $intruders] == 0}] bands \
      "[llength $intruders] pins of other buses inside the $bus band[expr {[llength $intruders] ? ", such as [join [lrange $intruders 0 4] {, }]" : ""}]"

    if {$beside eq ""} continue
    set gap ""
    foreach {name place} $others {
      if {![string match $beside $name]} continue
      set distance [expr {$place < $low ? $low - $place : ($place > $high ? $place - $high : 0)}]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
        set nearest $name
      }
    }
    if {$gap eq ""} {
      result 0 bands "no $beside pin on the $edge edge beside the $bus band"
    } else {
      result [expr {[um $gap] <= $band_gap}] bands \
        [format "%s band %.2f um from %s, at most %.1f um" $bus [um $gap] $nearest $band_gap]
    }
  }
}

# ----------------------------------------------------------------------------
# Pin order along an edge
# ----------------------------------------------------------------------------

# Groups of ports stand in order along their edge, south to north or west
# to east, each past the whole of the group before it and within its band
# when one is given. Places are pin centres. A targets file gives one edge
# in pin_order_edge and pin_order, or several in pin_orders.
set order_groups {}
if {[info exists pin_order]} { lappend order_groups $pin_order_edge $pin_order }
if {[info exists pin_orders]} { lappend order_groups {*}$pin_orders }
foreach {pin_order_edge pin_order} $order_groups {
  set previous ""
  foreach {patterns band} $pin_order {
    set places {}
    set astray {}
    foreach pattern $patterns {
      foreach bterm [ports_matching $pattern] {
        set box [pin_box $bterm]
        set side [expr {$box eq "" ? "unplaced" : [side_of $box]}]
        if {$side eq $pin_order_edge} {
          lappend places [along $box] [$bterm getName]
        } else {
          lappend astray "[$bterm getName] ($side)"
        }
      }
    }
    set total [expr {[llength $places] / 2 + [llength $astray]}]
    if {![llength $places]} {
      result 0 order "no $patterns pins on the $pin_order_edge edge[expr {[llength $astray] ? ", not [join [lrange $astray 0 4] {, }]" : ""}]"
      set previous ""
      continue
    }
    set sorted [lsort -integer -stride 2 -index 0 $places]
    lassign [lrange $sorted 0 1] low low_name
    lassign [lrange $sorted end-1 end] high high_name
    set text [format "%d of %d %s pins on the %s edge from %.2f to %.2f um" \
      [expr {[llength $places] / 2}] $total $patterns $pin_order_edge [um $low] [um $high]]
    if {[llength $astray]} {
      append text ", not [join [lrange $astray 0 4] {, }]"
    }
    if {[llength $band]} {
      set bounds [lmap bound $band { bound_at $bound }]
      if {"" in $bounds} {
        result 0 order "$text, band $band is not in the layout"
      } else {
        lassign $bounds start end
        result [expr {![llength $astray] && $low >= $start && $high <= $end}] order \
          [format "%s, band %.2f to %.2f um" $text [um $start] [um $end]]
      }
    } else {
      result [expr {![llength $astray]}] order $text
    }

    if {$previous ne ""} {
      lassign $previous previous_patterns previous_high previous_name
      result [expr {$low > $previous_high}] order \
        [format "lowest %s pin %s at %.2f um, highest %s pin %s at %.2f um, target %s it" \
          $patterns $low_name [um $low] $previous_patterns $previous_name [um $previous_high] \
          [expr {$pin_order_edge in {west east} ? "above" : "east of"}]]
    }
    set previous [list $patterns $high $high_name]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# Buffers, inverters, and the delay cells of hold repair
proc is_repeater {inst} {
  regexp {_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]
}

# Loads behind buffers and inverter pairs that repair may have put in
proc tree_loads {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet] [expr {$inverted ^ [string match "*_inv_*" [[$inst getMaster] getName]]}]
          }
        }
      } elseif {!$inverted} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Free spare flops wait, outside the chains, for a later change. One that
# a change has put to use has its scan enable off the group's tie net and
# belongs in a chain.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 1 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tielo* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set scan_flops [lmap inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]] && [tied_low [$inst findITerm SCE]]} continue
  set inst
}]

# Whether a net reaches the port, behind repeaters
proc reaches_port {net name} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} { return 1 }
    }
    foreach iterm [loads_of $net] {
      if {![is_repeater [$iterm getInst]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return 0
}

proc tied_high {latch} {
  set net [[$latch findITerm RESET_B] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "L_HI"} { return 1 }
  }
  return 0
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc apart {a b} {
  um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each segment must start at a flop beside the pin that feeds it and end at
# one beside the pin that it feeds, at most this margin farther from the
# pin than the scan flop of the level that is as near as the chains are
# many. The chains' pins stand in one band, and each chain takes a flop of
# its own, so the last of them can do no better.
set end_margin 100.0
set flop_centers [lmap inst $scan_flops { center [$inst getBBox] }]
proc nearest_flop {point} {
  global flop_centers chains
  lindex [lsort -real [lmap flop $flop_centers { apart $flop $point }]] [expr {$chains - 1}]
}

# A chain enters in the west third of the core and leaves in the east
# third, unless the targets give the sides.
if {![info exists chain_sides]} {
  set chain_sides {west east}
}
proc in_outer_third {box side} {
  global core
  set third [expr {[$core dx] / 3}]
  if {$side eq "west"} {
    return [expr {[$box xMin] < [$core xMin] + $third}]
  }
  expr {[$box xMax] > [$core xMax] - $third}
}

# Each chain is walked from its input port as a list of steps: scan flops,
# lockup latches and, at a top, the hardened blocks that it passes from
# their scan input to the scan output of the same number.
set segments {}
set chained {}
set total_wire 0.0
for {set k 0} {$k < $chains} {incr k} {
  set port [$block findBTerm "$scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result 0 chains "$scan_in\[$k\] is missing"
    continue
  }
  set net [$port getNet]
  set steps {}
  set visited {}
  set reached 0
  while {$net ne "NULL"} {
    if {[reaches_port $net "$scan_out\[$k\]"]} {
      set reached 1
      break
    }
    set next {}
    foreach iterm [tree_loads $net] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$master eq $lockup_latch && $pin eq "D"} {
        set next [list latch $inst Q]
      } elseif {$pin eq "SCD"} {
        set next [list flop $inst Q]
      } elseif {$master in $hardened && $pin eq "$scan_in\[$k\]"} {
        set next [list block $inst "$scan_out\[$k\]"]
      }
    }
    if {![llength $next] || [lindex $next 1] in $visited} break
    lassign $next kind inst output
    lappend steps [list $kind $inst]
    lappend visited $inst
    set net [[$inst findITerm $output] getNet]
  }

  # Segments of flops between latches and blocks, and the checks on the
  # steps that join them
  set ok $reached
  set lengths {0}
  set path {}
  set flops {}
  set previous ""
  foreach step $steps {
    lassign $step kind inst
    switch $kind {
      flop {
        lset lengths end [expr {[lindex $lengths end] + 1}]
        lappend flops $inst
      }
      latch {
        lappend path "[lindex $lengths end] flops" [$inst getName]
        lappend lengths 0
        if {![tied_high $inst] || [[$inst findITerm GATE_N] getNet] eq "NULL"} {
          set ok 0
          lappend path "(reset not tied high or gate open)"
        }
      }
      block {
        # A block on another tap takes its data through a lockup latch.
        if {$previous eq "flop"} {
          set ok 0
          lappend path "[lindex $lengths end] flops" "no lockup latch before"
          lappend lengths 0
        } elseif {[lindex $lengths end] > 0} {
          lappend path "[lindex $lengths end] flops"
          lappend lengths 0
        }
        lappend path [$inst getName]
      }
    }
    set previous $kind
  }
  if {[lindex $lengths end] > 0} {
    lappend path "[lindex $lengths end] flops"
  }
  set lengths [lmap length $lengths { if {$length == 0} continue; set length }]

  # Points of the chain with the scan pins of the blocks that it passes,
  # and the wire between them outside the blocks
  set points [list [list pin [center [pin_box $port]]]]
  foreach step $steps {
    lassign $step kind inst
    if {$kind eq "block"} {
      lappend points [list pin [center [[$inst findITerm "$scan_in\[$k\]"] getBBox]]]
      lappend points [list block [center [[$inst findITerm "$scan_out\[$k\]"] getBBox]]]
    } else {
      lappend points [list $kind [center [$inst getBBox]]]
    }
  }
  if {$reached} {
    lappend points [list pin [center [pin_box [$block findBTerm "$scan_out\[$k\]"]]]]
  }
  set wire 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    if {[lindex $to 0] ne "block"} {
      set wire [expr {$wire + [apart [lindex $from 1] [lindex $to 1]]}]
    }
  }
  set total_wire [expr {$total_wire + $wire}]

  # Ends of each run of flops against its pins, past any lockup latch
  set ends {}
  set run -1
  set feed ""
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] kind place
    if {$kind in {pin block}} {
      set feed $place
    }
    if {$kind ne "flop"} continue
    if {$feed ne ""} {
      incr run
      set from_pin [apart $place $feed]
      set nearest [nearest_flop $feed]
      lappend ends [expr {$from_pin <= $nearest + $end_margin}] \
        "$scan_in\[$k\] segment $run starts [format %.0f $from_pin] um from its pin, the flop that ranks $chains by distance [format %.0f $nearest] um"
      set feed ""
    }
    if {[lindex $points $i+1 0] eq "flop"} continue
    set target [lsearch -inline -index 0 [lrange $points $i+1 end] pin]
    if {$target eq ""} continue
    set to_pin [apart $place [lindex $target 1]]
    set nearest [nearest_flop [lindex $target 1]]
    lappend ends [expr {$to_pin <= $nearest + $end_margin}] \
      "$scan_in\[$k\] segment $run ends [format %.0f $to_pin] um from its pin, the flop that ranks $chains by distance [format %.0f $nearest] um"
  }

  # A level with no hardened blocks is a partition, and its neighbour takes
  # the scan output on another tap, so the chain ends in a lockup latch.
  if {![llength $hardened] && $previous ne "latch"} {
    set ok 0
    lappend path "no lockup latch at the end"
  }

  set text "$scan_in\[$k\]: [join $path {, }][expr {$reached ? ", to $scan_out\[$k\]" : ", not to $scan_out\[$k\]"}]"
  if {[llength $flops]} {
    set first [[lindex $flops 0] getBBox]
    set last  [[lindex $flops end] getBBox]
    lassign $chain_sides enter leave
    set sides_ok [expr {[in_outer_third $first $enter] && [in_outer_third $last $leave]}]
    set ok [expr {$ok && $sides_ok}]
    append text [expr {$sides_ok ? ", enters $enter and leaves $leave" : ", does not run $enter to $leave"}]
    append text [format ", %.0f um of wire" $wire]
  } else {
    set ok 0
  }
  result $ok chains $text
  foreach {end_ok end_text} $ends {
    result $end_ok chains $end_text
  }
  dict set segments $k $lengths
  lappend chained {*}$flops
}

# The segments in the same place of every chain differ by one flop at most.
set places [tcl::mathfunc::max 0 {*}[lmap {k lengths} $segments { llength $lengths }]]
for {set i 0} {$i < $places} {incr i} {
  set lengths [lmap {k found} $segments { lindex $found $i }]
  if {"" in $lengths} {
    result 0 chains "segment $i is missing from some chains: $lengths"
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] chains "segment $i lengths $lengths differ by $spread flops, at most 1"
}
puts [format "chains: %.0f um of wire between the chains' pins and cells, outside blocks" $total_wire]
set missing [expr {[llength $scan_flops] - [llength [lsort -unique $chained]]}]
result [expr {[llength $scan_flops] > 0 && $missing == 0}] chains "[llength $scan_flops] scan flops, $missing in no chain"

# Every scan enable pin is driven from the port, through a buffer tree once
# the design is repaired.
set port [$block findBTerm $scan_enable]
if {$port eq "NULL"} {
  result 0 chains "no $scan_enable port"
} else {
  set driven 0
  foreach iterm [tree_loads [$port getNet]] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr driven
    }
  }
  set widest 0
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set widest [expr {max($widest, [llength [loads_of $net]])}]
    foreach iterm [loads_of $net] {
      if {[is_repeater [$iterm getInst]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  result [expr {$driven == [llength $scan_flops]}] chains "$driven of [llength $scan_flops] scan enable pins reach $scan_enable"
  if {$legal} {
    result [expr {$widest <= $max_fanout}] chains "$scan_enable tree drives at most $widest pins a net, limit $max_fanout"
  }
}

puts "check_floorplan: $failures failures, $misses listed misses"
if {$failures} {
  error "check_floorplan: $failures targets missed"
}
