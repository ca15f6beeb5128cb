# ============================================================================
# targets.tcl : floorplan and scan targets of the self-test top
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

# Orientation and the side that the signal pins face, as in release 2.3:
# the input memories stand on end as two pin-facing pairs around logic
# channels.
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

# ----------------------------------------------------------------------------
# Die, partitions, spine and channels
# ----------------------------------------------------------------------------

# The outline of release 2.3, with its input and output regions beside the
# partition row
set row_height 3.78
set spine      [expr {24 * $row_height}]
# The partitions keep their places as built, 63 sites apart, which misses
# the 30 um of the channel widths below.
set channel    30.24
set place_tolerance 0.005
set die_area_limit  5050000.0

set block_places {
  u_part0 R0
  u_part1 R0
  u_part2 R0
  u_part3 R0
}

set place_gaps [list \
  [list core    west  u_part0 west  1099.2] \
  [list u_part3 east  core    east  244.8] \
  [list core    south u_part0 south $spine] \
  [list u_part0 south u_part1 south 0.0] \
  [list u_part1 south u_part2 south 0.0] \
  [list u_part2 south u_part3 south 0.0] \
  [list u_part3 north core    north 0.0] \
  [list u_part0 east  u_part1 west  $channel] \
  [list u_part1 east  u_part2 west  $channel] \
  [list u_part2 east  u_part3 west  $channel]]

# The spine holds no macro, and the channels above it no cell.
set clear_areas {
  spine        macros {{core west}    {core south}    {core east}    {u_part0 south}}
  "channel 1"  cells  {{u_part0 east} {u_part0 south} {u_part1 west} {core north}}
  "channel 2"  cells  {{u_part1 east} {u_part1 south} {u_part2 west} {core north}}
  "channel 3"  cells  {{u_part2 east} {u_part2 south} {u_part3 west} {core north}}
}

# ----------------------------------------------------------------------------
# Memory places
# ----------------------------------------------------------------------------

# South-west corners in um from the die's, those of release 2.3
set table "u_in_corr.u_table.u_macro"
set store "u_res_store.u_store.u_macro"
for {set k 0} {$k < 7} {incr k} {
  set bank$k "u_fs_ctrl.g_bank\[$k\].u_bank.u_macro"
}
set memory_places [list \
  $table  {81.005   128.16} \
  $bank0  {62.815   664.8} \
  $bank1  {337.615  124.85} \
  $bank2  {337.615  664.8} \
  $bank3  {557.28   124.85} \
  $bank4  {557.28   664.8} \
  $bank5  {832.08   124.85} \
  $bank6  {832.08   664.8} \
  $store  {4333.23  388.49}]

set memory_gaps {}
foreach {memory place} $memory_places {
  lassign $place x y
  lappend memory_gaps [list die west $memory west $x] [list die south $memory south $y]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_sides {
  west  {pix_* scan_in*}
  east  {cand_* scan_out*}
  south {clk rst_n scan_en test_mode bist_*}
}
set facing_pins {}
set middle_pins {clk south}

# The test pins stand west of test_mode at the pitch between test_mode and
# rst_n, on Metal2 like the other south pins.
set pin_pitch 4.8
set test_pin_gaps [list \
  [list bist_start west test_mode  west $pin_pitch] \
  [list bist_done  west bist_start west $pin_pitch] \
  [list bist_fail  west bist_done  west $pin_pitch]]
set pin_layer_targets {
  bist_* Metal2
}

# Groups from south to north or west to east, each within its band: the
# pixel bus and its scan band in the first column's gap, the candidate bus
# and its scan band below the result store, and the south pins under
# u_part1.
set pixel_gap   [list [list $table north] [list $bank0 south]]
set below_store [list {core south} [list $store south]]
set under_part1 {{u_part1 west} {u_part1 east}}
set pin_orders [list \
  west  [list {pix_*} $pixel_gap {scan_in*} $pixel_gap] \
  east  [list {cand_*} $below_store {scan_out*} $below_store] \
  south [list {bist_fail} $under_part1 {bist_done} $under_part1 {bist_start} $under_part1 \
              {test_mode} $under_part1 {rst_n} $under_part1 {clk} $under_part1 {scan_en} $under_part1]]

set gap_targets [list \
  die      [list [list die west die east 4502.88] [list die south die north 1118.88]] \
  memories $memory_gaps \
  pins     $test_pin_gaps]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains       8
set scan_in      scan_in
set scan_out     scan_out
set scan_enable  scan_en
set lockup_latch sg13g2_dllrq_1
set max_fanout   8

# ----------------------------------------------------------------------------
# Fences and scan pin bands
# ----------------------------------------------------------------------------

# Each controller stands in the fence of the memories that it tests, and
# the configuration fence, which holds two units, is held to the target
# like the regions' fences.
set fences {
  fence_input  {u_in_rx u_in_corr u_fs_ctrl u_col_gen u_bist_in}
  fence_output {u_res_store u_cand_sort u_out_fmt u_bist_out}
  fence_config {u_cfg_ctrl u_bist_cfg}
}
set fence_utilization 0.52
set held_fences {fence_input fence_output fence_config}

set scan_bands {
  scan_in  {west pix_*}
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
