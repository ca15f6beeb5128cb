# ============================================================================
# targets.tcl : floorplan and scan targets of the single-port top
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

# Orientation and the side that the signal pins face. The input memories
# stand on end in three columns: the correction table and bank 0 facing
# east, banks 1 to 3 facing west across the first lane, and banks 4 to 6
# back to back with them, facing east toward u_part0.
set macros {
  u_part*                        {R0   south}
  u_in_corr.u_table.u_macro      {R90  east}
  u_fs_ctrl.g_bank*0*            {R90  east}
  u_fs_ctrl.g_bank*1*            {R270 west}
  u_fs_ctrl.g_bank*2*            {R270 west}
  u_fs_ctrl.g_bank*3*            {R270 west}
  u_fs_ctrl.g_bank*4*            {R90  east}
  u_fs_ctrl.g_bank*5*            {R90  east}
  u_fs_ctrl.g_bank*6*            {R90  east}
  u_res_store.u_store.u_macro    {R270 west}
}

# ----------------------------------------------------------------------------
# Partitions, spine and channels
# ----------------------------------------------------------------------------

set row_height 3.78
set spine      [expr {24 * $row_height}]
set channel    29.76
set place_tolerance 0.005

set block_places {
  u_part0 R0
  u_part1 R0
  u_part2 R0
  u_part3 R0
}

set place_gaps [list \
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
# Die, regions and memory places
# ----------------------------------------------------------------------------

set die_area_limit 4600000.0

# The input region's width follows the netlist: its fence's utilization
# bounds it from below and the die area from above, and it holds at least
# its three memory columns, the west strip and two 60 um lanes. The
# second and third columns stand side by side with one bank on the spine
# and two under the core's north edge, and the gap between them stays
# open at least 60 um above the foot of the first column's pixel gap.
set table "u_in_corr.u_table.u_macro"
set store "u_res_store.u_store.u_macro"
for {set k 0} {$k < 7} {incr k} {
  set bank$k "u_fs_ctrl.g_bank\[$k\].u_bank.u_macro"
}

set gap_targets [list \
  die [list \
    [list die south die north 1118.88]] \
  regions [list \
    [list core    west u_part0 west {503.01 Inf}] \
    [list u_part3 east core    east 244.8]] \
  memories [list \
    [list core     west  $table   west  {12.0 Inf}] \
    [list $table   east  $bank0   east  0.0] \
    [list $table   north $bank0   south 120.0] \
    [list $table   east  $bank1   west  {60.0 Inf}] \
    [list $bank1   west  $bank2   west  0.0] \
    [list $bank2   west  $bank3   west  0.0] \
    [list $bank1   east  $bank4   west  [expr {2 * $halo}]] \
    [list $bank4   east  $bank5   east  0.0] \
    [list $bank5   east  $bank6   east  0.0] \
    [list $bank4   east  u_part0  west  {60.0 Inf}] \
    [list u_part0  south $table   south [list $halo Inf]] \
    [list u_part0  south $bank1   south $halo] \
    [list $bank2   north $bank3   south [expr {2 * $halo}]] \
    [list $bank3   north core     north $halo] \
    [list $bank1   south $bank4   south 0.0] \
    [list $bank2   south $bank5   south 0.0] \
    [list $bank3   south $bank6   south 0.0] \
    [list $bank1   north $table   north {0.0 Inf}] \
    [list $table   north $bank2   south {60.0 Inf}] \
    [list $bank0   north core     north [list $halo Inf]] \
    [list $store   east  core     east  25.0] \
    [list $store   north core     north 20.0] \
    [list u_part3  east  $store   west  {60.0 Inf}]]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_sides {
  west  {pix_* scan_in*}
  east  {cand_* scan_out*}
  south {clk rst_n scan_en test_mode}
}
set facing_pins {}
set middle_pins {clk south}

# Groups from south to north or west to east, each within its band: the
# pixel bus and its scan band in the first column's gap, the candidate bus
# and its scan band below the result store, and the south pins in their
# released order under u_part1.
set pixel_gap  [list [list $table north] [list $bank0 south]]
set below_store [list {core south} [list $store south]]
set under_part1 {{u_part1 west} {u_part1 east}}
set pin_orders [list \
  west  [list {pix_*} $pixel_gap {scan_in*} $pixel_gap] \
  east  [list {cand_*} $below_store {scan_out*} $below_store] \
  south [list {test_mode} $under_part1 {rst_n} $under_part1 {clk} $under_part1 {scan_en} $under_part1]]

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

set fences {
  fence_input  {u_in_rx u_in_corr u_fs_ctrl u_col_gen}
  fence_output {u_res_store u_cand_sort u_out_fmt}
  fence_config {u_cfg_ctrl}
}
set fence_utilization 0.52

# The configuration fence lies in the spine, which no utilization target
# counts, and is reported.
set held_fences {fence_input fence_output}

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
