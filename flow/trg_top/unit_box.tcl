# ============================================================================
# unit_box.tcl : registers and their logic in a box beside the pins
# ============================================================================

# The registers and the combinational cells of their unit in the fan-in
# of their data inputs
proc register_cone_cells {registers} {
  set block [ord::get_db_block]
  set unit [lindex [split $registers .] 0]
  set cells [get_cells -quiet $registers]
  if {![llength $cells]} {
    error "unit box: no register matches $registers"
  }
  set insts {}
  foreach register $cells {
    lappend insts [$block findInst [get_full_name $register]]
    foreach cell [get_fanin -to [get_pins -of_objects $register -filter "lib_pin_name == D"] -flat -only_cells] {
      set name [get_full_name $cell]
      if {![string match "$unit.*" $name]} continue
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} continue
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        lappend insts $inst
      }
    }
  }
  lsort -unique $insts
}

# Free span in y around y for the columns x0 to x1, within y0 to y1;
# empty where an obstacle covers y itself
proc free_span {obstacles x0 x1 y0 y1 y} {
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$right <= $x0 || $left >= $x1} continue
    if {$top <= $y} {
      set y0 [expr {max($y0, $top)}]
    } elseif {$bottom >= $y} {
      set y1 [expr {min($y1, $bottom)}]
    } else {
      return {}
    }
  }
  list $y0 $y1
}

# Box {x0 y0 x1 y1} in um for the cells at the density. It starts at the
# west edge of their fence, centred on the ports that match the pattern,
# and grows east between the macros, their halo and the blockages, no
# taller than it would be square.
proc west_unit_box {insts ports density {halo 6.0}} {
  set block [ord::get_db_block]

  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if {[string match $ports [$bterm getName]]} {
      lappend pin_ys [ord::dbu_to_microns [lindex [port_center $bterm] 1]]
    }
  }
  if {![llength $pin_ys]} {
    error "unit box: no port matches $ports"
  }
  set pin_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]

  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  # Westmost rectangle of the fence at the height of the pins
  set group [[lindex $insts 0] getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    error "unit box: [[lindex $insts 0] getName] has no fence"
  }
  set fence {}
  foreach rectangle [fence_boxes_um [$group getRegion]] {
    lassign $rectangle x0 y0 x1 y1
    if {$pin_y > $y0 && $pin_y < $y1 && ($fence eq {} || $x0 < [lindex $fence 0])} {
      set fence $rectangle
    }
  }
  if {$fence eq {}} {
    error "unit box: [$group getName] does not reach the pins at y $pin_y"
  }
  lassign $fence fence_x0 fence_y0 fence_x1 fence_y1

  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  }

  set target [expr {$area / $density}]
  for {set x1 [expr {$fence_x0 + 1.0}]} {$x1 <= $fence_x1} {set x1 [expr {$x1 + 1.0}]} {
    set span [free_span $obstacles $fence_x0 $x1 $fence_y0 $fence_y1 $pin_y]
    if {$span eq {}} {
      error "unit box: the cells do not fit west of the macro or blockage at x $x1 um"
    }
    lassign $span low high
    set height [expr {min($high - $low, sqrt($target))}]
    if {($x1 - $fence_x0) * $height >= $target} {
      set y0 [expr {min(max($pin_y - $height / 2.0, $low), $high - $height)}]
      set box [list $fence_x0 $y0 $x1 [expr {$y0 + $height}]]
      puts [format "unit box: %d cells, %.0f um2 at %.0f%% in %.2f %.2f %.2f %.2f" \
        [llength $insts] $area [expr {100.0 * $density}] {*}$box]
      return $box
    }
  }
  error "unit box: the cells do not fit in [$group getName] east of $ports"
}

# The cells keep their order in x and in y and take even steps across the
# box; the legalizer then puts them on sites.
proc move_into_box {insts box} {
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set count [llength $insts]

  set centers {}
  foreach inst $insts {
    set cell [$inst getBBox]
    lappend centers [list $inst [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}]]
  }
  set places [dict create]
  foreach axis {1 2} low [list $x0 $y0] high [list $x1 $y1] {
    set rank 0
    foreach center [lsort -integer -index $axis $centers] {
      dict set places [lindex $center 0] $axis [expr {$low + round(($rank + 0.5) * ($high - $low) / $count)}]
      incr rank
    }
  }

  foreach inst $insts {
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([dict get $places $inst 1] - $width / 2, $x0), $x1 - $width)}]
    set y [expr {min(max([dict get $places $inst 2] - $height / 2, $y0), $y1 - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
