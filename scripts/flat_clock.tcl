# ============================================================================
# flat_clock.tcl : skew and insertion delay of the assembled block
# ============================================================================

source scripts/flat_design.tcl
read_mode func

set skew_limit      0.6
set insertion_limit 5.1

if {!$clock_trees} {
  puts "FAIL clock: cannot judge skew or insertion delay before both levels have their clock trees"
  error "flat_clock: no clock trees"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every flop and every memory clock pin of both levels; latches, such as
# the lockup latches and those inside the clock gates, are no sinks, and
# the memories' BIST clocks are tied.
set sinks [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sinks {*}[get_pins -of_objects $cell -filter "name =~ ?_CLK"]
}
set sinks [dict values [dict create {*}[concat {*}[lmap pin $sinks { list [get_full_name $pin] $pin }]]]]

# Rising-edge arrival at each sink, early and late
set arrivals {}
set missing {}
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend arrivals [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
  } else {
    lappend missing [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------------

set failures 0
proc result {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] clock: $text"
  if {!$ok} {
    incr failures
  }
}

result [expr {[llength $missing] == 0 && [llength $arrivals] > 0}] \
  "[llength $arrivals] sinks with a clock arrival, [llength $missing] without[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]"

# The skew is the spread of the arrivals midway between early and late,
# and the insertion delay the latest late arrival, both at slow.
set by_mean [lsort -real -index 3 $arrivals]
lassign [lindex $by_mean 0]   first_pin - - first_mean
lassign [lindex $by_mean end] last_pin  - - last_mean
result [expr {$last_mean - $first_mean <= $skew_limit}] [format "skew %.3f ns from %s to %s, limit %.1f ns" \
  [expr {$last_mean - $first_mean}] $first_pin $last_pin $skew_limit]

set latest [lindex [lsort -real -index 2 $arrivals] end]
result [expr {[lindex $latest 2] <= $insertion_limit}] [format "insertion delay %.3f ns at %s, limit %.1f ns" \
  [lindex $latest 2] [lindex $latest 0] $insertion_limit]

# Spread of each level's own sinks, to tell the tree at fault
foreach part [concat $partitions top] {
  set own [lmap arrival $arrivals {
    set level [lindex [split [lindex $arrival 0] /] 0]
    if {$level ni $partitions} { set level top }
    if {$level ne $part} continue
    lindex $arrival 3
  }]
  puts [format "note: %-7s %6d sinks from %.3f to %.3f ns" $part [llength $own] \
    [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
}

puts "flat_clock: $failures failures"
if {$failures} {
  error "flat_clock: $failures failures"
}
