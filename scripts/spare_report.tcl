# ============================================================================
# spare_report.tcl : spare groups of a level and their list
# ============================================================================

source flow/common/setup.tcl

set spread_limit $::env(CHECK_SPARE_SPREAD)
set reach_limit  $::env(CHECK_SPARE_REACH)
set share_range  $::env(CHECK_SPARE_SHARE)
set list_file    $::env(CHECK_OUT)
set lefs         [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
if {[llength $share_range] != 2 || ![string is double -strict [lindex $share_range 0]] \
    || ![string is double -strict [lindex $share_range 1]]} {
  error "spare_report: CHECK_SPARE_SHARE must be two percentages, low and high, not '$share_range'"
}
lassign $share_range share_low share_high

# A list left from an earlier run must not outlive a failing one.
file delete $list_file

read_physical_views $::env(CHECK_MACROS) $lefs
read_timing_views typ $::env(CHECK_MACROS)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set level [$block getName]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
puts "spare_report: $level from $::env(CHECK_DEF)"

set faults 0
proc fault {text} {
  global faults
  puts "fault: $text"
  incr faults
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  $net getName
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# Register and memory clock pins, and the pin through which a buffer,
# inverter or clock gate passes a clock, as the Liberty marks them
set register_clocks {}
foreach port [get_lib_pins -filter "is_register_clock==1" */*] {
  dict set register_clocks [get_name [get_property $port lib_cell]] [get_name $port] 1
}
set passes {}
foreach cell [get_lib_cells */*] {
  set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  set gate   [get_property $cell is_clock_gate]
  if {!$buffer && !$gate} continue
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] ne "input"} continue
    if {$buffer || [get_property $port is_clock]} {
      dict set passes [get_name $cell] [get_name $port]
    }
  }
}

# The net at the input of the buffer, inverter or clock gate that drives
# this net, or an empty string
proc feeding_net {net} {
  global passes
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $passes $master]} {
      return ""
    }
    set input [$inst findITerm [dict get $passes $master]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    return [$input getNet]
  }
  return ""
}

# A clock net is any net from which a register or memory outside the spare
# groups is clocked, directly or through buffers, inverters and clock
# gates. Spares alone do not make a clock, so that a net that feeds
# nothing but spare flops passes only if a clock tree drives it.
set clock_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $register_clocks $master] || [string match spare_* [$inst getName]]} continue
  foreach pin [dict keys [dict get $register_clocks $master]] {
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "" && $net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
      dict set clock_nets [$net getName] 1
      set net [feeding_net $net]
    }
  }
}

# A spare flop's clock may hang on a leaf of its own, so its net counts
# when a clock net drives it through buffers.
proc on_clock_net {iterm} {
  global clock_nets
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
    if {[dict exists $clock_nets [$net getName]]} {
      return 1
    }
    set net [feeding_net $net]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Groups and their connections
# ----------------------------------------------------------------------------

set kinds {
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  inv   sg13g2_inv_1
  buf   sg13g2_buf_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
  a21o  sg13g2_a21o_1
  flop0 sg13g2_sdfrbpq_1
  flop1 sg13g2_sdfrbpq_1
  tielo sg13g2_tielo
  tiehi sg13g2_tiehi
}
set flop_inputs {D low SCD low SCE low RESET_B high CLK clock}

set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} $name -> group kind] || ![dict exists $kinds $kind]} {
    fault "$name does not name a group and a kind"
    continue
  }
  dict set groups [scan $group %d] $kind $inst
}
set group_ids [lsort -integer [dict keys $groups]]
set members_of {}
dict for {group members} $groups {
  dict for {kind inst} $members {
    dict set members_of [$inst getName] $group
  }
}
if {![llength $group_ids]} {
  fault "no spare groups"
}

foreach group $group_ids {
  set members [dict get $groups $group]
  dict for {kind master} $kinds {
    if {![dict exists $members $kind]} {
      fault "group $group has no $kind"
    } elseif {[[[dict get $members $kind] getMaster] getName] ne $master} {
      fault "spare_${group}_$kind is [[[dict get $members $kind] getMaster] getName], not $master"
      dict unset members $kind
    }
  }
  dict for {kind inst} $members {
    if {![$inst isPlaced]} {
      fault "[$inst getName] is not placed"
    }
  }

  # Tie nets
  set nets {low "" high ""}
  foreach {tie pin side} {tielo L_LO low tiehi L_HI high} {
    if {![dict exists $members $tie]} continue
    dict set nets $side [net_name [[dict get $members $tie] findITerm $pin]]
    if {[dict get $nets $side] eq ""} {
      fault "spare_${group}_$tie drives no net"
    }
  }

  # Inputs tied, outputs open
  dict for {kind inst} $members {
    if {$kind in {tielo tiehi}} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [net_name $iterm]
      if {[$iterm isOutputSignal]} {
        if {$net ne "" && ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]])} {
          fault "[$inst getName] $pin drives net $net"
        }
        continue
      }
      if {![$iterm isInputSignal]} continue
      set rule low
      if {[string match flop* $kind]} {
        if {![dict exists $flop_inputs $pin]} {
          fault "[$inst getName] has an input $pin that no rule covers"
          continue
        }
        set rule [dict get $flop_inputs $pin]
      }
      set where [expr {$net eq "" ? "no net" : "net $net"}]
      if {$rule eq "clock"} {
        if {![on_clock_net $iterm]} {
          fault "[$inst getName] $pin on $where, which is not a clock net"
        }
      } elseif {[dict get $nets $rule] eq ""} {
        fault "[$inst getName] $pin has no $rule tie in its group"
      } elseif {$net ne [dict get $nets $rule]} {
        fault "[$inst getName] $pin on $where, not on the $rule tie net [dict get $nets $rule]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Place and spread
# ----------------------------------------------------------------------------

# The centre is that of the members' bounding box, and the spread is the
# largest Manhattan distance from it to a member's own centre.
set centres {}
if {[llength $group_ids]} {
  puts [format "%-6s %6s %10s %10s %10s" group cells "x um" "y um" "spread um"]
}
foreach group $group_ids {
  set boxes [lmap inst [dict values [dict get $groups $group]] {
    if {![$inst isPlaced]} continue
    $inst getBBox
  }]
  if {![llength $boxes]} continue
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  set spread 0.0
  foreach box $boxes {
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    set spread [expr {max($spread, $distance)}]
  }
  dict set centres $group [list $x $y]
  puts [format "%-6d %6d %10.2f %10.2f %10.2f" $group [llength $boxes] [um $x] [um $y] [um $spread]]
  if {[um $spread] > $spread_limit} {
    fault [format "group %d spreads %.2f um, limit %.2f um" $group [um $spread] $spread_limit]
  }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Points every 10 um along each row's centre line and at its east end,
# each taken to its nearest group centre. The top's channels between
# partitions hold rows under hard placement blockages, where no spare can
# stand, so points inside such a blockage are left out.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} continue
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $centres]} {
  set step [expr {10.0 * $dbu}]
  set farthest {-1 0 0 "" -1}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set across [lmap blockage $blockages {
      if {$y <= [lindex $blockage 1] || $y >= [lindex $blockage 3]} continue
      set blockage
    }]
    set points {}
    for {set x [expr {double([$box xMin])}]} {$x < [$box xMax]} {set x [expr {$x + $step}]} {
      lappend points $x
    }
    lappend points [expr {double([$box xMax])}]
    foreach x $points {
      set blocked 0
      foreach blockage $across {
        if {$x > [lindex $blockage 0] && $x < [lindex $blockage 2]} {
          set blocked 1
        }
      }
      if {$blocked} continue
      set nearest Inf
      dict for {group centre} $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_group $group
        }
      }
      if {$nearest > [lindex $farthest 0]} {
        set farthest [list $nearest $x $y [$row getName] $nearest_group]
      }
    }
  }
  lassign $farthest distance x y row group
  if {$row eq ""} {
    fault "no standard-cell rows to measure the reach on"
  } else {
    set text [format "farthest row point (%.2f, %.2f) in %s, %.2f um from group %d, limit %.2f um" \
      [um $x] [um $y] $row [um $distance] $group $reach_limit]
    puts "reach: $text"
    if {[um $distance] > $reach_limit} {
      fault "reach $text"
    }
  }
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Fill and decap (spacer class), tap, endcap and antenna cells are not
# standard-cell area, nor are macros and blocks.
set spare_area  0.0
set spare_count 0
set cell_area   0.0
set cell_count  0
set excluded    {fill 0 tap 0 endcap 0 antenna 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[string match ENDCAP* $type]} {
    dict incr excluded endcap
    continue
  }
  if {![string match CORE* $type]} continue
  switch -- $type {
    CORE_SPACER      { dict incr excluded fill; continue }
    CORE_WELLTAP     { dict incr excluded tap; continue }
    CORE_ANTENNACELL { dict incr excluded antenna; continue }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[dict exists $members_of [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set total [expr {$spare_area + $cell_area}]
set share [expr {$total > 0 ? 100.0 * $spare_area / $total : 0.0}]
puts [format "area: %d spare cells %.1f um2, %d other standard cells %.1f um2" \
  $spare_count $spare_area $cell_count $cell_area]
puts [format "area: excluded %d fill and decap, %d tap, %d endcap and %d antenna cells" \
  [dict get $excluded fill] [dict get $excluded tap] [dict get $excluded endcap] [dict get $excluded antenna]]
set text [format "spare share %.2f%% of %.1f um2 standard-cell area, limits %.2f%% to %.2f%%" \
  $share $total $share_low $share_high]
puts "area: $text"
if {$share < $share_low || $share > $share_high} {
  fault $text
}

# ----------------------------------------------------------------------------
# Verdict and spare list
# ----------------------------------------------------------------------------

set summary "$level: [llength $group_ids] groups, $spare_count spare cells, $faults"
append summary [expr {$faults == 1 ? " fault" : " faults"}]
if {$faults} {
  puts "FAIL spare_report $summary"
  exit 1
}

set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
set list [open $list_file w]
puts $list "# Spare cells of $level from $::env(CHECK_DEF)"
puts $list [format "%-6s %-20s %-18s %10s %10s %s" group instance master x_um y_um orient]
foreach group $group_ids {
  foreach kind [dict keys $kinds] {
    set inst [dict get $groups $group $kind]
    lassign [$inst getLocation] x y
    puts $list [format "%-6d %-20s %-18s %10.3f %10.3f %s" $group [$inst getName] \
      [[$inst getMaster] getName] [um $x] [um $y] [dict get $orients [$inst getOrient]]]
  }
}
close $list
puts "PASS spare_report $summary"
