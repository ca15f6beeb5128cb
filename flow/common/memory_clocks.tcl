# ============================================================================
# memory_clocks.tcl : planned clock arrival at the memory clock pins
# ============================================================================

# A memory read leaves little of the period beside the memory's access
# time, so each memory clock pin is clocked ahead of its read registers.
# After the tree is built, the pin moves from its leaf net to a net above
# it in the tree.

proc memory_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 5 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "memory clocks: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Mean clock arrival at the registers that capture the memory's outputs
proc read_register_arrival {cell} {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock_pins {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set register [get_cells -of_objects $pin]
    lappend clock_pins {*}[get_pins -quiet -of_objects $register -filter "is_register_clock"]
  }
  set clock_pins [lsort -unique $clock_pins]
  if {![llength $clock_pins]} {
    error "memory clocks: [get_full_name $cell] has no read register"
  }
  set total 0.0
  foreach pin $clock_pins { set total [expr {$total + [memory_arrival $pin]}] }
  list [expr {$total / [llength $clock_pins]}] [llength $clock_pins]
}

# The nets above a clock net, through the tree builder's buffers only, so
# that the H-tree and its taps stay balanced
proc nets_above {net depth} {
  set found {}
  while {[llength $found] < $depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    lappend found $net
  }
  return $found
}

# The net at the head of a tree of the tree builder: a tap's net, a clock
# gate's output or the clock pin's net
proc tree_head {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Nets of the same tree within reach of a pin, beside those above it. A
# net behind a clock gate, or below another tap, is never taken.
proc nets_near {iterm reach} {
  set head [tree_head [$iterm getNet]]
  lassign [$iterm getAvgXY] found x y
  set limit [ord::microns_to_dbu $reach]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    lassign [$inst getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > $limit} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [tree_head $net] eq $head} { lappend nets $net }
  }
  return $nets
}

proc sink_count {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# A leaf buffer left without loads is taken out, with its net.
proc drop_empty_leaf {net} {
  if {[sink_count $net] > 0} return
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set above [[$inst findITerm A] getNet]
  puts "memory clocks: [$inst getName] drives nothing now and is taken out"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$above ne "NULL"} { drop_empty_leaf $above }
}

# Each macro's BIST clock pin is tied in its wrapper to the clock pin of
# the same port, and the tree builder may hang the two on different
# leaves. The BIST pin joins the leaf of its port's clock pin, so that the
# skew target covers both with one arrival.
proc join_bist_clock_pins {srams} {
  set block [ord::get_db_block]
  set joined 0
  set moved 0
  set memories [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $srams} continue
    set inst
  }]
  foreach inst $memories {
    foreach port {A B} {
      set clock [$inst findITerm ${port}_CLK]
      set bist  [$inst findITerm ${port}_BIST_CLK]
      if {$clock eq "NULL" || $bist eq "NULL"} continue
      set leaf [$clock getNet]
      set net  [$bist getNet]
      if {$leaf eq "NULL" || $net eq "NULL"} {
        error "memory clocks: [$inst getName] has an open ${port}_CLK or ${port}_BIST_CLK"
      }
      incr joined
      if {$net eq $leaf} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        error "memory clocks: [$inst getName]/${port}_BIST_CLK is on [$net getName], not on the clock tree"
      }
      $bist disconnect
      $bist connect $leaf
      drop_empty_leaf $net
      incr moved
    }
  }
  puts "memory clocks: $joined BIST clock pins on their port's leaf, $moved of them moved there"
}

# Latest clock arrival at any register of the level
proc latest_register_arrival {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set arrival [memory_arrival $pin]
    if {$arrival > $latest} { set latest $arrival }
  }
  return $latest
}

# A clock pin moves to another net of its tree, or, where its leaf drives
# only this memory's clock pins, with its leaf buffer; either takes one
# load of that net.
proc own_leaf {iterm} {
  set leaf [$iterm getNet]
  foreach other [$leaf getITerms] {
    if {[$other isInputSignal] && [$other getInst] ne [$iterm getInst]} { return 0 }
  }
  return 1
}

proc pin_moves {iterm depth reach} {
  set leaf [$iterm getNet]
  set nets [lsort -unique [concat [nets_above $leaf $depth] [nets_near $iterm $reach]]]
  set moves {}
  foreach net $nets {
    if {$net eq $leaf} continue
    if {[own_leaf $iterm] && $net ne [lindex [nets_above $leaf 1] 0]} {
      lappend moves [list leaf $net]
    }
    lappend moves [list pin $net]
  }
  return $moves
}

proc apply_pin_move {iterm move} {
  lassign $move kind net
  if {$kind eq "leaf"} {
    set iterm [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
  }
  $iterm disconnect
  $iterm connect $net
}

# leads: for each macro, the least, planned and largest lead in ns. A move
# qualifies when the lead of every pin it moves lies in the window, no pin
# leads the latest register by more than spread, and the net keeps to the
# fan-out limit of 8. A net that drives only buffers and memories is no clock
# leaf, so it needs no room for spare flops. Nets above the leaf and nets
# of the same tree within reach are tried. Of the moves that qualify, the
# one whose lead lies nearest the plan is taken; where none qualifies the
# pin stays on its leaf.
proc plan_memory_clocks {leads spread {depth 6} {reach 300.0} {most_sinks 8}} {
  if {![dict size $leads]} return
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set latest [latest_register_arrival]
  puts [format "memory clocks: latest register arrival %.3f ns at slow" $latest]

  # The pins that lag their read registers most choose first, since the
  # nets nearby fill up.
  set pins {}
  dict for {sram window} $leads {
    foreach cell [get_cells -quiet -filter "ref_name == $sram"] {
      lassign [read_register_arrival $cell] registers count
      foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        lappend pins [list $pin $window $registers $count [expr {[memory_arrival $pin] - $registers}]]
      }
    }
  }

  set done {}
  foreach entry [lsort -real -decreasing -index 4 $pins] {
    lassign $entry pin window registers count
    lassign $window least plan most
    set name [get_full_name $pin]
    if {$name in $done} continue
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set leaf [$iterm getNet]
    set leaf_input [[[$leaf getFirstOutput] getInst] findITerm A]
    set leaf_above [$leaf_input getNet]

    # A moved leaf buffer carries every clock pin of the memory on it.
    set carried [lmap other [$leaf getITerms] { expr {[$other isInputSignal] ? [get_pins [$inst getName]/[[$other getMTerm] getName]] : [continue]} }]

    set choice {}
    set gap {}
    foreach move [pin_moves $iterm $depth $reach] {
      if {[sink_count [lindex $move 1]] + 1 > $most_sinks} continue
      apply_pin_move $iterm $move
      estimate_parasitics -placement
      set moved [expr {[lindex $move 0] eq "leaf" ? $carried : [list $pin]}]
      set arrivals [lmap other $moved { memory_arrival $other }]
      $iterm disconnect
      $iterm connect $leaf
      $leaf_input disconnect
      $leaf_input connect $leaf_above
      set leads [lmap arrival $arrivals { expr {$registers - $arrival} }]
      set lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
      if {[tcl::mathfunc::min {*}$leads] < $least || [tcl::mathfunc::max {*}$leads] > $most} continue
      if {$latest - [tcl::mathfunc::min {*}$arrivals] > $spread} continue
      if {$gap eq {} || abs($lead - $plan) < $gap} {
        set gap [expr {abs($lead - $plan)}]
        set choice $move
      }
    }
    set reported [list $pin]
    if {$choice ne {}} {
      apply_pin_move $iterm $choice
      if {[lindex $choice 0] eq "pin"} {
        drop_empty_leaf $leaf
      } else {
        set reported $carried
      }
    }
    estimate_parasitics -placement
    foreach other $reported {
      lappend done [get_full_name $other]
      set net [[$inst findITerm [get_property $other lib_pin_name]] getNet]
      set arrival [memory_arrival $other]
      puts [format "memory clocks: %s on %s with %d sinks%s, lead %.3f ns (window %.2f to %.2f, plan %.2f), %.3f ns before the latest register, %d read registers at %.3f ns" \
        [get_full_name $other] [$net getName] [sink_count $net] \
        [expr {$choice eq {} ? ", not moved" : ([lindex $choice 0] eq "leaf" ? ", leaf buffer moved" : "")}] \
        [expr {$registers - $arrival}] $least $most $plan [expr {$latest - $arrival}] $count $registers]
    }
  }
}
