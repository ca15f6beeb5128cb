# ============================================================================
# finish.tcl : fill cells, final database and timing of the top level
# ============================================================================

source flow/trg_top/setup.tcl

set ::clock_tree_built 1
load_stage $build_dir 5_4_straps {slow fast} $srams $sdc $part_libs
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

# The fences' boxes, for the utilization check
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set out [open $reports/regions.txt w]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out [format "%s %.3f %.3f %.3f %.3f" [$region getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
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
