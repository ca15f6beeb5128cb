# ============================================================================
# flat_timing.tcl : flat slack and partition port budgets
# ============================================================================

source scripts/flat_design.tcl
set mode $::env(FLAT_MODE)
read_mode $mode
set failures 0

proc result {ok text} {
  global failures mode corner
  puts "[expr {$ok ? "PASS" : "FAIL"}] $mode $corner: $text"
  if {!$ok} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc reported {command} {
  with_output_to_variable text "$command -digits 3"
  lindex $text end
}

foreach {side check} {max setup min hold} {
  set worst [reported "report_worst_slack -$side"]
  set total [reported "report_tns -$side"]
  result [expr {$worst >= 0.0}] [format "%-5s WNS %7.3f ns, TNS %9.3f ns" $check $worst $total]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts "$mode $corner: worst $check path from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}

# Loaded nets that no parasitics reached, as a wrong -path or a netlist
# that differs from its SPEF leaves. Estimates skip the nets behind tie
# cells, so only extracted wires are held to none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
  set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$driver eq "" || [string match sg13g2_tie* [get_property [get_property $driver instance] ref_name]]} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
set text "[llength $unannotated] loaded nets without parasitics[expr {[llength $unannotated] ? ", such as [lrange $unannotated 0 2]" : ""}]"
if {$extracted} {
  result [expr {[llength $unannotated] == 0}] $text
} else {
  puts "note: $text"
}

# ----------------------------------------------------------------------------
# Port budget set of the partition
# ----------------------------------------------------------------------------

# Array tables of a sign-off configuration and the files that it includes,
# as a list of dictionaries. Only plain strings, numbers and flat arrays
# are read, which is all that the timing tables hold.
proc read_tables {file heading} {
  set tables {}
  set inside 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set line [string trim [regsub {\s+#.*$} $line ""]]
    if {[regexp {^include\s*=\s*"([^"]+)"} $line -> included]} {
      lappend tables {*}[read_tables $included $heading]
    } elseif {[regexp {^\[\[?([^]]+)\]} $line -> name]} {
      if {$inside} { lappend tables $current }
      set inside [expr {$name eq $heading}]
      set current [dict create]
    } elseif {$inside && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      dict set current $key [string map {\" "" , " " \[ "" \] ""} $value]
    }
  }
  close $channel
  if {$inside} { lappend tables $current }
  return $tables
}

set configuration [expr {[info exists ::env(FLAT_BUDGETS)] ? $::env(FLAT_BUDGETS) : "signoff/trg_part.toml"}]
set budgets      [read_tables $configuration timing.port]
set clock_limits [read_tables $configuration timing.clock]
if {![llength $budgets] || ![llength $clock_limits]} {
  error "flat: no port budgets or clock limits in $configuration"
}

# The first entry that names the port and the mode binds, as in sign-off.
proc budget_of {port key} {
  global budgets mode
  foreach entry $budgets {
    if {![dict exists $entry $key] || ![string match [dict get $entry name] $port]} continue
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
    return [list [dict get $entry name] {*}[dict get $entry $key]]
  }
  return {}
}

foreach entry $clock_limits {
  if {![dict exists $entry modes] || $mode in [dict get $entry modes]} {
    lassign [dict get $entry uncertainty_ns] hold_uncertainty setup_uncertainty
    break
  }
}
set period [get_property [lindex [all_clocks] 0] period]

# Each copy's registers count from their mean clock arrival, midway between
# early and late, as the budgets do. Ideal clocks arrive at 0.
proc mean_arrival {part} {
  global clock_trees
  if {!$clock_trees} {
    return 0.0
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    if {![string match $part/* [get_full_name $pin]]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "flat: no clock arrival at the registers of $part"
  }
  expr {$sum / $count}
}

# The delays that each copy really sees, as the input and output delays of
# its own constraints: an input's arrival at the first cells inside, and
# the required time at an output's driver, so the whole boundary wire
# counts to the outside on both sides. Inputs that no path reaches in this
# mode, such as tied ones, are counted apart.
# Constant pins read as an empty or an infinite time.
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

puts "note: each copy's figures are the input and output delays that it sees from its registers' mean clock\
 arrival, when its inputs arrive and how much of the cycle its outputs' loads take; boundary wires count\
 to the outside on both sides"
foreach part $partitions {
  set clock [mean_arrival $part]
  set limits [dict create]
  set lows   [dict create]
  set highs  [dict create]
  set untimed 0
  foreach pin [get_pins $part/*] {
    set port [get_name $pin]
    set direction [get_property $pin direction]
    set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
    set budget [budget_of $port $key]
    if {$budget eq ""} continue
    lassign $budget name least most

    if {$direction eq "input"} {
      set early {}
      set late  {}
      foreach load [get_pins -of_objects [get_nets $part/$port] -filter "direction == input"] {
        set value [get_property $load arrival_min]
        if {[timed $value]} { lappend early $value }
        set value [get_property $load arrival_max]
        if {[timed $value]} { lappend late $value }
      }
      if {![llength $late]} {
        incr untimed
        continue
      }
      set low  [expr {[tcl::mathfunc::min {*}$early] - $clock}]
      set high [expr {[tcl::mathfunc::max {*}$late] - $clock}]
    } else {
      set required_late  [get_property $pin required_max]
      set required_early [get_property $pin required_min]
      if {![timed $required_late] || ![timed $required_early]} {
        incr untimed
        continue
      }
      set low  [expr {$clock + $hold_uncertainty - $required_early}]
      set high [expr {$period + $clock - $setup_uncertainty - $required_late}]
    }

    # Least and most delay seen over the entry's ports, with a port each
    set group "$name $direction"
    dict set limits $group [list $least $most]
    if {![dict exists $lows $group] || $low < [lindex [dict get $lows $group] 0]} {
      dict set lows $group [list $low $port]
    }
    if {![dict exists $highs $group] || $high > [lindex [dict get $highs $group] 0]} {
      dict set highs $group [list $high $port]
    }
  }

  foreach group [lsort [dict keys $limits]] {
    lassign [dict get $limits $group] least most
    lassign [dict get $lows $group] low low_port
    lassign [dict get $highs $group] high high_port
    result [expr {$low >= $least && $high <= $most}] [format "%s %-18s sees %6.2f to %6.2f ns (%s, %s), budget %.2f to %.2f ns" \
      $part $group $low $high $low_port $high_port $least $most]
  }
  puts [format "note: %s mean clock arrival %.3f ns, %d ports untimed in this mode" $part $clock $untimed]
}

# ----------------------------------------------------------------------------
# Boundary hold
# ----------------------------------------------------------------------------

# Worst hold path into each copy's west edge, which its west neighbor or
# the input region drives across a channel
foreach part $partitions {
  set pins [get_pins -quiet "$part/col_in_* $part/chain_in_*"]
  set path [find_timing_paths -path_delay min -through $pins -group_path_count 1]
  if {$path eq ""} {
    result 0 "$part west edge has no timed hold path"
    continue
  }
  puts [format "boundary %s %s: hold %.3f ns from %s to %s" $mode $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "flat_timing $mode $corner: $failures failures"
if {$failures} {
  error "flat_timing: $failures failures in $mode at $corner"
}
