# ============================================================================
# floorplan.tcl : outline, template memory, pins and scan flops
# ============================================================================

source flow/trg_part/setup.tcl
source flow/common/scan_swap.tcl

read_physical_views $srams
read_timing_views $place_corners $srams
read_verilog $netlist
link_design $design
read_sdc $sdc
set_kit_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the cells with every flop at its scan twin's area, grown
# by 11% for the clock tree and repair as measured on the first routed
# layout, and the memory, at 54% routed utilization. The height is that of
# the row of partitions in the top.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set growth      1.11
set utilization 0.54

set row_height 3.78
set site_width 0.48
set core_rows  266
set core_height [expr {$core_rows * $row_height}]
set core_needed [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_width  [expr {ceil($core_needed / $core_height / 4.8) * 4.8}]

# One row and ten sites between core and die edge for pins and their wires
set margin_x 4.80
set margin_y $row_height
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# The grades share one outline, so a netlist that needs a narrower core,
# as synthesis at 6.25 ns does, keeps the frozen one. The derivative keeps
# it too, though its clock gates round the estimate up by one step of
# width, and the floorplan check holds its routed utilization.
set frozen_die {763.20 1013.04}
if {$die_width < [lindex $frozen_die 0] || $level eq "trg_part_lp"} {
  puts [format "floorplan: the netlist asks a die %.2f um wide, held at %.2f um" $die_width [lindex $frozen_die 0]]
  set core_width [expr {[lindex $frozen_die 0] - 2 * $margin_x}]
  set die_width  [lindex $frozen_die 0]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site CoreSite
make_kit_tracks

puts [format "floorplan: cells %.0f um2 with scan flops, memory %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# The outline is frozen. A netlist that asks for more stops here.
if {abs($die_width - [lindex $frozen_die 0]) > 0.005 || abs($die_height - [lindex $frozen_die 1]) > 0.005} {
  error [format "floorplan: die %.2f x %.2f um differs from the frozen %.2f x %.2f um" \
    $die_width $die_height {*}$frozen_die]
}

# ----------------------------------------------------------------------------
# Template memory
# ----------------------------------------------------------------------------

# The memory stands on end in the north-east corner of the core. Turned by
# 270 degrees its pin edge, the south edge in R0, faces west to the lanes.
set memory [lindex [get_cells -filter "ref_name == $srams"] 0]
set memory_master [[$block findInst [get_full_name $memory]] getMaster]
set memory_width  [expr {[$memory_master getHeight] / double($dbu)}]
set memory_height [expr {[$memory_master getWidth] / double($dbu)}]

set core_box [$block getCoreArea]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_top   [expr {[$core_box yMax] / double($dbu)}]
set memory_x [expr {floor(($core_right - $memory_width) / $site_width) * $site_width}]
set memory_y [expr {$margin_y + floor(($core_top - $memory_height - $margin_y) / $row_height) * $row_height}]
place_macro -macro_name [get_full_name $memory] -location [list $memory_x $memory_y] -orientation R270

# Keep-out around the memory for its pin wires and straps
set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo
create_blockage -region [list \
  [expr {$memory_x - $halo}] [expr {$memory_y - $halo}] \
  [expr {$memory_x + $memory_width}] [expr {$memory_y + $memory_height}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Column, chain and scan ports share one band of the west and east edges
# under the memory, in one order and at equal heights, so that the pins of
# neighbouring copies face each other across the channel.
set west_ports [port_names {col_in_* chain_in_*}]
lappend west_ports {*}[port_names scan_in*]

set track_y     0.42
set pin_pitch   [expr {4 * $track_y}]
set band_top    [expr {$memory_y - $halo - $row_height}]
set band_height [expr {[llength $west_ports] * $pin_pitch}]
if {$band_height > $band_top - $margin_y} {
  error "floorplan: [llength $west_ports] pins do not fit under the memory"
}
set band_bottom [expr {round(($band_top - $band_height) / 2 / $track_y) * $track_y}]

set pin_y $band_bottom
foreach west $west_ports {
  set east [string map {_in_ _out_ scan_in scan_out} $west]
  place_pin -pin_name $west -layer Metal3 -location [list 0 $pin_y] -pin_size {1.0 0.2} -force_to_die_boundary
  place_pin -pin_name $east -layer Metal3 -location [list $die_width $pin_y] -pin_size {1.0 0.2} -force_to_die_boundary
  set pin_y [expr {$pin_y + $pin_pitch}]
}

# Clock tap in the middle of the south edge, reset and test controls
# beside it, configuration spine to the east under the memory's pins
set track_x 0.48
set middle  [expr {round($die_width / 2 / $track_x) * $track_x}]
place_pin -pin_name clk -layer Metal2 -location [list $middle 0] -pin_size {0.2 1.0} -force_to_die_boundary

set pin_x [expr {$middle - 24 * $track_x}]
foreach port {test_mode scan_en rst_n} {
  place_pin -pin_name $port -layer Metal2 -location [list $pin_x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set pin_x [expr {$pin_x - 24 * $track_x}]
}

set spine_ports {cfg_sel cfg_write cfg_rvalid}
foreach bus {cfg_addr cfg_wdata cfg_rdata} {
  lappend spine_ports {*}[port_names $bus*]
}
set spine_left  [expr {$middle + 48 * $track_x}]
set spine_right [expr {$die_width - $margin_x - 2 * $halo}]
set spine_pitch [expr {floor(($spine_right - $spine_left) / [llength $spine_ports] / $track_x) * $track_x}]
if {$spine_pitch < 2 * $track_x} {
  error "floorplan: [llength $spine_ports] spine pins do not fit east of the clock"
}
set pin_x $spine_left
foreach port $spine_ports {
  place_pin -pin_name $port -layer Metal2 -location [list $pin_x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set pin_x [expr {$pin_x + $spine_pitch}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Replaced before the grid is built, with the enable on every flop
swap_scan_flops scan_en

save_stage $build_dir 1_floorplan
