# ============================================================================
# tap_report.tcl : arrival of the clock at each tap of the H-tree
# ============================================================================

source flow/common/setup.tcl

set limit   [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 0.100}]
set lefs    [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
set libs    [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}]
set corners {slow typ fast}

# A database keeps the trunk's routing layers, which the estimate then
# prices; a DEF does not.
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_physical_views $::env(CHECK_MACROS) $lefs
  read_def $::env(CHECK_DEF)
}
read_timing_views $corners $::env(CHECK_MACROS) $libs
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# The tree's own delays, without the derates of the timing checks
unset_timing_derate

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Taps and their branches
# ----------------------------------------------------------------------------

# Each tap has a buffer named clock_tap_buffer_NAME. A tap that drives a block's
# clk pin is that pin, any other is the buffer's output.
set taps {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clock_tap_buffer_* [$inst getName]]} continue
  set point [$inst findITerm X]
  foreach iterm [[$point getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set point $iterm }
  }
  set name [string range [$inst getName] [string length clock_tap_buffer_] end]
  lappend taps [list $name [$point getInst] [$point getMTerm]]
}
if {[llength $taps] < 2} {
  error "tap_report: [llength $taps] taps found"
}

# Buffers from the clock port down to an input pin, nearest the port first
proc branch_of {iterm} {
  set buffers {}
  while {1} {
    set driver [lindex [lmap other [[$iterm getNet] getITerms] {
      expr {[$other isOutputSignal] ? $other : [continue]}
    }] 0]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set buffers [linsert $buffers 0 [$inst getName]]
    set iterm [lindex [lmap other [$inst getITerms] {
      expr {[$other isInputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}
    }] 0]
  }
  return $buffers
}

# Rising arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "tap_report: no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set rows {}
foreach tap $taps {
  lassign $tap name inst mterm
  set pin [get_pins [$inst getName]/[$mterm getName]]
  if {[[$inst getMaster] isBlock]} {
    set buffers [branch_of [$inst findITerm [$mterm getName]]]
  } else {
    set buffers [concat [branch_of [$inst findITerm A]] [$inst getName]]
  }
  set arrivals [lmap corner $corners { pin_arrival $pin $corner }]
  lappend rows [list $name [get_full_name $pin] $buffers $arrivals]
}

set report {}
lappend report [format "%-16s %-32s %7s %8s %8s %8s" tap point buffers slow typ fast]
foreach row $rows {
  lassign $row name point buffers arrivals
  lappend report [format "%-16s %-32s %7d %8.3f %8.3f %8.3f" $name $point [llength $buffers] {*}$arrivals]
}
set spreads {}
foreach corner $corners k {0 1 2} {
  set values [lmap row $rows { lindex $row 3 $k }]
  lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
lappend report [format "%-16s %-32s %7s %8.3f %8.3f %8.3f" spread "" "" {*}$spreads]
lappend report ""
lappend report "Arrivals in ns from the clk port, without derates. Buffers on each branch:"
foreach row $rows {
  lappend report [format "  %-16s %s" [lindex $row 0] [join [lindex $row 2] " > "]]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set failures {}
set slow_spread [lindex $spreads 0]
set depths [lsort -unique [lmap row $rows { llength [lindex $row 2] }]]
if {$slow_spread > $limit} {
  lappend failures [format "spread %.3f ns at slow, at most %.3f ns" $slow_spread $limit]
}
if {[llength $depths] != 1} {
  lappend failures "taps lie behind different numbers of buffers ($depths)"
}
if {[llength $failures]} {
  lappend report "FAIL taps: [join $failures {, }]"
} else {
  lappend report [format "PASS taps: %d taps behind %d buffers, spread %.3f ns at slow, at most %.3f ns" \
    [llength $rows] $depths $slow_spread $limit]
}

puts [join $report \n]
if {[info exists ::env(CHECK_OUT)]} {
  set out [open $::env(CHECK_OUT) w]
  puts $out [join $report \n]
  close $out
}
if {[llength $failures]} {
  error "tap_report: [join $failures {, }]"
}
