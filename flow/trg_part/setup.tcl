# ============================================================================
# setup.tcl : names, files and corners of the scoring partition
# ============================================================================

source flow/common/setup.tcl

# The level names the grade: trg_part at 7.0 ns, trg_part_160 at 6.25 ns
# and trg_part_lp, the power-recovered derivative, on the 7.0 ns constraints.
set level     [expr {[info exists ::env(PART_LEVEL)] ? $::env(PART_LEVEL) : "trg_part"}]
set design    trg_part
set build_dir build/$level
set netlist   $build_dir/synth/trg_part.v
set sdc       constraints/[regsub {_lp$} $level {}].func.sdc
set srams     RM_IHPSG13_1P_64x64_c2_bm_bist

# Placement is timed at the slow corner alone, hold is judged after the tree.
set place_corners {slow}

# Signals stay on Metal2 to Metal5, so that the top can cross on TopMetal2.
set signal_layers Metal2-Metal5

