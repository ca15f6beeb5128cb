# ============================================================================
# finish.tcl : fill, final database and timing of the change
# ============================================================================

source flow/trg_top_eco/setup.tcl

set ::clock_tree_built 1
load_stage $build_dir 7_3_repair {slow fast} $srams $sdc $part_libs
set_propagated_clock [all_clocks]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells only, as in the 1.0 layout
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage $build_dir 7_final

# The regions of the utilization check are those of the 1.0 layout.
file copy -force $start_dir/reports/regions.txt $reports/regions.txt

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
read_spef $build_dir/7_final.spef
report_checks -path_delay max -group_path_count 20 -format end > $reports/7_final_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/7_final_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt

# The new cells' worst paths
report_checks -path_delay max -through [get_cells eco_*] -fields {slew capacitance fanout} -digits 3 > $reports/7_final_eco_setup.rpt
report_checks -path_delay min -through [get_cells eco_*] -digits 3 > $reports/7_final_eco_hold.rpt
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
