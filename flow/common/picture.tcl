# ============================================================================
# picture.tcl : picture of a placed or routed level
# ============================================================================

source flow/common/setup.tcl
read_physical_views $::env(PICTURE_SRAMS) $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false
save_image -width 1200 $::env(PICTURE)
