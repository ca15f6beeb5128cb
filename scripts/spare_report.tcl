# ============================================================================
# spare_report.tcl : spare groups of a level and their list
# ============================================================================

source flow/common/setup.tcl

set spread_limit $::env(CHECK_SPARE_SPREAD)
set reach_limit  $::env(CHECK_SPARE_REACH)
set share_range  $::env(CHECK_SPARE_SHARE)
set tie_limit    $::env(CHECK_TIE_FANOUT)
set list_file    $::env(CHECK_OUT)
set lefs         [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
if {[llength $share_range] != 2 || ![string is double -strict [lindex $share_range 0]] \
    || ![string is double -strict [lindex $share_range 1]]} {
  error "spare_report: CHECK_SPARE_SHARE must be two percentages, low and high, not '$share_range'"
}
lassign $share_range share_low share_high
if {![string is integer -strict $tie_limit] || $tie_limit < 1} {
  error "spare_report: CHECK_TIE_FANOUT must be a pin count, not '$tie_limit'"
}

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net is driven by a cell output or by an input port of the level.
proc driven {net} {
  if {[driver_of $net] ne ""} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# Sink pins of a net as {cells diodes}; an output port counts as a cell.
# Antenna diodes count as loads, as the Liberty's default fan-out load
# gives every input pin one, although sign-off's electrical check leaves
# them out. They are reported apart, so sign-off's figure is the cells.
proc net_loads {net} {
  set cells  0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    } else {
      incr cells
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr cells
    }
  }
  list $cells $diodes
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
# Tie nets
# ----------------------------------------------------------------------------

set tie_masters {sg13g2_tielo {L_LO low} sg13g2_tiehi {L_HI high}}
set ties     {}
set tie_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_masters $master]} continue
  lassign [dict get $tie_masters $master] pin side
  set net [[$inst findITerm $pin] getNet]
  dict set ties [$inst getName] $net
  if {$net ne "NULL"} {
    dict set tie_nets [$net getName] $side
  }
}

# ----------------------------------------------------------------------------
# Reset and scan enable trees
# ----------------------------------------------------------------------------

# The trees are held to the library's default fan-out limit, since no
# cell sets its own.
set library [dict get $cell_corners typ]
set channel [open $cell_dir/lib/$library.lib]
set lib_head [read $channel 4000]
close $channel
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $lib_head -> tree_limit]} {
  error "spare_report: no default_max_fanout in $library"
}
set tree_limit [expr {int($tree_limit)}]
puts "tree: fan-out limit $tree_limit, the default_max_fanout of $library"

# Buffers and inverters by master, with their input pin and whether they
# invert
set repeaters {}
set clock_gates {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_clock_gate]} {
    dict set clock_gates [get_name $cell] 1
  }
  set inverter [get_property $cell is_inverter]
  if {![get_property $cell is_buffer] && !$inverter} continue
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] eq "input"} {
      dict set repeaters [get_name $cell] [list [get_name $port] $inverter]
    }
  }
}

# The repeater's input net behind a net and whether it inverts, or an
# empty list
proc repeater_input {net} {
  global repeaters
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $repeaters $master]} {
    return {}
  }
  lassign [dict get $repeaters $master] pin inverter
  set input [[$inst findITerm $pin] getNet]
  if {$input eq "NULL"} {
    return {}
  }
  list $input $inverter
}

# A tree is every net from which a reset or scan enable pin outside the
# spare groups is reached through buffers and inverters, kept with its
# polarity (0 where it equals that of the pins). Tie nets end a walk, so
# that a flop tied out of reset does not make its tie a tree net. The
# partitions' own reset and scan enable ports count as such pins at the top.
set tree_pins {reset {RESET_B rst_n} scan_en {SCE scan_en}}
set trees {reset {} scan_en {}}

proc mark_tree {tree net} {
  global trees tie_nets
  set polarity 0
  while {$net ne "NULL" && ![dict exists $tie_nets [$net getName]]} {
    if {[dict exists $trees $tree [$net getName] $polarity]} return
    dict set trees $tree [$net getName] $polarity 1
    set behind [repeater_input $net]
    if {![llength $behind]} return
    lassign $behind net inverter
    set polarity [expr {$polarity ^ $inverter}]
  }
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  dict for {tree pins} $tree_pins {
    if {$tree eq "scan_en" && [dict exists $clock_gates $master]} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      mark_tree $tree [$iterm getNet]
    }
  }
}

# Polarity at which a net reaches a tree through repeaters, spare ones
# included: 0 as the tree's pins, 1 inverted, -1 not at all
proc tree_polarity {tree net} {
  global trees
  set polarity 0
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "" || $net eq "NULL"} {
      return -1
    }
    if {[dict exists $trees $tree [$net getName]]} {
      if {[dict exists $trees $tree [$net getName] $polarity]} {
        return 0
      }
      return 1
    }
    set behind [repeater_input $net]
    if {![llength $behind]} {
      return -1
    }
    lassign $behind net inverter
    set polarity [expr {$polarity ^ $inverter}]
  }
  return -1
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
set states      {}
set connections {}
set tree_users  {}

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

  # Used or free. A gate or flop is used once its output drives a load or
  # an input leaves its tie net for another net; a tie is used once it
  # drives a pin outside its group.
  dict for {kind inst} $members {
    set name [$inst getName]
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || (![$iterm isInputSignal] && ![$iterm isOutputSignal])} continue
      if {$kind in {tielo tiehi}} {
        foreach sink [$net getITerms] {
          set other [[$sink getInst] getName]
          if {$other ne $name && (![dict exists $members_of $other] || [dict get $members_of $other] != $group)} {
            set used 1
          }
        }
        if {[llength [$net getBTerms]]} {
          set used 1
        }
      } elseif {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          set used 1
        }
      } elseif {[$iterm isInputSignal]} {
        set pin  [[$iterm getMTerm] getName]
        set rule [expr {[string match flop* $kind] && [dict exists $flop_inputs $pin] ? [dict get $flop_inputs $pin] : "low"}]
        if {$rule ne "clock" && [$net getName] ne [dict get $nets $rule]} {
          set used 1
        }
      }
    }
    dict set states $name [expr {$used ? "used" : "free"}]
    dict set connections $name [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [net_name $iterm]
      format "%s=%s" [[$iterm getMTerm] getName] [expr {$net eq "" ? "-" : $net}]
    }]
  }

  # Free spares: inputs tied, outputs open
  dict for {kind inst} $members {
    if {$kind in {tielo tiehi} || [dict get $states [$inst getName]] eq "used"} continue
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

  # Used spares: every input driven, the output driving a load alone, and
  # a flop's clock, reset and scan enable on their trees or ties
  dict for {kind inst} $members {
    set name [$inst getName]
    if {$kind in {tielo tiehi} || [dict get $states $name] eq "free"} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL" || [tcl::mathop::+ {*}[net_loads $net]] == 0} {
          fault "$name is used, but its $pin drives no load"
          continue
        }
        set drivers [lmap other [$net getITerms] {
          if {![$other isOutputSignal] || [$other getInst] eq $inst} continue
          [$other getInst] getName
        }]
        if {[llength $drivers]} {
          fault "$name $pin drives net [$net getName] beside [join $drivers {, }]"
        }
        continue
      }
      if {![$iterm isInputSignal]} continue
      if {$net eq "NULL"} {
        fault "$name is used, but its $pin floats on no net"
        continue
      }
      set net_name [$net getName]
      if {![driven $net]} {
        fault "$name $pin on net $net_name, which has no driver"
        continue
      }
      foreach tree [dict keys $trees] {
        if {[tree_polarity $tree $net] >= 0} {
          dict lappend tree_users [list $tree $net_name] "$name/$pin"
        }
      }
      set tie [expr {[dict exists $tie_nets $net_name] ? [dict get $tie_nets $net_name] : ""}]
      if {![string match flop* $kind]} continue
      switch -- $pin {
        CLK {
          if {![on_clock_net $iterm]} {
            fault "$name CLK on net $net_name, which is not a clock net"
          }
        }
        RESET_B {
          if {[tree_polarity reset $net] != 0 && $tie ne "high"} {
            fault "$name RESET_B on net $net_name, which is neither a reset tree net nor tied high"
          }
        }
        SCE {
          if {[tree_polarity scan_en $net] != 0 && $tie ne "low"} {
            fault "$name SCE on net $net_name, which is neither a scan_en tree net nor tied low"
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Used and free spares
# ----------------------------------------------------------------------------

set kind_counts {}
foreach kind [dict keys $kinds] {
  dict set kind_counts $kind {used 0 free 0}
}
if {[llength $group_ids]} {
  puts [format "%-6s %5s %5s  %s" group used free "used cells"]
}
foreach group $group_ids {
  set used_kinds {}
  dict for {kind inst} [dict get $groups $group] {
    set state [dict get $states [$inst getName]]
    dict with kind_counts $kind { incr $state }
    if {$state eq "used"} {
      lappend used_kinds $kind
    }
  }
  set count [dict size [dict get $groups $group]]
  puts [string trimright [format "%-6d %5d %5d  %s" $group [llength $used_kinds] \
    [expr {$count - [llength $used_kinds]}] [join $used_kinds]]]
}
puts [format "%-6s %5s %5s" kind used free]
set used_total 0
dict for {kind count} $kind_counts {
  puts [format "%-6s %5d %5d" $kind [dict get $count used] [dict get $count free]]
  incr used_total [dict get $count used]
}
puts "spares: $used_total used, [expr {[dict size $states] - $used_total}] free"

# ----------------------------------------------------------------------------
# Tie fan-out
# ----------------------------------------------------------------------------

# Every tie cell of the level, the flow's own as well as the spares'
set worst {-1 "" 0}
dict for {name net} $ties {
  lassign {0 0} cells diodes
  if {$net ne "NULL"} {
    lassign [net_loads $net] cells diodes
  }
  set loads [expr {$cells + $diodes}]
  if {$loads > $tie_limit} {
    fault "tie $name drives $loads pins ($diodes diodes) on net [$net getName], limit $tie_limit"
  }
  if {$loads > [lindex $worst 0]} {
    set worst [list $loads $name $diodes]
  }
}
if {[dict size $ties]} {
  lassign $worst loads name diodes
  puts "tie: [dict size $ties] tie cells, worst $name with $loads pins ($diodes diodes), limit $tie_limit"
} else {
  puts "tie: no tie cells"
}

# ----------------------------------------------------------------------------
# Tree loads
# ----------------------------------------------------------------------------

# Each tree as a whole is reported, and each of its nets that a used
# spare connects to is held to the fan-out limit.
dict for {tree nets} $trees {
  set fullest {-1 "" 0}
  set full    0
  set diode_count 0
  foreach net_name [dict keys $nets] {
    lassign [net_loads [$block findNet $net_name]] cells diodes
    set loads [expr {$cells + $diodes}]
    incr diode_count $diodes
    if {$loads >= $tree_limit} {
      incr full
    }
    if {$loads > [lindex $fullest 0]} {
      set fullest [list $loads $net_name $diodes]
    }
  }
  if {[dict size $nets]} {
    lassign $fullest loads net_name diodes
    puts "tree: $tree: [dict size $nets] nets, $full with $tree_limit loads or more,\
      fullest $net_name with $loads loads ($diodes diodes), diodes on the tree: $diode_count"
  } else {
    puts "tree: $tree: no nets"
  }
}
if {[dict size $tree_users]} {
  dict for {key pins} $tree_users {
    lassign $key tree net_name
    lassign [net_loads [$block findNet $net_name]] cells diodes
    set loads [expr {$cells + $diodes}]
    set text "$tree net $net_name drives $loads loads ($cells cells, $diodes diodes), limit $tree_limit,\
      spare pins [join $pins {, }]"
    puts "tree: $text"
    if {$loads > $tree_limit} {
      fault $text
    }
  }
} else {
  puts "tree: no used spare on a reset or scan_en tree net"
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
# Tree room
# ----------------------------------------------------------------------------

# The nearest net of each tree that can take one more load, measured from
# a group's center to the nearest cell pin on the net
set room {}
dict for {tree nets} $trees {
  set candidates {}
  dict for {net_name polarities} $nets {
    if {![dict exists $polarities 0]} continue
    set net [$block findNet $net_name]
    set loads [tcl::mathop::+ {*}[net_loads $net]]
    if {$loads >= $tree_limit} continue
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $points]} {
      lappend candidates [list $net_name $loads $points]
    }
  }
  dict for {group centre} $centres {
    lassign $centre x y
    set nearest {Inf "" 0}
    foreach candidate $candidates {
      lassign $candidate net_name loads points
      foreach {px py} $points {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < [lindex $nearest 0]} {
          set nearest [list $distance $net_name $loads]
        }
      }
    }
    dict set room $group $tree $nearest
  }
}
if {[dict size $room]} {
  puts [format "%-6s %-8s %-32s %6s %12s" group tree "nearest net with room" loads "distance um"]
}
dict for {group trees_room} $room {
  dict for {tree nearest} $trees_room {
    lassign $nearest distance net_name loads
    if {$net_name eq ""} {
      puts [format "%-6d %-8s %-32s" $group $tree none]
    } else {
      puts [format "%-6d %-8s %-32s %6d %12.2f" $group $tree $net_name $loads [um $distance]]
    }
  }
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
puts $list "# A used cell lists its pins and nets; a free one stays as the group left it."
puts $list [format "%-6s %-20s %-18s %10s %10s %-6s %-5s %s" group instance master x_um y_um orient state connections]
foreach group $group_ids {
  foreach kind [dict keys $kinds] {
    set inst [dict get $groups $group $kind]
    lassign [$inst getLocation] x y
    set state [dict get $states [$inst getName]]
    set line [format "%-6d %-20s %-18s %10.3f %10.3f %-6s %-5s %s" $group [$inst getName] \
      [[$inst getMaster] getName] [um $x] [um $y] [dict get $orients [$inst getOrient]] $state \
      [expr {$state eq "used" ? [join [dict get $connections [$inst getName]]] : ""}]]
    puts $list [string trimright $line]
  }
}
puts $list ""
puts $list "# Nearest tree net with room for one more load, limit $tree_limit, from each group's center"
puts $list [format "%-6s %-8s %-32s %6s %12s" group tree net loads distance_um]
dict for {group trees_room} $room {
  dict for {tree nearest} $trees_room {
    lassign $nearest distance net_name loads
    if {$net_name ne ""} {
      puts $list [format "%-6d %-8s %-32s %6d %12.2f" $group $tree $net_name $loads [um $distance]]
    }
  }
}
close $list
puts "PASS spare_report $summary"
