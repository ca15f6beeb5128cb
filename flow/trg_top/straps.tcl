# ============================================================================
# straps.tcl : supply line pairs of the routed top held to the wide-line space
# ============================================================================

# A change on the routed database that moves a TopMetal2 supply line of a
# pair that the grid builder laid closer than TM2.bR allows, with its
# vias, and touches nothing else (flow/common/supply_pairs.tcl).

source flow/trg_top/setup.tcl
source flow/common/supply_pairs.tcl

read_db $build_dir/5_3_eco.odb
respace_supply_pairs TopMetal2 TopMetal1 5.0 5.0 50.0
save_stage $build_dir 5_4_straps
