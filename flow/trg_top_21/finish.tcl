# ============================================================================
# finish.tcl : spliced change read back, checked and timed
# ============================================================================

source flow/trg_top_21/setup.tcl

set ::clock_tree_built 1
read_physical_views $srams [list $part_lef]
read_def $build_dir/7_2_route.def
read_timing_views {slow fast} $srams $part_libs
read_sdc $sdc
set_kit_parasitics
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build_dir/reports

set changed {}
set list_file [open $reports/changed_nets.txt]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line]} continue
  lappend changed [lindex $line 0]
}
close $list_file

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# Every changed net with two or more pins must carry wires, and only on the
# layers that the change may alter.
set faults 0
set out [open $reports/changed_wires.txt w]
puts $out [format "%-40s %5s %10s  %s" net pins "wire um" layers]
set shape [odb::dbShape]
foreach name $changed {
  set net [$block findNet $name]
  set pins [llength [$net getITerms]]
  set wire [$net getWire]
  set layers {}
  set length 0
  if {$wire ne "NULL"} {
    set length [ord::dbu_to_microns [$wire getLength]]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
        foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          if {$layer ni $layers} { lappend layers $layer }
        }
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $layers} { lappend layers $layer }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
      }
    }
  }
  puts $out [format "%-40s %5d %10.2f  %s" $name $pins $length [lsort $layers]]
  if {$pins > 1 && $wire eq "NULL"} {
    puts "fault: $name has no wires"
    incr faults
  }
  foreach layer $layers {
    if {$layer ni $change_layers} {
      puts "fault: $name has wires on $layer"
      incr faults
    }
  }
}
close $out

# Antennas of the changed nets alone
set antenna_faults 0
foreach name $changed {
  set count [check_antennas -net $name]
  if {$count > 0} {
    puts "fault: $name breaks the antenna rules"
    incr antenna_faults
  }
}
puts "finish: [llength $changed] changed nets, $antenna_faults with antenna faults"
if {$faults || $antenna_faults} {
  error "finish: [expr {$faults + $antenna_faults}] faults in the changed wiring"
}

save_stage $build_dir 7_final

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
read_spef $build_dir/7_final.spef
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt

# Paths through the patch, by its cells
set patch_pins {}
set list_file [open $reports/patch_cells.txt]
gets $list_file
while {[gets $list_file line] >= 0} {
  lappend patch_pins [lindex $line 2]
}
close $list_file
foreach corner {slow fast} {
  report_checks -through [get_cells $patch_pins] -path_delay max -corner $corner -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 3 > $reports/7_final_patch_setup_$corner.rpt
  report_checks -through [get_cells $patch_pins] -path_delay min -corner $corner -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 3 > $reports/7_final_patch_hold_$corner.rpt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
