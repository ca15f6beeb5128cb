# ============================================================================
# scan_shift.tcl : scan chain lengths of the top and partition netlists
# ============================================================================

# tclsh scripts/scan_shift.tcl TOP.v ARGS.f [PART.v]
lassign $argv top_file args_file part_file
set chains 8

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

proc net_name {text} {
  regsub -all {\s+} [string trimleft [string trim $text] \\] ""
}

# Loads of every net of the one module in a file, as {instance cell pin}
# by net, and each instance's nets by pin. Bus pins joined by a
# concatenation are split into their bits, most significant first.
proc read_netlist {file} {
  set channel [open $file]
  set text [regsub -all {//[^\n]*} [read $channel] ""]
  close $channel
  set loads [dict create]
  set pins  [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell instance connections]} continue
    if {$cell in {module input output inout wire assign}} continue
    set instance [net_name $instance]
    foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
      set expression [string trim $expression]
      if {[string index $expression 0] eq "\{"} {
        set bits [lmap bit [split [string trim $expression "{}"] ,] { net_name $bit }]
        set width [llength $bits]
        set targets {}
        foreach bit $bits {
          incr width -1
          lappend targets "$pin\[$width\]" $bit
        }
      } else {
        set targets [list $pin [net_name $expression]]
      }
      foreach {target net} $targets {
        if {$net eq "" || [string match *'* $net]} continue
        dict lappend loads $net [list $instance $cell $target]
        dict set pins $instance $target $net
      }
    }
  }
  list $loads $pins
}

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

# Next steps of a chain from a net: scan flops, lockup latches, partitions
# and the output port, behind buffers, delay cells and inverters, each as
# {instance output flops inverted}.
proc next_steps {netlist net k partition_length} {
  lassign $netlist loads pins
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {$net eq "scan_out\[$k\]"} {
      lappend found [list port "" 0 $inverted]
      continue
    }
    foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
      lassign $load instance cell pin
      switch -glob -- "$cell/$pin" {
        sg13g2_sdf*/SCD   { lappend found [list $instance Q 1 $inverted] }
        sg13g2_dllrq_*/D  { lappend found [list $instance Q 0 $inverted] }
        sg13g2_buf_*/A    -
        sg13g2_dlygate*/A { lappend queue [dict get $pins $instance X] $inverted }
        sg13g2_inv_*/A    { lappend queue [dict get $pins $instance Y] [expr {!$inverted}] }
        default {
          if {$cell eq "trg_part" && $pin eq "scan_in\[$k\]"} {
            if {$partition_length eq ""} {
              error "scan_shift: chain $k enters $instance, and no partition netlist was given"
            }
            lappend found [list $instance "scan_out\[$k\]" $partition_length $inverted]
          }
        }
      }
    }
  }
  return $found
}

# Scan flops from the input port's bit k to the output port's bit k of one
# netlist. A chain that forks, stops, loops or inverts fails.
proc walk_chain {netlist k partition_length} {
  lassign $netlist loads pins
  set net "scan_in\[$k\]"
  set flops 0
  set visited {}
  while {1} {
    set steps [next_steps $netlist $net $k $partition_length]
    if {[llength $steps] != 1} {
      error "scan_shift: chain $k [expr {[llength $steps] ? "forks" : "stops"}] at net $net after $flops flops"
    }
    lassign [lindex $steps 0] instance output count inverted
    if {$inverted} {
      error "scan_shift: chain $k inverts at net $net"
    }
    if {$instance eq "port"} {
      return $flops
    }
    if {$instance in $visited} {
      error "scan_shift: chain $k loops at $instance"
    }
    lappend visited $instance
    incr flops $count
    set net [dict get $pins $instance $output]
  }
}

set top [read_netlist $top_file]
if {$part_file ne ""} {
  set part [read_netlist $part_file]
}

set arguments {}
for {set k 0} {$k < $chains} {incr k} {
  set inside [expr {$part_file ne "" ? [walk_chain $part $k 0] : ""}]
  set length [walk_chain $top $k $inside]
  puts "scan_shift: chain $k has $length flops[expr {$inside ne "" ? ", $inside in each partition" : ""}]"
  lappend arguments "+chain$k=$length"
}

set channel [open $args_file w]
puts $channel [join $arguments \n]
close $channel
