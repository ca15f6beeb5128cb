# ============================================================================
# strap_picture.tcl : the top metals of a routed level over one area
# ============================================================================

# PICTURE_DEF, PICTURE_SRAMS, PICTURE_LEFS and PICTURE as for picture.tcl,
# and PICTURE_AREA, the area in um as "x0 y0 x1 y1". Only TopMetal1,
# TopVia2 and TopMetal2 are drawn, so the supply straps, their vias and
# any signal wire on those layers stand out.
source flow/common/setup.tcl
read_physical_views $::env(PICTURE_SRAMS) $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set name [$layer getName]
  lappend options -display_option [list "Layers/$name" [expr {$name in {TopMetal1 TopVia2 TopMetal2} ? "true" : "false"}]]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -area $::env(PICTURE_AREA) -width $width {*}$options $::env(PICTURE)
