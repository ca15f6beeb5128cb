# ============================================================================
# setup.tcl : names, files and corners of the top level
# ============================================================================

source flow/common/setup.tcl
source flow/trg_top/fences.tcl

# The level names the grade: trg_top at 7.0 ns, trg_top_160 at 6.25 ns,
# trg_top_lp, the power-recovered derivative on the 7.0 ns constraints,
# and its folded, single-port and self-test derivatives, each on the
# partition of its own grade.
set level      [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "trg_top"}]
set part_level [expr {[info exists ::env(PART_LEVEL)] ? $::env(PART_LEVEL) : "trg_part"}]
set design     trg_top
set build_dir  build/$level
set netlist    $build_dir/synth/trg_top.v
set sdc        constraints/[regsub {_(lp|folded|sp)$} $level {}].func.sdc

# The self-test's port constraints follow the 7.0 ns levels' in one file
# that make joins.
if {$level eq "trg_top_bist"} {
    set sdc $build_dir/constraints/trg_top.func.sdc
}

set bank_macro [expr {$level eq "trg_top_sp" ? "RM_IHPSG13_1P_256x16_c2_bm_bist" : "RM_IHPSG13_2P_256x16_c2_bm_bist"}]
set srams     [list RM_IHPSG13_1P_256x32_c2_bm_bist $bank_macro RM_IHPSG13_2P_256x32_c2_bm_bist]

# The partition budgets' limits count from the launching register's clock
# pin. On the self-test top the spine registers' gated clock ends 0.32 ns
# after the tree's mean and the reset synchronizer's 0.30 ns, and sign-off's
# extraction adds up to 0.4 ns on the long nets, so the flat check read
# cfg_wdata at 2.16 ns and rst_n at 3.54 ns with the usual margin of 0.4
# ns, behind buffers of the two smallest sizes. The change stage on the
# routed top therefore holds the partition inputs with 0.75 ns and sizes
# up the small buffers of those that miss. Earlier stages keep 0.4 ns: a
# tighter limit after the clock tree crowded the configuration fence, and
# global routing then missed on the partitions' read data.
set budget_margin    0.4
set eco_input_margin [expr {$level eq "trg_top_bist" ? 0.75 : 0.4}]

# Placement is timed at the slow corner alone, hold is judged after the tree.
set place_corners {slow}

# Signals may use TopMetal2, which alone crosses the partitions.
set signal_layers Metal2-TopMetal2

# Top units of each fence; synthesis keeps the unit's instance name on
# every one of its cells.
set fence_units {
  fence_input  {u_in_rx u_in_corr u_fs_ctrl u_col_gen}
  fence_output {u_res_store u_cand_sort u_out_fmt}
  fence_config {u_cfg_ctrl}
}

# Each self-test controller stands with the memories that it tests.
if {$level eq "trg_top_bist"} {
    dict lappend fence_units fence_input  u_bist_in
    dict lappend fence_units fence_output u_bist_out
    dict lappend fence_units fence_config u_bist_cfg
}

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The partition's timing views are characterized on sign-off's extraction.
# Until the partition is built, a provisional abstract of its floorplan in
# the build folder stands in for it, with no timing view.
set part_views build/$part_level/views
set part_lef   $part_views/trg_part.lef
set part_libs  [dict create]
foreach corner {slow typ fast} {
    set lib $part_views/signoff/trg_part_$corner.lib
    if {[file exists $lib]} { dict set part_libs $corner $lib }
}
if {![file exists $part_lef]} {
    set part_lef $build_dir/provisional/trg_part.lef
    puts "setup: provisional partition abstract $part_lef"
}
