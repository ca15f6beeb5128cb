# ============================================================================
# pdn.tcl : supply grid of the partition on Metal5 and TopMetal1
# ============================================================================

source flow/trg_part/setup.tcl

read_db $build_dir/1_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The memory's array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on Metal1, upright TopMetal1 straps on stacked vias, and Metal5
# straps that join the TopMetal1 straps into a mesh. The TopMetal1 straps
# are the partition's supply pins, which the top reaches from TopMetal2.
# Their pitch is below the 18.9 um over which the memory's array supply
# pins run, so that every pin is crossed wherever the outline puts the
# memory.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 18.24 -offset 6.00

# The Metal5 straps run along the rails, so each one is centred between two
# rails. A strap over a rail would block that rail's stacked vias at every
# TopMetal1 crossing and leave it unconnected (PDN-0179). At 2.10 um a strap
# keeps 0.53 um from the stacks' Metal5 pads and takes two rows of TopVia1
# cuts. VDD and VSS straps are 10 rows apart.
set row_height  3.78
set m5_width    2.10
set m5_pitch    [expr {20 * $row_height}]
set m5_offset   [expr {$row_height / 2}]
set m5_spacing  [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch \
  -offset $m5_offset -spacing $m5_spacing

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------

# On end, the memory's Metal4 supply stripes run east to west, parallel to
# Metal5, so no Metal5 strap can reach them. The core's TopMetal1 straps
# cross the macro instead and drop to Metal4 on stacked vias. The halo of
# 1 um stops the core's Metal5 straps west of the memory at their last
# TopMetal1 crossing. Without it they end just inside the first TopMetal1
# strap over the macro, too short for a via.
define_pdn_grid -name memory -macro -cells $srams -grid_over_boundary -halo 1.0
add_pdn_connect -grid memory -layers {Metal4 TopMetal1}

pdngen

# Every supply shape, the memory's pins among them, reaches the straps.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "pdn: $net has shapes that do not reach its straps"
  }
}

save_stage $build_dir 2_pdn
