# ============================================================================
# port_budgets.tcl : a hardened block's port budgets as repair limits
# ============================================================================

# The block is timed at its parent by its Liberty view, which holds only the
# block's own share of each path, so the parent's repair would let its side
# of a boundary path take the block's share too. These limits hold the
# parent's side to what the block's budget leaves it. They are for the
# repair alone: sign-off reads the constraints, not these.

# Budget entries of one mode from a sign-off configuration, each a list of
# port pattern, direction and the largest delay in ns
proc read_port_budgets {file mode} {
  set budgets {}
  set channel [open $file]
  set entries [lrange [split [string map {"\[\[" "\x01"} [read $channel]] "\x01"] 1 end]
  close $channel
  foreach entry $entries {
    if {![string match "timing.port\]\]*" $entry]} continue
    regexp {name\s*=\s*"([^"]+)"} $entry -> name
    if {[regexp {modes\s*=\s*\[([^\]]*)\]} $entry -> modes] && [string first "\"$mode\"" $modes] < 0} continue
    foreach {key direction} {input_ns input output_ns output} {
      if {[regexp "$key\\s*=\\s*\\\[\\s*(\[-0-9.\]+)\\s*,\\s*(\[-0-9.\]+)\\s*\\\]" $entry -> least most]} {
        lappend budgets [list $name $direction $most]
      }
    }
  }
  return $budgets
}

# Latest rising arrival at a pin at one corner, empty where none arrives
proc latest_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}

# Whether a block pin's net reaches a standard cell of the parent; nets
# between two blocks are the blocks' own business.
proc reaches_parent_cell {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {![get_property [get_property $other instance] is_macro]} {
      return 1
    }
  }
  return 0
}

# Whether a block pin's net reaches only other blocks, through repeaters
# alone. Such a hop runs between two blocks' own registers, and each
# block's clock-to-output arc holds its internal tree, which a limit that
# counts from the clock pin would charge to the wire. The flat timing of
# both levels judges these hops against the budgets instead.
proc between_blocks {pin} {
  set seen {}
  set nets [list [get_nets -of_objects $pin]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[lsearch -exact $seen [get_full_name $net]] >= 0} continue
    lappend seen [get_full_name $net]
    foreach other [get_pins -of_objects $net] {
      set cell [get_property $other instance]
      if {[get_property $cell is_macro]} continue
      if {![llength [get_pins -of_objects $cell -filter "direction == output"]]} continue
      set lib_cell [get_property $cell liberty_cell]
      if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
        return 0
      }
      foreach through [get_pins -of_objects $cell] {
        if {[get_property $through direction] ne [get_property $other direction]} {
          lappend nets [get_nets -of_objects $through]
        }
      }
    }
  }
  return 1
}

# An input's path from the launching register, clock latency aside, may
# take the budget less the margin. The limit ends at the block's pin and so
# also pays the block's setup there, which a first limit measures and the
# second adds back. An output's path through the block's pin may take the
# block's own clock-to-output arc plus the budget less the margin. The
# margin covers the parent's trees, which end a little later than the
# block's, and the wire inside the block up to its first cell. Inputs may
# take a margin of their own, where the launching registers' clocks end
# later than the tree's mean.
proc add_port_budgets {master budgets corner margin {input_margin {}}} {
  if {$input_margin eq {}} { set input_margin $margin }
  set count 0
  foreach cell [get_cells -filter "ref_name == $master"] {
    set clock_pin [get_pins [get_full_name $cell]/clk]
    foreach pin [get_pins -of_objects $cell] {
      if {![reaches_parent_cell $pin] || [between_blocks $pin]} continue
      set port [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      foreach budget $budgets {
        lassign $budget name side most
        if {$side ne $direction || ![string match $name $port]} continue
        if {$direction eq "input"} {
          set_max_delay -ignore_clock_latency $most -to $pin
          set required [get_property $pin required_max]
          if {![string is double -strict $required] || abs($required) > 1e6} break
          set_max_delay -ignore_clock_latency [expr {2 * $most - $required - $input_margin}] -to $pin
        } else {
          set out [latest_arrival $pin $corner]
          if {$out eq ""} break
          set arc [expr {$out - [latest_arrival $clock_pin $corner]}]
          set_max_delay -ignore_clock_latency [expr {$arc + $most - $margin}] -through $pin
        }
        incr count
        break
      }
    }
  }
  puts "port budgets: $count pins of $master held to their budgets"
}
