# ============================================================================
# views.tcl : abstract LEF and one-corner Liberty of a level
# ============================================================================

source $::env(LEVEL_SETUP)
set view  $::env(VIEW)
set stage $::env(VIEW_STAGE)
file mkdir $build_dir/views

read_db $build_dir/$stage.odb

# Every layer that the level uses is blocked over its area, so that the
# top crosses it only above its top layer and reaches the pins alone.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}

# One corner a session, since with several loaded every view takes the
# slow clock-to-output. The constraints have no driving cell, which would
# else be counted into every arc.
if {$view ne "lef"} {
  read_timing_views [list $view] $srams
  read_sdc $build_dir/views/$design.view.sdc
  set_kit_parasitics
  estimate_parasitics -placement
  write_timing_model -corner $view -library_name ${design}_$view $build_dir/views/${design}_$view.lib
}
