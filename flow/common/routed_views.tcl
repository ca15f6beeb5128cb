# ============================================================================
# routed_views.tcl : abstract LEF and one-corner Liberty of a routed level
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
  exit
}

# One corner a session, since with several loaded every view takes the slow
# clock-to-output. The constraints have no driving cell, which would else
# be counted into every arc. Port budgets and the clock follow the tree.
read_timing_views [list $view] $srams
set ::clock_tree_built 1
read_sdc $build_dir/views/$design.view.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

# The views of sign-off and hand-off read sign-off's extraction at this
# corner's RC, with no fallback. The views that the top's layout flow
# reads keep the flow's own extraction at nominal RC, as release 1.0 was
# built with them.
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
  if {![file exists $spef]} {
    puts "ERROR: no sign-off extraction $spef"
    exit 1
  }
  set out $build_dir/views/signoff
} else {
  set spef $build_dir/$stage.spef
  if {![file exists $spef]} {
    set spef $build_dir/views/$design.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  set out $build_dir/views
}
read_spef $spef
file mkdir $out
write_timing_model -corner $view -library_name ${design}_$view $out/${design}_$view.lib
