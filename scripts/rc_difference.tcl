# ============================================================================
# rc_difference.tcl : slack of one layout on two extractions
# ============================================================================

source flow/common/setup.tcl

set corner  [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set delay   [expr {[info exists ::env(CHECK_DELAY)] ? $::env(CHECK_DELAY) : "max"}]
set lefs    [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
set libs    [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}]
set count   [expr {[info exists ::env(CHECK_COUNT)] ? $::env(CHECK_COUNT) : 2000}]

read_physical_views $::env(CHECK_MACROS) $lefs
read_def $::env(CHECK_DEF)
read_timing_views $corner $::env(CHECK_MACROS) $libs
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Worst slack of each endpoint, from the end format of the report
proc endpoint_slacks {count} {
  global delay
  with_output_to_variable text {
    report_checks -path_delay $delay -format end -group_path_count $count -endpoint_path_count 1 -digits 4
  }
  set slacks [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
      dict set slacks $pin $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "rc_difference: no endpoint read from the report"
  }
  return $slacks
}

read_spef $::env(CHECK_SPEF_FLOW)
set flow [endpoint_slacks $count]
read_spef $::env(CHECK_SPEF_SIGNOFF)
set signoff [endpoint_slacks $count]

# Endpoints in both lists, with the loss of the second against the first
set rows {}
dict for {pin slack} $flow {
  if {[dict exists $signoff $pin]} {
    lappend rows [list $pin $slack [dict get $signoff $pin] [expr {$slack - [dict get $signoff $pin]}]]
  }
}
if {[llength $rows] == 0} {
  error "rc_difference: no endpoint in both reports"
}
set rows [lsort -real -decreasing -index 3 $rows]

puts [format "rc difference: %s %s, %d endpoints in both, worst slack %.4f ns (flow) and %.4f ns (sign-off)" \
  $delay $corner [llength $rows] [lindex [lsort -real [dict values $flow]] 0] [lindex [lsort -real [dict values $signoff]] 0]]
puts "rc difference: largest losses of the sign-off extraction"
foreach row [lrange $rows 0 9] {
  puts [format "  %-70s %8.4f %8.4f %8.4f" {*}$row]
}
set losses [lsort -real [lmap row $rows { lindex $row 3 }]]
puts [format "rc difference: loss median %.4f ns, 99th percentile %.4f ns, largest %.4f ns" \
  [lindex $losses [expr {[llength $losses] / 2}]] \
  [lindex $losses [expr {int(0.99 * ([llength $losses] - 1))}]] \
  [lindex $losses end]]
