# ============================================================================
# budget_arrivals.tcl : partition port room and hop wires
# ============================================================================

source flow/common/setup.tcl
source flow/common/port_budgets.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc required {name} {
  if {[setting $name {}] eq ""} {
    error "budget_arrivals: $name is not set"
  }
  return $::env($name)
}

set view   [required BUDGET_VIEW]
if {$view ni {partition top}} {
  error "budget_arrivals: BUDGET_VIEW is $view, not partition or top"
}
set budget [required BUDGET_CONFIG]
if {![file exists $budget]} {
  error "budget_arrivals: no budget set $budget"
}

# ----------------------------------------------------------------------------
# Partition on its own extraction
# ----------------------------------------------------------------------------

# Every budgeted port's delay is set to zero, so that the worst slack
# through a port is the largest delay that the partition leaves it.
# Setup counts the slack at the latest arrival, hold the least delay
# that still holds.
proc port_room {mode corner} {
  global budget period
  set outside [at_mean_arrival clk]
  set rows {}
  foreach entry [read_port_budgets $budget $mode] {
    lassign $entry name direction most
    set ports [get_ports -quiet $name -filter "direction == $direction"]
    if {![llength $ports]} continue
    if {$direction eq "input"} {
      set_input_delay {*}$outside -max 0.0 $ports
      set_input_delay {*}$outside -min 0.0 $ports
      set through -from
    } else {
      set_output_delay {*}$outside -max 0.0 $ports
      set_output_delay {*}$outside -min 0.0 $ports
      set through -to
    }
    lappend rows [list $name $direction $most $ports $through]
  }

  foreach row $rows {
    lassign $row name direction most ports through
    set room {}
    set hold {}
    foreach port $ports {
      set setup_path [lindex [find_timing_paths $through $port -path_delay max -group_path_count 1] 0]
      set hold_path  [lindex [find_timing_paths $through $port -path_delay min -group_path_count 1] 0]
      if {$setup_path ne "" && ($room eq "" || [get_property $setup_path slack] < [lindex $room 0])} {
        set room [list [get_property $setup_path slack] [get_full_name $port]]
      }
      if {$hold_path ne "" && ($hold eq "" || -[get_property $hold_path slack] > [lindex $hold 0])} {
        set hold [list [expr {-[get_property $hold_path slack]}] [get_full_name $port]]
      }
    }
    if {$room eq ""} {
      puts [format "room %-5s %-4s %-12s %-6s untimed" $mode $corner $name $direction]
      continue
    }
    lassign $room largest worst_port
    lassign $hold least hold_port
    puts [format "room %-5s %-4s %-12s %-6s budget %6.2f  largest %6.3f (%s)  slack %6.3f  least %6.3f (%s)" \
      $mode $corner $name $direction $most $largest $worst_port [expr {$largest - $most}] $least $hold_port]
  }
}

if {$view eq "partition"} {
  foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_CORNER} {
    if {![file exists [required $name]] && $name ne "CHECK_CORNER"} {
      error "budget_arrivals: $name $::env($name) does not exist"
    }
  }
  set corner $::env(CHECK_CORNER)
  set mode   [required BUDGET_MODE]
  set cell_dir [setting CELL_LIBRARY_DIR $cell_dir]
  puts "budget: cells from $cell_dir/lib, parasitics $::env(CHECK_SPEF)"

  read_physical_views [setting CHECK_MACROS {}]
  read_def $::env(CHECK_DEF)
  read_timing_views [list $corner] [setting CHECK_MACROS {}]
  set_kit_parasitics
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set period [get_property [lindex [all_clocks] 0] period]

  port_room $mode $corner
  puts "budget_arrivals partition $mode $corner: done"
}

# ----------------------------------------------------------------------------
# Hop wires on the routed top
# ----------------------------------------------------------------------------

# A hop's wire is the delay from one copy's output pin to the next copy's
# input pin, latest arrival at the corner, on the top's own extraction
# with the partition's timing view. Repeaters of the top count into it.
proc late {pin} {
  set value [get_property $pin arrival_max]
  expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}
}

proc loads_in {pin copy depth} {
  set loads {}
  foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {[string match $copy/* [get_full_name $other]]} {
      lappend loads $other
    } elseif {$depth > 0} {
      foreach out [get_pins -quiet -of_objects [get_property $other instance] -filter "direction == output"] {
        lappend loads {*}[loads_in $out $copy [expr {$depth - 1}]]
      }
    }
  }
  return $loads
}

proc hop_wire {from to pattern} {
  set worst {}
  set count 0
  foreach pin [get_pins -quiet $from/$pattern -filter "direction == output"] {
    if {[late $pin] eq ""} continue
    foreach load [loads_in $pin $to 3] {
      if {[late $load] eq ""} continue
      set wire [expr {[late $load] - [late $pin]}]
      incr count
      if {$worst eq "" || $wire > [lindex $worst 0]} {
        set worst [list $wire [get_full_name $pin]]
      }
    }
  }
  if {$worst eq ""} {
    error "budget_arrivals: no timed hop from $from $pattern to $to"
  }
  puts [format "hop  %-8s %-8s %-12s wire %6.4f ns, worst %s, %d pins" $from $to $pattern {*}$worst $count]
}

if {$view eq "top"} {
  foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
    if {![file exists [required $name]]} {
      error "budget_arrivals: $name $::env($name) does not exist"
    }
  }
  set corner [required CHECK_CORNER]
  set macros [setting CHECK_MACROS {}]
  read_physical_views $macros [setting CHECK_LEFS {}]
  read_timing_views [list $corner] $macros [setting CHECK_LIBS {}]
  read_def $::env(CHECK_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set_kit_parasitics
  read_spef $::env(CHECK_SPEF)
  puts "budget: top parasitics $::env(CHECK_SPEF)"

  set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == trg_part"] { get_full_name $cell }]]
  foreach from [lrange $copies 0 end-1] to [lrange $copies 1 end] {
    foreach pattern {col_out_* chain_out_* scan_out*} {
      hop_wire $from $to $pattern
    }
  }
  puts "budget_arrivals top $corner: done"
}
