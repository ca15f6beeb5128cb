# ============================================================================
# targets.tcl : floorplan and scan targets of the folded top
# ============================================================================

source flow/trg_top/setup.tcl

set lefs           [list $part_lef]
set hardened       {trg_part}
set utilization    0.52
set halo           6.0
set signal_top     TopMetal2
set pin_layers     {Metal2 Metal3}
set supply_layers  {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Orientation and the side that the signal pins face. Both flips turn the
# partition's own south edge to the spine. The input memories stand on end
# as two pin-facing pairs of columns, the result store with its pins west.
set macros {
  u_part0                        {MX   north}
  u_part1                        {MX   north}
  u_part2                        {MY   south}
  u_part3                        {MY   south}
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

# ----------------------------------------------------------------------------
# Partition rows, spine and channels
# ----------------------------------------------------------------------------

set row_height 3.78
set spine      [expr {24 * $row_height}]
# The partitions keep their places as built, 63 sites apart, which misses
# the 30 um of the channel widths below.
set channel    30.24
set turn       40.32

set block_places {
  u_part0 MX
  u_part1 MX
  u_part2 MY
  u_part3 MY
}

# Each gap is the second edge's place less the first's, in um. The rows
# fill the core's height around the spine.
set place_gaps [list \
  [list core    south u_part0 south 0.0] \
  [list u_part0 south u_part1 south 0.0] \
  [list u_part3 north core    north 0.0] \
  [list u_part3 north u_part2 north 0.0] \
  [list u_part0 north u_part3 south $spine] \
  [list u_part1 north u_part2 south $spine] \
  [list u_part0 west  u_part3 west  0.0] \
  [list u_part1 west  u_part2 west  0.0] \
  [list u_part0 east  u_part1 west  $channel] \
  [list u_part3 east  u_part2 west  $channel] \
  [list u_part1 east  core    east  $turn] \
  [list u_part2 east  core    east  $turn]]
set place_tolerance 0.005

# The spine and the turn channel hold no macro, and the channel between
# the partition columns no cell outside the spine.
set clear_areas {
  spine           macros {{u_part0 west} {u_part0 north} {u_part1 east} {u_part3 south}}
  "turn channel"  macros {{u_part1 east} {core south}    {core east}    {core north}}
  "south channel" cells  {{u_part0 east} {core south}    {u_part1 west} {u_part0 north}}
  "north channel" cells  {{u_part3 east} {u_part3 south} {u_part2 west} {core north}}
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set die_aspect     {0.9 1.1}
set die_area_limit 5000000.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_sides {
  west  {pix_* scan_in* clk rst_n scan_en test_mode cand_* scan_out*}
}
set facing_pins {}
set middle_pins {}

# Groups from south to north, each within its band: the pixel bus and its
# scan band in the gap between the input memories nearest the edge, the
# clock, reset and test pins at the spine, the candidate bus and its scan
# band beside the north row.
set pixel_gap {{u_in_corr.u_table.u_macro north} {u_fs_ctrl.g_bank[0].u_bank.u_macro south}}
set pin_order_edge west
set pin_order [list \
  {pix_*}                       $pixel_gap \
  {scan_in*}                    $pixel_gap \
  {clk rst_n scan_en test_mode} {{u_part0 north} {u_part3 south}} \
  {cand_*}                      {{u_part3 south} {core north}} \
  {scan_out*}                   {{u_part3 south} {core north}}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains pass the partitions from scan_in[k] to scan_out[k] of each
# copy, around the fold and back to the west edge.
set chains       8
set scan_in      scan_in
set scan_out     scan_out
set scan_enable  scan_en
set lockup_latch sg13g2_dllrq_1
set max_fanout   8
set chain_sides  {west west}

# ----------------------------------------------------------------------------
# Fences and scan pin bands
# ----------------------------------------------------------------------------

set fences {
  fence_input  {u_in_rx u_in_corr u_fs_ctrl u_col_gen}
  fence_output {u_res_store u_cand_sort u_out_fmt}
  fence_config {u_cfg_ctrl}
}
set fence_utilization 0.52

# The configuration fence fills the spine and the turn channel, which no
# utilization target counts, and is reported.
set held_fences {fence_input fence_output}

set scan_bands {
  scan_in  {west pix_*}
  scan_out {west cand_*}
}
set band_width 40.0
set band_gap   40.0

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

# The specification's plain channels between partitions are 30 um or less.
# Each row has one, and the spine between the rows is not plain.
lappend gap_targets widths [list \
  [list u_part0 east u_part1 west {0.0 30.0}] \
  [list u_part3 east u_part2 west {0.0 30.0}]]
