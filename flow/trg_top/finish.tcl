# ============================================================================
# finish.tcl : fill cells, final database and timing of the top level
# ============================================================================

source flow/trg_top/setup.tcl

set ::clock_tree_built 1
load_stage $build_dir 5_3_eco {slow fast} $srams $sdc $part_libs
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells only, since the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the final stage is saved first.
save_stage $build_dir 6_final

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The top's regions lie west and east of the partition row, above the
# spine, for the utilization check.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_west  [$core xMax]
set row_east  [$core xMin]
set row_south [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trg_part"} continue
    set box [$inst getBBox]
    set row_west  [expr {min($row_west, [$box xMin])}]
    set row_east  [expr {max($row_east, [$box xMax])}]
    set row_south [expr {min($row_south, [$box yMin])}]
}
set reports $build_dir/reports
file mkdir $reports
set out [open $reports/regions.txt w]
puts $out [format "input %.3f %.3f %.3f %.3f output %.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $row_south] \
    [ord::dbu_to_microns $row_west] [ord::dbu_to_microns [$core yMax]] \
    [ord::dbu_to_microns $row_east] [ord::dbu_to_microns $row_south] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
close $out

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_checks -path_delay max -group_path_count 20 -format end > $reports/6_final_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/6_final_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_latency -corner slow
report_clock_latency -corner fast
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
