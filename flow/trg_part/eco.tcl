# ============================================================================
# eco.tcl : change script on a routed stage of the partition
# ============================================================================

source flow/trg_part/setup.tcl
source flow/common/hold_margin.tcl

# The change is a script of its own, which edits the loaded database with
# the extracted wires of the stage at hand.
set stage  $::env(ECO_STAGE)
set change $::env(ECO_SCRIPT)

set ::clock_tree_built 1
load_stage $build_dir $stage {slow fast} $srams $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
}
add_memory_hold_margin $srams

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
source $change
detailed_placement
check_placement -verbose

# Wires of every net at a new, moved or resized cell are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/${stage}_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/${stage}_eco_antennas.rpt

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage $build_dir ${stage}_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${stage}_eco.spef
read_spef $build_dir/${stage}_eco.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
