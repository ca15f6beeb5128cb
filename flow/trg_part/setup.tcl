# ============================================================================
# setup.tcl : names, files and corners of the scoring partition
# ============================================================================

source flow/common/setup.tcl

set design    trg_part
set build_dir build/trg_part
set netlist   $build_dir/synth/trg_part.v
set sdc       constraints/trg_part.func.sdc
set srams     RM_IHPSG13_1P_64x64_c2_bm_bist

# Placement is timed at the slow corner alone, hold is judged after the tree.
set place_corners {slow}

# Signals stay on Metal2 to Metal5, so that the top can cross on TopMetal2.
set signal_layers Metal2-Metal5

