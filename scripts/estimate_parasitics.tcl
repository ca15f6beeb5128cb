# ============================================================================
# estimate_parasitics.tcl : wire parasitics of a placed level as SPEF
# ============================================================================

source $::env(LEVEL_SETUP)

set lefs [expr {[info exists part_lef] ? [list $part_lef] : {}}]
read_physical_views $srams $lefs
read_timing_views {slow} $srams
read_def $::env(ESTIMATE_DEF)
set_kit_parasitics

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
