# ============================================================================
# route.tcl : detailed routing of the changed nets
# ============================================================================

source flow/trg_top_eco/setup.tcl
source flow/common/strap_spacing.tcl

set ::clock_tree_built 1
load_stage $build_dir 7_1_patch {slow fast} $srams $sdc $part_libs
set_propagated_clock [all_clocks]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Every other net keeps its wires, which the router reads as they stand.
detailed_route -output_drc $reports/7_2_route_drc.rpt -verbose 1

# Sign-off's antenna check reads some nets higher than this one, so every
# net within 20% of the limit is mended, and the check is repeated after
# each reroute.
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_route -output_drc $reports/7_2_route_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $reports/7_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/7_2_antennas.rpt
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    error "route: $antenna_nets nets still break the antenna rules"
}
global_connect
check_placement -verbose
release_wide_straps TopMetal2
save_stage $build_dir 7_2_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the save.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_2_route.spef
read_spef $build_dir/7_2_route.spef
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/7_2_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/7_2_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_2_route_electrical.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
