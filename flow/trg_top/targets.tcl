# ============================================================================
# targets.tcl : floorplan and scan targets of the top level
# ============================================================================

source flow/trg_top/setup.tcl

# The partitions are hardened blocks: their abstract is read with the
# memories, and their outlines count neither as used area nor as core of
# the top regions.
set lefs           [list $part_lef]
set hardened       {trg_part}
set utilization    0.52
set halo           6.0
set signal_top     TopMetal2
set pin_layers     {Metal2 Metal3}
set supply_layers  {TopMetal1 TopMetal2}

# Macro orientation and the side that its signal pins face, by instance.
# The memories stand on end as two pin-facing pairs around logic channels.
set macros {
  u_part*                        {R0   south}
  u_in_corr.u_table.u_macro      {R90  east}
  u_fs_ctrl.g_bank*0*            {R90  east}
  u_fs_ctrl.g_bank*1*            {R270 west}
  u_fs_ctrl.g_bank*2*            {R270 west}
  u_fs_ctrl.g_bank*3*            {R90  east}
  u_fs_ctrl.g_bank*4*            {R90  east}
  u_fs_ctrl.g_bank*5*            {R270 west}
  u_fs_ctrl.g_bank*6*            {R270 west}
  u_res_store.u_store.u_macro    {R270 west}
}

# Pin sides; the top has no pins that face a neighbour.
set pin_sides {
  west  {pix_* scan_in*}
  east  {cand_* scan_out*}
  south {clk rst_n scan_en test_mode}
}
set facing_pins {}
set middle_pins {clk south}

# Scan chains, which pass through the partitions from scan_in[k] to
# scan_out[k] of each copy
set chains       8
set scan_in      scan_in
set scan_out     scan_out
set scan_enable  scan_en
set lockup_latch sg13g2_dllrq_1
set max_fanout   8

# ----------------------------------------------------------------------------
# Fences and scan pin bands
# ----------------------------------------------------------------------------

# Every unit is placed inside its fence, and a cell belongs to the unit
# whose instance name it begins with.
set fences {
  fence_input  {u_in_rx u_in_corr u_fs_ctrl u_col_gen}
  fence_output {u_res_store u_cand_sort u_out_fmt}
  fence_config {u_cfg_ctrl}
}
set fence_utilization 0.52

# The target holds the fences of the two regions; the configuration fence
# lies in the spine, which no utilization target counts, and is reported.
set held_fences {fence_input fence_output}

# Each scan bus stands in one band of its edge, the outputs beside the
# candidate pins. Width and gap are measured between pin centres.
set scan_bands {
  scan_in  {west}
  scan_out {east cand_*}
}
set band_width 40.0
set band_gap   40.0

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

# The specification's plain channels between partitions are 30 um or less.
lappend gap_targets widths [list \
  [list u_part0 east u_part1 west {0.0 30.0}] \
  [list u_part1 east u_part2 west {0.0 30.0}] \
  [list u_part2 east u_part3 west {0.0 30.0}]]
