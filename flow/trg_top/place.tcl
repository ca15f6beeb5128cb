# ============================================================================
# place.tcl : placement and design repair of the top level
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_design pdn

set reports $results/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.60
save_stage place_global

# Scan chains are stitched by location once cells have places.
if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH) ne ""} {
    source $::env(SCAN_STITCH)
    global_placement -timing_driven -density 0.60 -incremental
}

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
save_stage place_repair

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
save_stage placed

# ----------------------------------------------------------------------------
# Timing at placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout net} \
    -format full_clock > $reports/placed_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/placed_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area > $reports/placed_area.rpt

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
