# ============================================================================
# handoff_sdc.tcl : constraints with the port budgets resolved to numbers
# ============================================================================

lassign $argv action

proc read_ports {file} {
  set channel [open $file]
  set table [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      mean    { dict set table mean [lindex $fields 1] }
      port    { dict set table port [lindex $fields 1] [lrange $fields 2 4] }
      default { error "handoff_sdc: unread line in $file: $line" }
    }
  }
  close $channel
  if {![dict exists $table port]} {
    error "handoff_sdc: $file holds no ports"
  }
  return $table
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

# A budget counts from the mean clock arrival at the block's registers, so
# an input's delay from the edge at the clk pin is the budget plus that
# arrival and an output's the budget less it. Setup binds at slow and hold
# at fast, so the -max numbers take the slow corner's arrival and the -min
# numbers the fast one's.
if {$action eq "write"} {
  lassign $argv - mode sdc slow_file fast_file out
  foreach corner {slow fast} file [list $slow_file $fast_file] {
    set table [read_ports $file]
    if {![dict exists $table mean] || ![timed [dict get $table mean]]} {
      error "handoff_sdc: $file gives no mean clock arrival"
    }
    set mean($corner) [dict get $table mean]
  }
  set offset [dict create \
    set_input_delay,-max  $mean(slow) \
    set_input_delay,-min  $mean(fast) \
    set_output_delay,-max [expr {-$mean(slow)}] \
    set_output_delay,-min [expr {-$mean(fast)}]]

  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  if {![regexp {create_clock -name (\S+) -period (\S+)} [join $lines \n] -> clock period]} {
    error "handoff_sdc: no clock in $sdc"
  }

  # The committed file's banner gives way to the header below.
  set body {}
  set resolved 0
  foreach line [lrange $lines [lsearch -exact $lines ""] end] {
    if {[string match "source *" $line] || [string match "set outside *" $line]} continue
    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$outside\s+(-max|-min)\s+(\S+)\s+(.*)$} $line -> command side budget ports]} {
      set value [expr {$budget + [dict get $offset $command,$side]}]
      set line [format "%-16s -clock %s %s %7.3f %s" $command $clock $side $value $ports]
      incr resolved
    } elseif {[string match {*$outside*} $line]} {
      error "handoff_sdc: unread budget line in $sdc: $line"
    }
    if {$line eq "" && [lindex $body end] eq ""} continue
    lappend body [string map {"from the mean clock arrival" "from the edge at the clk pin"} $line]
    if {[string match "create_clock *" $line]} {
      lappend body "set_propagated_clock \[all_clocks\]"
    }
  }
  if {!$resolved} {
    error "handoff_sdc: no port budget in $sdc"
  }
  if {[lindex $body end] eq ""} {
    set body [lrange $body 0 end-1]
  }

  set header [list \
    "# [string repeat = 76]" \
    "# [file tail $out] : hand-off constraints, mode $mode, clock $clock" \
    "# [string repeat = 76]" \
    "" \
    "# Mode $mode, clock $clock on port clk, period $period ns, propagated through" \
    "# the routed trees. Port delays count from the edge at the clk pin: each" \
    "# budget plus or less the mean clock arrival at the block's registers," \
    [format "# %.3f ns at slow for the -max delays and %.3f ns at fast for the -min" $mean(slow) $mean(fast)] \
    "# delays. Written by scripts/handoff_sdc.tcl from [file tail $sdc]." ""]

  set channel [open $out w]
  puts $channel [join [concat $header $body] \n]
  close $channel
  puts "handoff_sdc: $out with $resolved budget lines resolved"
  exit 0
}

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

# Every port that sign-off's constraints time must be timed by the hand-off
# file too. The slacks differ by the derate and pessimism removal on the
# clock path of sign-off's reference register, which the hand-off numbers
# leave to the chip's own analysis. The range of the differences is printed.
if {$action eq "compare"} {
  lassign $argv - corner signoff_file handoff_file
  set column [dict get {slow 1 fast 2} $corner]
  set check [dict get {slow setup fast hold} $corner]
  set signoff [dict get [read_ports $signoff_file] port]
  set handoff [dict get [read_ports $handoff_file] port]
  set failures 0
  set compared 0
  set differences {}
  dict for {port fields} $signoff {
    set expected [lindex $fields $column]
    set seen [expr {[dict exists $handoff $port] ? [lindex [dict get $handoff $port] $column] : ""}]
    if {[timed $expected] != [timed $seen]} {
      puts "FAIL sdc $corner: $port has $check slack $expected under sign-off's constraints and $seen under the hand-off file"
      incr failures
      continue
    }
    if {![timed $expected]} continue
    incr compared
    lappend differences [list [expr {$seen - $expected}] $port]
  }
  if {$failures || !$compared} {
    puts "FAIL sdc $corner: $failures ports timed differently, $compared compared"
    exit 1
  }
  set differences [lsort -real -index 0 $differences]
  puts [format "PASS sdc %s: %d ports timed alike, %s slack %+.3f (%s) to %+.3f ns (%s) from sign-off's" \
    $corner $compared $check {*}[lindex $differences 0] {*}[lindex $differences end]]
  exit 0
}

error "handoff_sdc: unknown action $action"
