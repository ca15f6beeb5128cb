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

# Rails on Metal1 and vertical TopMetal1 straps on stacked vias. The
# straps are the partition's supply pins, which the top reaches from
# TopMetal2. Metal5 straps would run parallel to the rails and leave them
# without vias, so Metal5 is kept for signals. The strap pitch is below
# the 18.9 um over which the memory's array supply pins run, so that
# every pin is crossed wherever the outline puts the memory.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 18.24 -offset 6.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------

# On end, the memory's Metal4 supply stripes run east to west, parallel to
# Metal5, so no Metal5 strap can reach them. The core's TopMetal1 straps
# cross the macro instead and drop to Metal4 on stacked vias.
define_pdn_grid -name memory -macro -cells $srams -grid_over_boundary -halo 0
add_pdn_connect -grid memory -layers {Metal4 TopMetal1}

pdngen

# Every supply shape, the memory's pins among them, reaches the straps.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "pdn: $net has shapes that do not reach its straps"
  }
}

save_stage $build_dir 2_pdn
