# ============================================================================
# fences.tcl : fence membership of cells that belong to no unit
# ============================================================================

# The placer closes a fence that holds cells to every other cell, and the
# three fences cover every row of the top. Port, repair, clock, scan and
# spare cells therefore join the fence they stand in, or the fence of the
# cells they connect to while they are not yet placed, before each
# placement and legalization. Unit cells keep the fence of their unit.
proc fence_boxes_um {region} {
  lmap box [$region getBoundaries] {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
  }
}

proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
  expr {$dx + $dy}
}

# The most common fence among the cells on the instance's nets
proc neighbor_fence {inst} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 50} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} { dict incr votes [$group getName] }
    }
  }
  if {[dict size $votes] == 0} { return {} }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}

proc join_fences {{fallback fence_config}} {
  global fence_units
  set block [ord::get_db_block]
  set regions [dict create]
  foreach region [$block getRegions] {
    if {[string match fence_* [$region getName]]} {
      dict set regions [$region getName] [fence_boxes_um $region]
    }
  }
  if {[dict size $regions] == 0} {
    error "fences: the layout has no fence"
  }
  set unit_fence [dict create]
  dict for {fence units} $fence_units {
    foreach unit $units { dict set unit_fence $unit $fence }
  }

  # Repair can hand a new buffer the group of a cell far away, so every
  # cell outside the units is judged again, the placed ones first.
  set joined [dict create]
  foreach pass {placed unplaced} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
      set unit [lindex [split [$inst getName] .] 0]
      if {[dict exists $unit_fence $unit]} {
        if {$pass eq "unplaced"} continue
        set fence [dict get $unit_fence $unit]
      } elseif {$pass eq "placed" && $placed} {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set fence {}
        set least {}
        dict for {name boxes} $regions {
          foreach fence_box $boxes {
            set distance [box_distance $fence_box $x $y]
            if {$least eq {} || $distance < $least} {
              set least $distance
              set fence $name
            }
          }
        }
      } elseif {$pass eq "unplaced" && !$placed} {
        set fence [neighbor_fence $inst]
        if {$fence eq {}} { set fence $fallback }
      } else {
        continue
      }
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        if {[$group getName] eq $fence} continue
        $group removeInst $inst
      }
      [$block findGroup $fence] addInst $inst
      dict incr joined $fence
    }
  }
  puts "fences: joined [dict get [dict merge {fence_input 0 fence_output 0 fence_config 0} $joined]]"
}
