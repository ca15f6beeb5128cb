# ============================================================================
# congestion.tcl : estimated routing congestion of a placed level
# ============================================================================

source flow/common/setup.tcl
read_physical_views $::env(PICTURE_SRAMS) $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

# The wire-density estimate of the placed nets, over every layer; macros
# read as full, since they block the lower layers.
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Layers/* false} \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  $::env(PICTURE)
