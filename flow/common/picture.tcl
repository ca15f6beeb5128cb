# ============================================================================
# picture.tcl : picture of a placed or routed level
# ============================================================================

source flow/common/setup.tcl
read_physical_views $::env(PICTURE_SRAMS) $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

# The supply straps would cover the cells, so they are left out.
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  $::env(PICTURE)
