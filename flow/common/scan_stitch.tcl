# ============================================================================
# scan_stitch.tcl : stitch scan flops into chains by place
# ============================================================================

# Removes a cell whose outputs drive nothing any more, and then the cells
# before it that are left so. Used on the constant drivers of scan outputs.
proc remove_unread_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unread_driver [$iterm getInst]
      }
    }
  }
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Splits the scan flops into chains of equal length by height, south to
# north. Each chain is walked in columns from west to east, up and down in
# turn, so that it enters at the west edge and leaves at the east edge.
# Every chain ends in a lockup latch that is open while the clock is low,
# so that the next segment takes its data half a cycle later whatever the
# skew between the two.
proc stitch_scan_chains {chains in_port out_port clock_port lockup tie {column_width 40.0}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {round($column_width * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }

  set clock_net [[$block findBTerm $clock_port] getNet]
  set latch_master [$db findMaster $lockup]
  set tie_master   [$db findMaster $tie]

  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last  [expr {($k + 1) * $total / $chains - 1}]

    set walk {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set column [expr {$x / $step}]
      set height [expr {$column % 2 ? -$y : $y}]
      lappend walk [list $inst $column $height]
    }
    set walk [lsort -integer -index 2 $walk]
    set walk [lsort -integer -index 1 $walk]

    set previous [[$block findBTerm "$in_port\[$k\]"] getNet]
    foreach step_flop $walk {
      set inst [lindex $step_flop 0]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [new_net $block "[$inst getName]_scan"]
      }
      set previous [$q getNet]
    }

    # Lockup latch and the tie that holds its reset off
    set out_net [[$block findBTerm "$out_port\[$k\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unread_driver $driver
      }
    }
    set last_box [[lindex $walk end 0] getBBox]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
    set high  [odb::dbInst_create $block $tie_master "scan_lockup_tie_$k"]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect $clock_net
    [$high findITerm L_HI] connect [new_net $block "scan_lockup_reset_$k"]
    [$latch findITerm RESET_B] connect [[$high findITerm L_HI] getNet]
    [$latch findITerm Q] connect $out_net
    place_beside $latch [$last_box xMin] [$last_box yMin]
    place_beside $high  [$last_box xMin] [$last_box yMin]

    puts "scan: chain $k has [llength $walk] flops"
  }
}
