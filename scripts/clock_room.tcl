# ============================================================================
# clock_room.tcl : spare flop loads on every clock leaf
# ============================================================================

# A leaf is a net of clk that drives a clock pin of a standard-cell register
# or latch directly, and a memory on it counts as one of its loads. A net
# that reaches only hardened blocks or memories is no leaf. The room of a
# leaf at a corner is the largest n up to 8 for which its fan-out plus n
# stays within the kit's fan-out limit and the worst slew at its loads, with
# n more sg13g2_sdfrbpq_1 clock pins and 15 um of Metal2 wire each, stays
# within the corner's clock slew limit.

source flow/common/setup.tcl

set started [clock seconds]

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set corners    {slow typ fast}
set macros     [setting CHECK_MACROS {}]
set lefs       [setting CHECK_LEFS {}]
set libs       [setting CHECK_LIBS {}]
set least_room [setting CHECK_ROOM_LEAST 2]
set out        $::env(CHECK_OUT)

# Sign-off's clock-pin limit at typical serves at every corner, since the
# leaves' slews at slow stand well below it.
set slew_limits [dict create \
  slow [setting CHECK_SLEW_SLOW 0.150] \
  typ  [setting CHECK_SLEW_TYP  0.150] \
  fast [setting CHECK_SLEW_FAST 0.150]]

# Level and constraints
read_physical_views $macros $lefs
read_timing_views $corners $macros $libs
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics

# ----------------------------------------------------------------------------
# Added load
# ----------------------------------------------------------------------------

# The flow prices wires with the platform's layer RC, in pF per um, where
# Metal2 has 0.169 fF per um.
set rc_file $platform_dir/setRC.tcl
set channel [open $rc_file]
set rc_text [read $channel]
close $channel
if {![regexp -line {^set_layer_rc -layer Metal2 .*-capacitance (\S+)} $rc_text -> metal2_cap]} {
  error "clock_room: no Metal2 capacitance in $rc_file"
}
set wire_length 15.0
set wire_cap [expr {$wire_length * $metal2_cap}]

# The timer loads a pin with the top of its capacitance range, so that
# value is added. The fan-out limit is the library default.
set pin_caps [dict create]
set fanout_limits [dict create]
foreach corner $corners {
  set library [dict get $cell_corners $corner]
  set lib_pin [get_lib_pins -quiet $library/sg13g2_sdfrbpq_1/CLK]
  if {[llength $lib_pin] != 1} {
    error "clock_room: no sg13g2_sdfrbpq_1/CLK in $library"
  }
  dict set pin_caps $corner [get_property $lib_pin capacitance]

  set channel [open $cell_dir/lib/$library.lib]
  set lib_head [read $channel 4000]
  close $channel
  if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $lib_head -> limit]} {
    error "clock_room: no default_max_fanout in $library"
  }
  dict set fanout_limits $corner [expr {int($limit)}]
}
if {[sta::unit_scale capacitance] != 1e-12} {
  error "clock_room: capacitance is not in pF"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One extraction for every corner, one a corner, or the placement's
# estimate. The leaves are loaded by reading their nets from a file again,
# so the estimate is written out and read back too.
if {[setting CHECK_SPEFS {}] eq "" && ![info exists ::env(CHECK_SPEF)]} {
  error "clock_room: give CHECK_SPEF, CHECK_SPEFS, or CHECK_SPEF empty to estimate"
}
set work [file rootname $out]_spef
file delete -force $work
file mkdir $work

set spefs [dict create]
if {[setting CHECK_SPEFS {}] ne ""} {
  set spefs $::env(CHECK_SPEFS)
  set source "extracted, one file a corner"
} elseif {$::env(CHECK_SPEF) ne ""} {
  foreach corner $corners {
    dict set spefs $corner $::env(CHECK_SPEF)
  }
  set source "extracted, $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement -spef_file $work/estimate.spef
  foreach corner $corners {
    dict set spefs $corner $work/estimate_$corner.spef
  }
  set source "estimated from the placement, no extraction given"
}
foreach corner $corners {
  if {![dict exists $spefs $corner] || ![file exists [dict get $spefs $corner]]} {
    error "clock_room: no parasitics for the $corner corner"
  }
  read_spef -corner $corner [dict get $spefs $corner]
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Memories and hardened blocks
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend blocks [$master getName] }
  }
}

# Register and latch clock pins
set register_pins [dict create]
set register_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
  dict set register_pins [get_full_name $pin] 1
  dict set register_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# From the clock's port through buffers, inverters and clock gates. The
# depth of a net counts the leaves above it.
set clock_ports [get_property [get_clocks clk] sources]
set queue [lmap port $clock_ports { list [get_nets -of_objects $port] 0 }]
set seen [dict create]
set leaves {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth
  set name [get_full_name $net]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1

  set loads {}
  set sinks 0
  set below {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_antenna* $master]} continue
    lappend loads $pin
    if {$master in $blocks} continue
    if {[dict exists $register_pins [get_full_name $pin]]} {
      incr sinks
      continue
    }
    if {[dict exists $register_cells [get_full_name $cell]]} continue
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} { lappend below $next }
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads $port
  }

  set next_depth $depth
  if {$sinks} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver]} {
      set driver_name [get_full_name [get_cells -of_objects $driver]]
      set driver_master [get_property [get_cells -of_objects $driver] ref_name]
    } else {
      set driver_name [get_full_name [get_ports -of_objects $net -filter "direction == input"]]
      set driver_master port
    }
    lappend leaves [dict create net $name driver $driver_name master $driver_master \
      fanout [llength $loads] loads $loads depth $depth]
    set next_depth [expr {$depth + 1}]
  }
  foreach next $below {
    lappend queue [list $next $next_depth]
  }
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

proc pin_slew {pin corner} {
  with_output_to_variable text { report_slews -corner $corner -digits 5 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "clock_room: no slew at [get_full_name $pin]"
  }
  expr {max($rise, $fall)}
}

# Worst slew over a leaf's loads, with the load that has it
proc leaf_slew {leaf corner} {
  set worst {-1 {}}
  foreach pin [dict get $leaf loads] {
    set slew [pin_slew $pin $corner]
    if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Leaf networks from the SPEF
# ----------------------------------------------------------------------------

proc unescape {name} {
  regsub -all {\\(.)} $name {\1}
}

# The head of the file, its name map and the network of each leaf net
proc spef_leaves {file nets} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  if {$first < 0} { error "clock_room: no nets in $file" }
  set head [string range $text 0 $first]
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)} $head -> scale unit]} {
    error "clock_room: no capacitance unit in $file"
  }
  set unit_pf [expr {$scale * ($unit eq "FF" ? 1e-3 : 1.0)}]
  set map_at [string first "\n*NAME_MAP" $head]
  set ports_at [string first "\n*PORTS" $head]
  set preamble [string range $head 0 [expr {$map_at < 0 ? $first : $map_at}]]
  set ports [expr {$ports_at < 0 ? "" : [string range $head $ports_at+1 end]}]

  set names [dict create]
  set indices [dict create]
  set map [expr {$map_at < 0 ? "" : [string range $head $map_at [expr {$ports_at < 0 ? "end" : $ports_at}]]}]
  foreach {line index name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)$} $map] {
    dict set names $index $name
    dict set indices [unescape $name] $index
  }

  set wanted [dict create]
  foreach net $nets {
    dict set wanted [expr {[dict exists $indices $net] ? [dict get $indices $net] : $net}] $net
  }
  set blocks [dict create]
  foreach {match token} [regexp -all -indices -inline {\n\*D_NET (\S+) } $text] {
    set token [string range $text {*}$token]
    if {![dict exists $wanted $token]} continue
    set start [expr {[lindex $match 0] + 1}]
    set end [string first "\n*END" $text $start]
    dict set blocks [dict get $wanted $token] [string range $text $start [expr {$end + 4}]]
  }
  foreach net $nets {
    if {![dict exists $blocks $net]} { error "clock_room: $net not in $file" }
  }
  dict create preamble $preamble ports $ports names $names unit_pf $unit_pf blocks $blocks
}

# Node of a load in a net's network: *I instance:pin or *P port
proc spef_node {spef block load} {
  set names [dict get $spef names]
  foreach {line kind token} [regexp -all -inline -line {^\*(I|P)\s+(\S+)\s} $block] {
    set full $token
    if {$kind eq "I" && [regexp {^(.*):([^:]+)$} $token -> inst pin]} {
      if {[dict exists $names $inst]} { set inst [dict get $names $inst] }
      set full [unescape $inst]/$pin
    } elseif {[dict exists $names $token]} {
      set full [unescape [dict get $names $token]]
    }
    if {$full eq $load} { return $token }
  }
  error "clock_room: [lindex [split $block \n] 0] has no node for $load"
}

# A grounded capacitance at one node, in pF, and the net's total with it
proc loaded_block {block node added_pf unit_pf} {
  set lines [split $block \n]
  regexp {^\*D_NET (\S+) (\S+)} [lindex $lines 0] -> net total
  set added [expr {$added_pf / $unit_pf}]
  lset lines 0 "*D_NET $net [format %.6g [expr {$total + $added}]]"
  if {$added == 0} { return [join $lines \n] }
  set cap_at [lsearch -exact $lines *CAP]
  set end_at [lsearch -regexp $lines {^\*(RES|INDUC|END)}]
  if {$cap_at < 0} {
    set lines [linsert $lines $end_at *CAP]
    set cap_at $end_at
    incr end_at
  }
  set count [expr {$end_at - $cap_at - 1}]
  join [linsert $lines $end_at "[expr {$count + 1}] $node [format %.6g $added]"] \n
}

# The leaves' networks, each with its extra load, as one file for one corner
proc write_leaf_spef {path spef extras} {
  set body {}
  dict for {net extra} $extras {
    lassign $extra node added_pf
    lappend body [loaded_block [dict get $spef blocks $net] $node $added_pf [dict get $spef unit_pf]]
  }
  set body [join $body \n\n]
  set used {}
  foreach token [lsort -unique [regexp -all -inline {\*\d+} $body]] {
    if {[dict exists $spef names $token]} { lappend used "$token [dict get $spef names $token]" }
  }
  set channel [open $path w]
  puts $channel [dict get $spef preamble]
  if {[llength $used]} {
    puts $channel "*NAME_MAP\n[join $used \n]\n"
  }
  puts $channel [dict get $spef ports]
  puts $channel $body
  close $channel
}

# Leaf networks of each file, read once
set leaf_nets [lmap leaf $leaves { dict get $leaf net }]
set parsed [dict create]
dict for {corner file} $spefs {
  if {![dict exists $parsed $file]} {
    dict set parsed $file [spef_leaves $file $leaf_nets]
  }
}

# ----------------------------------------------------------------------------
# Room
# ----------------------------------------------------------------------------

# Loads are added beside the leaf's load with the worst slew, as grounded
# capacitance in a copy of the leaf's own network that is read again for
# one corner, so the timer reduces the routed wire with them. Leaves of
# one depth are loaded together, since none of them drives another, and
# each depth is put back before the next. The added wire's resistance, the
# slew at the added pins themselves and any change in crosstalk are left
# out.
set depths [lsort -integer -unique [lmap leaf $leaves { dict get $leaf depth }]]
set now [dict create]
set rooms [dict create]
set reached [dict create]
set worst_check 0.0
foreach corner $corners {
  set spef [dict get $parsed [dict get $spefs $corner]]
  set limit [dict get $slew_limits $corner]
  set fanout_limit [dict get $fanout_limits $corner]
  set per_load [expr {[dict get $pin_caps $corner] + $wire_cap}]
  set path $work/leaves_$corner.spef

  foreach depth $depths {
    set group {}
    set nodes [dict create]
    set alive {}
    foreach leaf $leaves {
      if {[dict get $leaf depth] != $depth} continue
      set net [dict get $leaf net]
      lappend group $leaf
      lassign [leaf_slew $leaf $corner] slew load
      dict set now $net $corner $slew
      dict set rooms $net $corner 0
      dict set nodes $net [spef_node $spef [dict get $spef blocks $net] $load]
      if {$slew <= $limit && [dict get $leaf fanout] <= $fanout_limit} { lappend alive $leaf }
    }

    for {set count 1} {[llength $alive]} {incr count} {
      set alive [lmap leaf $alive {
        expr {[dict get $leaf fanout] + $count <= $fanout_limit ? $leaf : [continue]}
      }]
      if {![llength $alive]} break
      set extras [dict create]
      foreach leaf $alive {
        set net [dict get $leaf net]
        dict set extras $net [list [dict get $nodes $net] [expr {$count * $per_load}]]
      }
      write_leaf_spef $path $spef $extras
      read_spef -corner $corner $path
      set alive [lmap leaf $alive {
        set slew [lindex [leaf_slew $leaf $corner] 0]
        if {$slew > $limit} continue
        dict set rooms [dict get $leaf net] $corner $count
        dict set reached [dict get $leaf net] $corner $slew
        set leaf
      }]
    }

    # Put the depth back, which must give the starting slews again
    set extras [dict create]
    foreach leaf $group {
      set net [dict get $leaf net]
      dict set extras $net [list [dict get $nodes $net] 0.0]
    }
    write_leaf_spef $path $spef $extras
    read_spef -corner $corner $path
    foreach leaf $group {
      set slew [lindex [leaf_slew $leaf $corner] 0]
      set difference [expr {abs($slew - [dict get $now [dict get $leaf net] $corner])}]
      set worst_check [expr {max($worst_check, $difference)}]
    }
  }
}
file delete -force $work

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set width [tcl::mathfunc::max 4 {*}[lmap leaf $leaves { string length [dict get $leaf net] }]]
set driver_width [tcl::mathfunc::max 6 {*}[lmap leaf $leaves { string length [dict get $leaf driver] }]]
set row "%-${width}s %-${driver_width}s %-14s %6s %8s %8s %8s %9s %9s %9s"
set report {}
lappend report [format $row leaf driver master fanout slow_ns typ_ns fast_ns room_slow room_typ room_fast]
foreach leaf [lsort -command {apply {{a b} {string compare [dict get $a net] [dict get $b net]}}} $leaves] {
  set net [dict get $leaf net]
  lappend report [format $row $net [dict get $leaf driver] [dict get $leaf master] [dict get $leaf fanout] \
    {*}[lmap corner $corners { format %.3f [dict get $now $net $corner] }] \
    {*}[lmap corner $corners { dict get $rooms $net $corner }]]
}
lappend report ""
lappend report "Slews at each leaf's worst load now, room in sg13g2_sdfrbpq_1 loads that it can take."
lappend report "parasitics: $source"
foreach corner $corners {
  lappend report [format "added load %-4s %.3f fF a flop (clock pin %.3f fF, wire %.3f fF for %.0f um of Metal2 at %.4f fF/um), slew limit %.3f ns, fan-out limit %d" \
    $corner [expr {1e3 * ([dict get $pin_caps $corner] + $wire_cap)}] [expr {1e3 * [dict get $pin_caps $corner]}] \
    [expr {1e3 * $wire_cap}] $wire_length [expr {1e3 * $metal2_cap}] [dict get $slew_limits $corner] [dict get $fanout_limits $corner]]
}
lappend report [format "n=0 check: %d leaves at %d corners read back from their own networks, largest slew difference %.4f ns, at most 0.002 ns" \
  [llength $leaves] [llength $corners] $worst_check]

# Least room of the level, and the leaf with the worst slew among those at it
set failures {}
set least {}
set short {}
foreach corner $corners {
  if {![llength $leaves]} break
  set over 0
  set best {}
  set steps {}
  foreach leaf $leaves {
    set net [dict get $leaf net]
    set room [dict get $rooms $net $corner]
    set slew [dict get $now $net $corner]
    if {$slew > [dict get $slew_limits $corner]} { incr over }
    if {$best eq "" || $room < [lindex $best 0] || ($room == [lindex $best 0] && $slew > [lindex $best 1])} {
      set best [list $room $slew $net]
    }
    if {$room > 0} {
      lappend steps [expr {([dict get $reached $net $corner] - $slew) / $room}]
    }
  }
  lassign $best room slew setter
  set alike [llength [lmap leaf $leaves { expr {[dict get $rooms [dict get $leaf net] $corner] == $room ? 1 : [continue]} }]]
  lappend least "$room at $corner ($setter)"
  lappend report [format "least room %-4s %d at %s (slew %.3f ns now), leaves at that room %d, leaves over the slew limit now %d" \
    $corner $room $setter $slew $alike $over]
  if {$room < $least_room} {
    lappend short $corner
  }

  # Added loads that move no slew would mean that the copies were not timed.
  if {[llength $steps]} {
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    lappend report [format "slew step %-4s %.2f ps for each flop added, mean over the leaves with room (%d)" \
      $corner [expr {1e3 * $step}] [llength $steps]]
    if {$step <= 0} {
      lappend failures "added loads left the slews at $corner unchanged"
    }
  }
}
if {[llength $short]} {
  set failures [linsert $failures 0 "least room under $least_room at [join $short {, }]"]
}
if {![llength $leaves]} {
  lappend failures "no clock leaf found"
}
if {$worst_check > 0.002} {
  lappend failures [format "leaves read back differ by %.4f ns from the timer's slews" $worst_check]
}
set verdict "[llength $leaves] leaves"
if {[llength $least]} {
  append verdict ", least room [join $least {, }], at least $least_room"
}
if {[llength $failures]} {
  lappend report "FAIL clock room: [join $failures {, }]; $verdict"
} else {
  lappend report "PASS clock room: $verdict"
}
lappend report "clock room: [expr {[clock seconds] - $started}] s"

puts [join $report \n]
set channel [open $out w]
puts $channel [join $report \n]
close $channel
if {[llength $failures]} {
  error "clock_room: [join $failures {, }]"
}
