# ============================================================================
# patch.tcl : release 2.1 logic wired onto the 2.0 spare cells
# ============================================================================

source flow/trg_top_21/setup.tcl

read_db $start_dir/6_final.odb
source $build_dir/taps.tcl

set block   [ord::get_db_block]
set dbu     [expr {double([$block getDbUnitsPerMicron])}]
set reports $build_dir/reports
file mkdir $reports

# Cells of each cone, as role, spare kind and pins. A pin names a signal
# of the 2.0 netlist (tap:NAME, the nearest net that taps.py found for
# it), a net of the patch (new:NAME), the net that fed a changed flop's
# data pin in 2.0 (old:INSTANCE) or the input of the inverter that drove
# it (old_n:INSTANCE), or the group's tie nets (LOW, HIGH).
# A cell with @near NAME is placed by the nearest net that carries the
# signal NAME, so that a copy of it is made at its source, and one with
# @near anchor by the cone's anchor.
# An output on d:INSTANCE takes over that flop's data pin, and one on
# n:INSTANCE the input of the inverter that drives it, whose output net
# then keeps its wires. A flop's clock stays on its leaf, and its reset
# and scan pins are joined below.
set patch_cones {
  revision {
    anchors {u_cfg_ctrl.response_data[0]$_DFFE_PN0P_ u_cfg_ctrl.response_data[9]$_DFFE_PN0P_}
    cells {
      address_0    buf   {A tap:address_0 X new:eco_address_0 @near address_0}
      address_3_n  nand2 {A tap:address_1 B new:eco_address_0 Y new:eco_address_3_n @near anchor}
      read_3       nor2  {A new:eco_address_3_n B tap:response_load_n Y new:eco_read_3}
      revision     a21o  {A1 tap:register_path A2 new:eco_read_3 B1 LOW X new:eco_revision}
      data_0       xor2  {A old:u_cfg_ctrl.response_data[0]$_DFFE_PN0P_ B new:eco_revision X d:u_cfg_ctrl.response_data[0]$_DFFE_PN0P_}
      data_9       mux2  {S new:eco_revision A0 old:u_cfg_ctrl.response_data[9]$_DFFE_PN0P_ A1 HIGH X d:u_cfg_ctrl.response_data[9]$_DFFE_PN0P_}
    }
  }
  sequence {
    anchors {u_out_fmt.cand_data[25]$_DFF_PN0_ u_out_fmt.cand_data[26]$_DFF_PN0_
             u_out_fmt.cand_data[27]$_DFF_PN0_ u_out_fmt.cand_data[28]$_DFF_PN0_}
    cells {
      sequence_0   flop  {D new:eco_sequence_next_0 Q new:eco_sequence_0}
      sequence_1   flop  {D new:eco_sequence_next_1 Q new:eco_sequence_1}
      sequence_2   flop  {D new:eco_sequence_next_2 Q new:eco_sequence_2}
      sequence_3   flop  {D new:eco_sequence_next_3 Q new:eco_sequence_3}
      record_0     buf   {A tap:record_0 X new:eco_record_0}
      next_0       xor2  {A new:eco_sequence_0 B tap:record_2 X new:eco_sequence_next_0}
      carry_1      mux2  {S tap:record_2 A0 LOW A1 new:eco_sequence_0 X new:eco_carry_1}
      next_1       xor2  {A new:eco_sequence_1 B new:eco_carry_1 X new:eco_sequence_next_1}
      carry_2      mux2  {S new:eco_carry_1 A0 LOW A1 new:eco_sequence_1 X new:eco_carry_2}
      next_2       xor2  {A new:eco_sequence_2 B new:eco_carry_2 X new:eco_sequence_next_2}
      carry_3_n    nand2 {A new:eco_carry_2 B new:eco_sequence_2 Y new:eco_carry_3_n}
      sequence_3_n inv   {A new:eco_sequence_3 Y new:eco_sequence_3_n}
      next_3       mux2  {S new:eco_carry_3_n A0 new:eco_sequence_3_n A1 new:eco_sequence_3 X new:eco_sequence_next_3}
      word_25      a21o  {A1 new:eco_record_0 A2 new:eco_sequence_0 B1 old:u_out_fmt.cand_data[25]$_DFF_PN0_ X d:u_out_fmt.cand_data[25]$_DFF_PN0_}
      word_26      a21o  {A1 new:eco_record_0 A2 new:eco_sequence_1 B1 old:u_out_fmt.cand_data[26]$_DFF_PN0_ X d:u_out_fmt.cand_data[26]$_DFF_PN0_}
      word_27      a21o  {A1 new:eco_record_0 A2 new:eco_sequence_2 B1 old:u_out_fmt.cand_data[27]$_DFF_PN0_ X d:u_out_fmt.cand_data[27]$_DFF_PN0_}
      word_28_n    nand2 {A new:eco_record_0 B new:eco_sequence_3 Y new:eco_word_28_n}
      word_28_and  nand2 {A old_n:u_out_fmt.cand_data[28]$_DFF_PN0_ B new:eco_word_28_n Y new:eco_word_28_and}
      word_28      inv   {A new:eco_word_28_and Y n:u_out_fmt.cand_data[28]$_DFF_PN0_}
    }
  }
}

# ----------------------------------------------------------------------------
# The patch against the comparison of the two syntheses
# ----------------------------------------------------------------------------

# Every register that the comparison finds changed must have its data pin
# taken over by the patch, and every new register must have a flop.
set changed_registers {}
set new_registers 0
set cones_file [open $build_dir/synth/cones.txt]
while {[gets $cones_file line] >= 0} {
  if {[regexp {^cones: (changed|function) (\S+)} $line -> kind name]} {
    lappend changed_registers $name
  } elseif {[regexp {^cones: new } $line]} {
    incr new_registers
  }
}
close $cones_file
set taken {}
set flop_cells 0
foreach {cone spec} $patch_cones {
  foreach {role kind pins} [dict get $spec cells] {
    if {$kind eq "flop"} { incr flop_cells }
    dict for {pin signal} $pins {
      if {[regexp {^(d|n):(.*)$} $signal -> _ name]} { lappend taken $name }
    }
  }
}
if {[lsort $changed_registers] ne [lsort $taken] || $new_registers != $flop_cells} {
  error "patch: the comparison gives changed registers {$changed_registers} and $new_registers new ones, the patch takes {$taken} and has $flop_cells flops"
}
puts "patch: [llength $taken] changed and $flop_cells new registers, as the comparison of the syntheses gives"

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest pin of a net to a point, by Manhattan distance
proc net_distance {net point} {
  set best 1e18
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [center [$iterm getInst]] $point])}]
  }
  return $best
}

# The library's fan-out limit, which every tapped and tree net keeps
set fanout_limit 8

proc sinks {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# Layers that a net's wires use, vias by their cut layer
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
      }
    } else {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} { lappend layers $layer }
    }
  }
  return $layers
}

# A net that the change reroutes must lie on the layers that it may alter,
# since its old wires are removed whole.
proc within_change_layers {net} {
  global change_layers
  foreach layer [wire_layers $net] {
    if {$layer ni $change_layers} { return 0 }
  }
  return 1
}

# A net driven by a tie cell, as a free spare's inputs are
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The driver of the eligible net that carries a signal, nearest a point
proc tap_driver {signal point} {
  global taps fanout_limit
  set block [ord::get_db_block]
  set best ""
  set best_distance 1e18
  foreach name [dict get $taps $signal] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [sinks $net] >= $fanout_limit || ![within_change_layers $net]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set d [distance [center [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best [$iterm getInst]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "patch: no net of $signal in the layout"
  }
  return $best
}

# Every net whose pins change is listed, so that its wires are redone.
set changed_nets [dict create]
proc touch {net} {
  global changed_nets
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] $net
  }
}

# Spare gates and their tie nets are held against repair; the hold is
# lifted for each connection and put back after it.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} { $other setDoNotTouch 0 }
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

# ----------------------------------------------------------------------------
# Free spares of the 2.0 list
# ----------------------------------------------------------------------------

set spare_list $start_dir/reports/spares.txt
set free_spares [dict create]
set list_file [open $spare_list]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line] || [lindex $line 0] eq "group" || [llength $line] < 6} continue
  lassign $line group instance master x y orient state
  if {$state ni {"" free}} continue
  if {![regexp {^spare_[0-9]+_([a-z0-9]+)$} $instance -> kind]} {
    error "patch: $instance in $spare_list names no spare kind"
  }
  set inst [find_inst $instance]
  if {[[$inst getMaster] getName] ne $master} {
    error "patch: $instance is [[$inst getMaster] getName] in the layout, $master in $spare_list"
  }
  regsub {[01]$} $kind "" kind
  dict lappend free_spares $kind [list $inst $group]
}
close $list_file
puts "patch: free spares [dict map {kind cells} $free_spares {llength $cells}]"

# The nearest free spare of a kind to a point
proc take_spare {kind point} {
  global free_spares
  set best ""
  set best_distance 1e18
  set index 0
  foreach entry [dict get $free_spares $kind] {
    set d [distance [center [lindex $entry 0]] $point]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  if {$best eq ""} {
    error "patch: no free $kind left"
  }
  set entry [lindex [dict get $free_spares $kind] $best]
  dict set free_spares $kind [lreplace [dict get $free_spares $kind] $best $best]
  return $entry
}

# ----------------------------------------------------------------------------
# Cones onto spares
# ----------------------------------------------------------------------------

set used_cells {}
set new_nets [dict create]
set report [open $reports/patch_cells.txt w]
puts $report [format "%-10s %-13s %-18s %6s %10s %10s  %s" cone role instance group "x um" "y um" pins]

foreach {cone spec} $patch_cones {
  set anchors [lmap name [dict get $spec anchors] { find_inst $name }]
  set sum_x 0
  set sum_y 0
  foreach inst $anchors {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set anchor [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
  puts [format "patch: cone %s at (%.1f, %.1f) um" $cone [um [lindex $anchor 0]] [um [lindex $anchor 1]]]

  # The old data nets are read before any pin moves.
  set old_nets [dict create]
  set old_inverted [dict create]
  foreach {role kind pins} [dict get $spec cells] {
    dict for {pin signal} $pins {
      if {[regexp {^(old|old_n|d|n):(.*)$} $signal -> _ name]} {
        set net [[[find_inst $name] findITerm D] getNet]
        dict set old_nets $name $net
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match sg13g2_inv_* [[$driver getMaster] getName]]} {
          dict set old_inverted $name [[$driver findITerm A] getNet]
        }
      }
    }
  }

  foreach {role kind pins} [dict get $spec cells] {

    # A cell goes to the nearest free spare of its kind to the pins that it
    # joins and that are already placed, else to the cone's anchor.
    set points {}
    set near_points {}
    dict for {pin signal} $pins {
      if {$pin eq "@near" && $signal eq "anchor"} {
        lappend near_points $anchor
      } elseif {$pin eq "@near"} {
        lappend near_points [center [tap_driver $signal $anchor]]
      } elseif {[regexp {^(old|old_n|d|n):(.*)$} $signal -> _ name]} {
        lappend points [center [find_inst $name]]
      } elseif {[regexp {^new:(.*)$} $signal -> name] && [dict exists $new_nets $name]} {
        foreach iterm [[dict get $new_nets $name] getITerms] {
          lappend points [center [$iterm getInst]]
        }
      }
    }
    if {[llength $near_points]} {
      set points $near_points
    }
    set point $anchor
    if {[llength $points]} {
      set sum_x 0
      set sum_y 0
      foreach xy $points {
        set sum_x [expr {$sum_x + [lindex $xy 0]}]
        set sum_y [expr {$sum_y + [lindex $xy 1]}]
      }
      set point [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    lassign [take_spare $kind $point] inst group
    set place [center $inst]
    set low  [[[find_inst spare_${group}_tielo] findITerm L_LO] getNet]
    set high [[[find_inst spare_${group}_tiehi] findITerm L_HI] getNet]
    set text {}
    dict for {pin signal} $pins {
      if {[string match @* $pin]} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch: [$inst getName] has no pin $pin"
      }
      switch -regexp -matchvar match -- $signal {
        {^tap:(.*)$} {
          set net ""
          set best 1e18
          foreach name [dict get $taps [lindex $match 1]] {
            set candidate [$block findNet $name]
            if {$candidate eq "NULL" || [sinks $candidate] >= $fanout_limit || ![within_change_layers $candidate]} continue
            set d [net_distance $candidate $place]
            if {$d < $best} {
              set net $candidate
              set best $d
            }
          }
          if {$net eq ""} {
            error "patch: no net of [lindex $match 1] in the layout"
          }
        }
        {^new:(.*)$} {
          set name [lindex $match 1]
          if {![dict exists $new_nets $name]} {
            dict set new_nets $name [odb::dbNet_create $block $name]
          }
          set net [dict get $new_nets $name]
        }
        {^old:(.*)$} {
          set net [dict get $old_nets [lindex $match 1]]
        }
        {^old_n:(.*)$} {
          if {![dict exists $old_inverted [lindex $match 1]]} {
            error "patch: no inverter drives the data pin of [lindex $match 1]"
          }
          set net [dict get $old_inverted [lindex $match 1]]
        }
        {^d:(.*)$} {
          set net [odb::dbNet_create $block eco_$role]
          reconnect [[find_inst [lindex $match 1]] findITerm D] $net
        }
        {^n:(.*)$} {
          set data [[[find_inst [lindex $match 1]] findITerm D] getNet]
          set inverter ""
          foreach driver [$data getITerms] {
            if {[$driver isOutputSignal]} { set inverter [$driver getInst] }
          }
          if {$inverter eq "" || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
            error "patch: no inverter drives the data pin of [lindex $match 1]"
          }
          set net [odb::dbNet_create $block eco_$role]
          reconnect [$inverter findITerm A] $net
        }
        {^LOW$}  { set net $low }
        {^HIGH$} { set net $high }
        default  { error "patch: $signal is no signal" }
      }
      reconnect $iterm $net
      lappend text "$pin=[$net getName]"
    }
    lappend used_cells [list $cone $role $inst $group]
    puts $report [format "%-10s %-13s %-18s %6d %10.2f %10.2f  %s" $cone $role [$inst getName] $group \
      [um [lindex $place 0]] [um [lindex $place 1]] [join $text " "]]
  }
}

# ----------------------------------------------------------------------------
# Reset, scan enable and scan chain of the used flops
# ----------------------------------------------------------------------------

# Nets of a pin kind on flops outside the spare groups, driven by a
# buffer or inverter of a tree, never by a tie cell
proc tree_nets {pin} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict values $nets
}

# The nearest tree net that has room for one more sink
proc tree_net_with_room {nets point} {
  global fanout_limit
  set best ""
  set best_distance 1e18
  foreach net $nets {
    if {[sinks $net] >= $fanout_limit || ![within_change_layers $net]} continue
    set d [net_distance $net $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "patch: no tree net with room"
  }
  return $best
}

set reset_nets [tree_nets RESET_B]
set enable_nets [tree_nets SCE]
puts "patch: [llength $reset_nets] reset and [llength $enable_nets] scan enable tree nets"

set flops [lmap entry $used_cells { if {[lindex $entry 2] ne "" && [string match *flop* [[lindex $entry 2] getName]]} { lindex $entry 2 } else continue }]
foreach flop $flops {
  set place [center $flop]
  reconnect [$flop findITerm RESET_B] [tree_net_with_room $reset_nets $place]
  reconnect [$flop findITerm SCE] [tree_net_with_room $enable_nets $place]
  puts [format "patch: %s reset %s, scan enable %s" [$flop getName] \
    [[[$flop findITerm RESET_B] getNet] getName] [[[$flop findITerm SCE] getNet] getName]]
}

# Scan neighbours of a cell in its chain: the driver of its scan data
# input, and the load that takes its output as scan data. Repeaters are
# passed, and a chain segment ends at a port or a partition pin.
proc scan_input {inst} {
  foreach pin {SCD D A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return none
}

proc scan_load {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
    set repeaters {}
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" || [[$inst getMaster] isBlock] || [string match sg13g2_dll* $master]} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

proc ranks_before {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}

proc is_chain_end {inst} {
  expr {$inst eq "" || [[$inst getMaster] isBlock]}
}

# Flops of the segment that holds a chain flop, and the segment's ends
proc segment_of {inst} {
  set count 1
  set cell $inst
  for {set step 0} {$step < 5000} {incr step} {
    set net [scan_input $cell]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set cell [scan_driver $net]
    if {[is_chain_end $cell]} break
    if {[string match sg13g2_sdfrbpq* [[$cell getMaster] getName]]} { incr count }
  }
  set start [expr {$net eq "NULL" ? "none" : ([llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : [driver_pin $net])}]
  set cell $inst
  for {set step 0} {$step < 5000} {incr step} {
    set net [[$cell findITerm [expr {[$cell findITerm Q] ne "NULL" ? "Q" : "X"}]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set cell [scan_load $net]
    if {[is_chain_end $cell]} break
    if {[string match sg13g2_sdfrbpq* [[$cell getMaster] getName]]} { incr count }
  }
  return [list $start $count]
}

# Each used flop goes into a chain of its own, ahead of a chain flop
# within 150 um, since the segments in one place of every chain differ by
# one flop at most. Of those, the flop with the shortest segment is taken,
# then one on the same clock leaf, whose shift hop sees no skew between
# leaves, then the nearest.
set chain_reach [expr {150 * $dbu}]
set chain_flops [lmap inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set inst
}]
set chains_used {}
foreach flop $flops {
  set leaf [[$flop findITerm CLK] getNet]
  set place [center $flop]
  set next ""
  set best {1e18 1 1e18}
  foreach inst $chain_flops {
    set d [distance [center $inst] $place]
    if {$d > $chain_reach} continue
    set hop [[$inst findITerm SCD] getNet]
    if {$hop eq "NULL" || [tied_low $hop] || [llength [$hop getBTerms]] || ![within_change_layers $hop]} continue
    lassign [segment_of $inst] start length
    if {$start in $chains_used} continue
    set rank [list $length [expr {[[$inst findITerm CLK] getNet] ne $leaf}] $d]
    if {[ranks_before $rank $best]} {
      set next $inst
      set best $rank
      set next_start $start
    }
  }
  if {$next eq ""} {
    error "patch: no chain flop of an unused chain within 150 um of [$flop getName]"
  }
  lappend chains_used $next_start
  set hop [[$next findITerm SCD] getNet]
  reconnect [$flop findITerm SCD] $hop
  reconnect [$next findITerm SCD] [[$flop findITerm Q] getNet]
  puts [format "patch: %s into the chain from %s, segment of %d flops, ahead of %s, %s leaf, %.1f um" \
    [$flop getName] $next_start [lindex $best 0] [$next getName] [expr {[lindex $best 1] ? "another" : "same"}] [um [lindex $best 2]]]
}

# ----------------------------------------------------------------------------
# Clocks of the used flops
# ----------------------------------------------------------------------------

# Each used flop must sit on a leaf of the free-running clock: a clock
# gate between the root and the leaf would stop the count.
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {sg13g2_(buf|inv)_} $master]} {
      error "patch: [$flop getName] is clocked through $master [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[$block findBTerm [$net getName]] eq "NULL"} {
    error "patch: the clock of [$flop getName] does not start at a port"
  }
}

# ----------------------------------------------------------------------------
# Changed nets lose their wires
# ----------------------------------------------------------------------------

set held_layer_nets {}
foreach name [lsort [dict keys $changed_nets]] {
  if {![within_change_layers [dict get $changed_nets $name]]} {
    lappend held_layer_nets "$name ([lsort [wire_layers [dict get $changed_nets $name]]])"
  }
}
if {[llength $held_layer_nets]} {
  error "patch: changed nets with wires on held layers: [join $held_layer_nets {, }]"
}

set changed_file [open $reports/changed_nets.txt w]
puts $changed_file "# Nets whose connections the change alters; only these are routed again"
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  set wire [$net getWire]
  set layers {}
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} { lappend layers $layer }
    }
    odb::dbWire_destroy $wire
  }
  puts $changed_file [format "%-48s %3d  %s" $name [llength [$net getITerms]] [lsort $layers]]
}
close $changed_file
close $report
puts "patch: [llength $used_cells] spare cells used, [dict size $changed_nets] nets changed"

save_stage $build_dir 7_1_patch
