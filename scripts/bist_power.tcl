# ============================================================================
# bist_power.tcl : power and static IR drop on a bench run's activity
# ============================================================================

source flow/common/setup.tcl

set corner   typ
set activity $::env(POWER_ACTIVITY)
set out      $::env(POWER_OUT)
set least    $::env(POWER_MIN_ANNOTATED)
set libs     [expr {[info exists ::env(POWER_LIBS)] ? $::env(POWER_LIBS) : {}}]
set parts    [expr {[info exists ::env(POWER_PARTS)] ? $::env(POWER_PARTS) : {}}]

# Supply of the corner, from the cells' Liberty name
if {![regexp {_(\d+)p(\d+)V_} [dict get $cell_corners $corner] -> volts fraction]} {
  error "bist_power: no supply in [dict get $cell_corners $corner]"
}
set supply [expr {double("$volts.$fraction")}]

# ----------------------------------------------------------------------------
# Design, views and parasitics
# ----------------------------------------------------------------------------

read_db $::env(POWER_DB)
read_timing_views $corner $::env(POWER_MACROS) [dict create $corner $libs]
create_clock -name clk -period $::env(POWER_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# A file without the scope is read as one that annotates no pin, so that
# the verdict names it.
set reader [expr {[string match *.saif $activity] ? "read_saif" : "read_vcd -nets"}]
if {[catch {{*}$reader -scope $::env(POWER_SCOPE) $activity} message]} {
  puts "bist_power: $activity unread: $message"
}

# Pins whose activity comes from the run, their own or their net's. A pin
# that only takes its driver's activity through a cell, or a default, counts
# as not annotated.
with_output_to_variable text { report_activity_annotation }
set pins 0
set annotated 0
foreach {- source count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $text] {
  incr pins $count
  if {$source in {vcd saif}} { incr annotated $count }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each group of the report, and each cell of a report by instance, with its
# internal, switching, leakage and total power in watts, from the JSON form
set figures_pattern {,?\s*"internal":\s*([^\s,]+),\s*"switching":\s*([^\s,]+),\s*"leakage":\s*([^\s,]+),\s*"total":\s*([^\s,\}]+)}

with_output_to_variable text { report_power -corner $corner -format json -digits 6 }
set groups {}
foreach {- name internal switching leakage total} [regexp -all -inline "\"(\\w+)\":\\s*\\{$figures_pattern" $text] {
  dict set groups $name [list $internal $switching $leakage $total]
}
foreach name {Total Clock Macro} {
  if {![dict exists $groups $name]} { error "bist_power: no $name group in the power report" }
}
proc group_total {name} { lindex [dict get $::groups $name] 3 }

# Kit memories of the level, one by one
set memories {}
set memory_cells [get_cells -quiet * -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $memory_cells] > 0} {
  with_output_to_variable text { report_power -instances $memory_cells -corner $corner -format json -digits 6 }
  foreach {- name internal switching leakage total} [regexp -all -inline "\"name\":\\s*\"(\[^\"\]*)\"$figures_pattern" $text] {
    lappend memories $name [list $internal $switching $leakage $total]
  }
  if {[llength $memories] != 2 * [llength $memory_cells]} { error "bist_power: memory power report unread" }
}
set memory_power 0.0
foreach {name figures} $memories { set memory_power [expr {$memory_power + [lindex $figures 3]}] }

# ----------------------------------------------------------------------------
# Partition session
# ----------------------------------------------------------------------------

# A partition's figures go to a file of its own, which the top's session reads.
if {[info exists ::env(POWER_INSTANCE)]} {
  set file [open $out w]
  puts $file [join {instance total_w internal_w switching_w leakage_w clock_w memory_w annotated pins} \t]
  puts $file [join [list $::env(POWER_INSTANCE) [group_total Total] {*}[lrange [dict get $groups Total] 0 2] [group_total Clock] $memory_power $annotated $pins] \t]
  close $file
  puts [format "bist_power: %s %.3f mW, clock %.3f mW, memory %.3f mW, %d of %d pins annotated" \
    $::env(POWER_INSTANCE) [expr {1e3 * [group_total Total]}] [expr {1e3 * [group_total Clock]}] \
    [expr {1e3 * $memory_power}] $annotated $pins]
  exit
}

# ----------------------------------------------------------------------------
# Partitions at the top
# ----------------------------------------------------------------------------

# Each partition's own session gives its power, which the grid then takes
# at the partition's supply pins.
set partitions {}
foreach {instance file} $parts {
  set handle [open $file]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  set fields [split [lindex $rows end] \t]
  if {[llength $rows] != 2 || [lindex $fields 0] ne $instance} {
    error "bist_power: $file holds no figures of $instance"
  }
  lassign $fields - total internal switching leakage clock memory part_annotated part_pins
  dict set partitions $instance [dict create total $total clock $clock memory $memory \
    annotated $part_annotated pins $part_pins]
  set_pdnsim_inst_power -inst $instance -power $total -corner $corner
}

proc part_sum {key} {
  set sum 0.0
  dict for {instance figures} $::partitions { set sum [expr {$sum + [dict get $figures $key]}] }
  return $sum
}

set block_total  [expr {[group_total Total] + [part_sum total]}]
set block_clock  [expr {[group_total Clock] + [part_sum clock]}]
set block_memory [expr {$memory_power + [part_sum memory]}]

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# The database holds the flow's wire estimates as layer resistances, so the
# grid is solved on the technology LEF's sheet and cut resistances.
set tech  [ord::get_db_tech]
set layer ""
set lef   [open $platform_dir/lef/sg13g2_tech.lef]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
  if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $lef

# The grid is fed at the net's pin shapes on the supply layer, as the top is
# fed from above.
set supply_layer $::env(POWER_LAYER)
set dbu [$block getDbUnitsPerMicron]
set drops {}
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set vsrc  [file rootname $out].$net_name.vsrc
  set file  [open $vsrc w]
  set feeds 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} continue
        puts $file [format "%.3f, %.3f, %.3f, %.3f" \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
          [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $volts]
        incr feeds
      }
    }
  }
  close $file
  if {$feeds == 0} { error "bist_power: $net_name has no pin shape on $supply_layer" }

  set voltages [file rootname $out].$net_name.voltage.csv
  set_pdnsim_net_voltage -net $net_name -voltage $volts -corner $corner
  analyze_power_grid -net $net_name -corner $corner -vsrc $vsrc -voltage_file $voltages

  # Worst node: lowest on the supply, highest on the ground
  set file  [open $voltages]
  gets $file
  set worst ""
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance - - x y voltage
    if {$voltage eq ""} continue
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > [lindex $worst 0]} { set worst [list $drop $instance $x $y] }
  }
  close $file
  if {$worst eq ""} { error "bist_power: $voltages holds no node" }
  dict set drops $net_name [list {*}$worst $feeds]
}

# ----------------------------------------------------------------------------
# Verdicts and report
# ----------------------------------------------------------------------------

set limit   $::env(POWER_LIMIT)
set run     $::env(POWER_RUN)
if {![string is double -strict $limit]} { error "bist_power: no IR drop limit given" }
set lines   {}
set verdict PASS

proc verdict {pass text} {
  global lines verdict
  set word [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} { set verdict FAIL }
  lappend lines "$word $text"
}

proc share {part whole} { expr {$whole > 0 ? 100.0 * $part / $whole : 0.0} }

verdict [expr {[share $annotated $pins] >= $least}] \
  [format "annotated top: %.1f%% of %d pins (at least %s%%)" [share $annotated $pins] $pins $least]
dict for {instance figures} $partitions {
  set part_share [share [dict get $figures annotated] [dict get $figures pins]]
  verdict [expr {$part_share >= $least}] \
    [format "annotated %s: %.1f%% of %d pins (at least %s%%)" $instance $part_share [dict get $figures pins] $least]
}
# The power stands only on a run that annotates the pins.
set annotated_all [expr {$verdict eq "PASS"}]
verdict [expr {$annotated_all && $block_total > 0.0}] \
  [format "power: %.2f mW on the %s run at %s, memories %.2f mW, clock %.2f mW" \
     [expr {1e3 * $block_total}] $run [dict get $sram_corners $corner] [expr {1e3 * $block_memory}] [expr {1e3 * $block_clock}]]
dict for {net_name worst} $drops {
  lassign $worst drop instance x y feeds
  verdict [expr {[share $drop $supply] <= $limit}] \
    [format "ir %s: %.3f%% (at most %s%%), %.2f mV at %s (%.2f, %.2f)" \
       $net_name [share $drop $supply] $limit [expr {1e3 * $drop}] [string map {\\ {}} $instance] $x $y]
}

set file [open $out w]
puts $file "Power and static IR drop of [$block getName] on the $run run"
puts $file ""
puts $file [format "%-11s %s" activity $activity]
puts $file [format "%-11s %s" window $::env(POWER_WINDOW)]
puts $file [format "%-11s %s, supply %.2f V" corner [dict get $sram_corners $corner] $supply]
puts $file [format "%-11s %s" parasitics $::env(POWER_SPEF)]
puts $file ""
puts $file [format "%-28s %10s %10s %10s %10s" "power (mW)" total clock memories annotated]
puts $file [format "%-28s %10.3f %10.3f %10.3f %10s" "top cells and memories" \
  [expr {1e3 * [group_total Total]}] [expr {1e3 * [group_total Clock]}] [expr {1e3 * $memory_power}] \
  [format %.1f%% [share $annotated $pins]]]
dict for {instance figures} $partitions {
  puts $file [format "%-28s %10.3f %10.3f %10.3f %10s" $instance \
    [expr {1e3 * [dict get $figures total]}] [expr {1e3 * [dict get $figures clock]}] \
    [expr {1e3 * [dict get $figures memory]}] \
    [format %.1f%% [share [dict get $figures annotated] [dict get $figures pins]]]]
}
puts $file [format "%-28s %10.3f %10.3f %10.3f" block [expr {1e3 * $block_total}] [expr {1e3 * $block_clock}] [expr {1e3 * $block_memory}]]
puts $file ""
puts $file [format "%-28s %10s %10s %10s %10s" "top cells by group (mW)" internal switching leakage total]
dict for {name figures} $groups {
  puts $file [format "%-28s %10.3f %10.3f %10.3f %10.3f" [string tolower $name] {*}[lmap value $figures {expr {1e3 * $value}}]]
}
puts $file ""
puts $file [format "%-40s %10s" "memory at the top" "power (mW)"]
foreach {name figures} $memories {
  puts $file [format "%-40s %10.3f" [string map {\\ {}} $name] [expr {1e3 * [lindex $figures 3]}]]
}
puts $file ""
puts $file [format "%-6s %10s %8s %6s  %s" net "drop (mV)" "drop (%)" feeds "worst node"]
dict for {net_name worst} $drops {
  lassign $worst drop instance x y feeds
  puts $file [format "%-6s %10.2f %8.3f %6d  %s (%.2f, %.2f)" $net_name [expr {1e3 * $drop}] \
    [share $drop $supply] $feeds [string map {\\ {}} $instance] $x $y]
}
puts $file ""
foreach line $lines { puts $file $line }
close $file

foreach line $lines { puts $line }
puts "bist_power: $verdict"
