# ============================================================================
# scan_stitch.tcl : order scan flops into chains by place and stitch them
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

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [box_center $box]
    }
  }
  error "scan: port [$bterm getName] has no pin shape"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Scan flops of the block as {x y inst}; spare flops join no chain.
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops [list {*}[box_center [$inst getBBox]] $inst]
    }
  }
  return $flops
}

# The count flops nearest the point, south to north
proc nearest_flops {flops point count} {
  set ranked [lsort -integer -index 0 [lmap flop $flops { list [distance $flop $point] $flop }]]
  lsort -integer -index 1 [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 1 }]
}

proc without {flops taken} {
  lmap flop $flops { if {$flop in $taken} continue; set flop }
}

# A flop that samples a port may be a synchronizer's first stage, which
# must feed nothing but its second stage, so it never ends a segment.
proc samples_port {flop} {
  set net [[[lindex $flop 2] findITerm D] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# 2-opt with both ends kept. A reversal spans at most reach steps, which
# keeps the run time linear in the length of the walk.
proc shorten_walk {walk {reach 80}} {
  set count [llength $walk]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $walk $i] ax ay
      lassign [lindex $walk [expr {$i + 1}]] bx by
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      set last [expr {min($count - 2, $i + $reach)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $walk $j] cx cy
        lassign [lindex $walk [expr {$j + 1}]] dx dy
        if {$ab + abs($cx - $dx) + abs($cy - $dy) > abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)} {
          set walk [lreplace $walk [expr {$i + 1}] $j {*}[lreverse [lrange $walk [expr {$i + 1}] $j]]]
          lassign [lindex $walk [expr {$i + 1}]] bx by
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
  }
  return $walk
}

# Orders flops {x y inst} into one segment per chain, from its entry point
# in the west to its exit point in the east, and returns the instances of
# each. A segment starts and ends at the free flops nearest its own pins. The other flops are split by height into bands of equal count,
# the southern band to the chain whose entry is southmost, and each band
# is walked in columns, up and down in turn, and then shortened.
proc order_segments {flops entries exits {column_width 40.0}} {
  set chains [llength $entries]
  if {[llength $flops] < 3 * $chains} {
    error "scan: [llength $flops] scan flops for $chains chains"
  }
  set step [ord::microns_to_dbu $column_width]

  set by_height {}
  for {set k 0} {$k < $chains} {incr k} {
    lappend by_height [list $k [lindex $entries $k 1]]
  }
  set by_height [lmap entry [lsort -integer -index 1 $by_height] { lindex $entry 0 }]

  # Heads and tails, each the free flop nearest its own pin
  set heads {}
  foreach k $by_height {
    set head [lindex [nearest_flops $flops [lindex $entries $k] 1] 0]
    lappend heads $head
    set flops [without $flops [list $head]]
  }
  set candidates [lmap flop $flops { if {[samples_port $flop]} continue; set flop }]
  set tails {}
  foreach k $by_height {
    set tail [lindex [nearest_flops $candidates [lindex $exits $k] 1] 0]
    lappend tails $tail
    set candidates [without $candidates [list $tail]]
  }
  set flops [without $flops $tails]

  # Bands by height, each walked in columns
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set segments [lrepeat $chains {}]
  for {set band 0} {$band < $chains} {incr band} {
    set walk {}
    foreach flop [lrange $flops [expr {$band * $total / $chains}] [expr {($band + 1) * $total / $chains - 1}]] {
      lassign $flop x y inst
      set column [expr {$x / $step}]
      lappend walk [list $x $y $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    set walk [lsort -integer -index 3 [lsort -integer -index 4 $walk]]
    set walk [shorten_walk [list [lindex $heads $band] {*}$walk [lindex $tails $band]]]
    lset segments [lindex $by_height $band] [lmap flop $walk { lindex $flop 2 }]
  }
  return $segments
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chains may be stitched again once the cells have moved. A later call
# takes every scan input off its old net and keeps the latches, ties and
# buffers of the first where the placer has put them.
proc connect_again {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_beside {insts last} {
  set box [$last getBBox]
  foreach inst $insts {
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
}

# Threads the flops from the first net and returns the last flop's net
proc thread_chain {block walk first_net} {
  set previous $first_net
  foreach inst $walk {
    connect_again [$inst findITerm SCD] $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [new_net $block "[$inst getName]_scan"]
    }
    set previous [$q getNet]
  }
  return $previous
}

# Constant driver of a scan output in the RTL
proc free_output_port {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unread_driver $driver
    }
  }
}

# The lockup latch is open while the clock is low, so that the next
# segment takes the last bit half a cycle later whatever the skew between
# the two. Its reset is tied off.
proc hang_lockup_latch {block k data_net out_net clock_net lockup tie last} {
  set latch [$block findInst "scan_lockup_$k"]
  if {$latch eq "NULL"} {
    set db    [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster $lockup] "scan_lockup_$k"]
    set high  [odb::dbInst_create $block [$db findMaster $tie] "scan_lockup_tie_$k"]
    [$latch findITerm GATE_N] connect $clock_net
    [$high findITerm L_HI] connect [new_net $block "scan_lockup_reset_$k"]
    [$latch findITerm RESET_B] connect [[$high findITerm L_HI] getNet]
    [$latch findITerm Q] connect $out_net
    place_beside [list $latch $high] $last
  }
  connect_again [$latch findITerm D] $data_net
}

# Partition chains, from scan_in[k] to a lockup latch on scan_out[k]
proc stitch_scan_chains {chains in_port out_port clock_port lockup tie} {
  set block [ord::get_db_block]
  set entries {}
  set exits   {}
  for {set k 0} {$k < $chains} {incr k} {
    lappend entries [port_center [$block findBTerm "$in_port\[$k\]"]]
    lappend exits   [port_center [$block findBTerm "$out_port\[$k\]"]]
  }
  set segments [order_segments [scan_flops $block] $entries $exits]

  set clock_net [[$block findBTerm $clock_port] getNet]
  for {set k 0} {$k < $chains} {incr k} {
    set walk [lindex $segments $k]
    set last_net [thread_chain $block $walk [[$block findBTerm "$in_port\[$k\]"] getNet]]
    set out_net [[$block findBTerm "$out_port\[$k\]"] getNet]
    if {[$block findInst "scan_lockup_$k"] eq "NULL"} {
      free_output_port $out_net
    }
    hang_lockup_latch $block $k $last_net $out_net $clock_net $lockup $tie [lindex $walk end]
    puts "scan: chain $k has [llength $walk] flops"
  }
}
