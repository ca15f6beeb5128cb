# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================

# Kinds and masters of one group, in two rows of about equal width
set spare_rows {
  {flop0 sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 buf sg13g2_buf_1 tielo sg13g2_tielo}
  {flop1 sg13g2_sdfrbpq_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 a21o sg13g2_a21o_1 tiehi sg13g2_tiehi}
}

# One group around the point (um). Gate inputs and the flops' data, scan
# data and scan enable sit on the group's tie-low net, the flops' reset on
# its tie-high net, and the flops' clock on the given clock net. Outputs
# stay open. The gates and ties are held against repair; the flops stay
# free, since the tree builder must be able to move them onto a leaf.
proc add_spare_group {block index x y clock_net} {
  global spare_rows
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set low  [odb::dbNet_create $block "spare_${index}_lo"]
  set high [odb::dbNet_create $block "spare_${index}_hi"]
  set cells {}

  set row_y [expr {int(round($y * $dbu / $row_height)) * $row_height}]
  foreach row $spare_rows {
    set width 0
    foreach {kind master} $row {
      set width [expr {$width + [[$db findMaster $master] getWidth]}]
    }
    set cell_x [expr {int(round(($x * $dbu - $width / 2.0) / $site_width)) * $site_width}]
    foreach {kind master} $row {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${index}_$kind"]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
      lappend cells $inst
    }
    set row_y [expr {$row_y + $row_height}]
  }

  foreach inst $cells {
    set kind [lindex [split [$inst getName] _] end]
    switch $kind {
      tielo { [$inst findITerm L_LO] connect $low }
      tiehi { [$inst findITerm L_HI] connect $high }
      flop0 - flop1 {
        foreach pin {D SCD SCE} { [$inst findITerm $pin] connect $low }
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm CLK] connect $clock_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
      }
    }
  }

  set held [lmap inst $cells { if {[string match *flop* [$inst getName]]} continue; $inst getName }]
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets [list [$low getName] [$high getName]]]
  return $cells
}

# A point inside a macro or its keep-out moves sideways to the nearer
# edge, where the group's rows are free.
proc spare_free_point {block x y {keep_out 12.0}} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $keep_out - 16.0}]
    set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $keep_out + 16.0}]
    set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $keep_out}]
    set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $keep_out}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}

# Groups at the centers of a grid of columns x rows over each box
# {x0 y0 x1 y1 columns rows} in um, numbered from first; returns the count.
proc add_spare_grid {block boxes clock_net {first 0}} {
  set index $first
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 columns rows
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        add_spare_group $block $index {*}[spare_free_point $block $x $y] $clock_net
        incr index
      }
    }
  }
  puts "spares: [expr {$index - $first}] groups"
  return [expr {$index - $first}]
}
