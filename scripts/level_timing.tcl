# ============================================================================
# level_timing.tcl : worst slack of one routed level at one corner
# ============================================================================

source flow/common/setup.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_CORNER} {
  if {[setting $name {}] eq ""} {
    error "level_timing: $name is not set"
  }
}
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
  if {![file exists $::env($name)]} {
    error "level_timing: $name $::env($name) does not exist"
  }
}
set corner $::env(CHECK_CORNER)
set macros [setting CHECK_MACROS {}]
set lefs   [setting CHECK_LEFS {}]
set libs   [setting CHECK_LIBS {}]

# Cell views from another folder laid out as the kit's cell library, such
# as the open flow's platform, whose lib/ holds sign-off's Liberty files
set cell_dir [setting CELL_LIBRARY_DIR $cell_dir]
set cell_lib $cell_dir/lib/[dict get $cell_corners $corner].lib
if {![file exists $cell_lib]} {
  error "level_timing: no cell Liberty $cell_lib"
}
set channel [open $cell_lib]
set head [read $channel 4000]
close $channel
if {![regexp {revision\s*:\s*"\$Revision:\s*([^ $]+)} $head -> revision]} {
  error "level_timing: no revision in $cell_lib"
}
puts "level: cells from $cell_lib, revision $revision"

# ----------------------------------------------------------------------------
# Level at one corner
# ----------------------------------------------------------------------------

read_physical_views $macros $lefs
read_def $::env(CHECK_DEF)
read_timing_views [list $corner] $macros $libs
set_kit_parasitics
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc reported {command} {
  with_output_to_variable text "$command -digits 3"
  lindex $text end
}

set level [[ord::get_db_block] getName]
foreach {side check} {max setup min hold} {
  set worst [reported "report_worst_slack -$side"]
  set total [reported "report_tns -$side"]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || ![string is double -strict $worst]} {
    error "level_timing: no $check path in $level at $corner"
  }
  puts [format "level %s %s %-5s WNS %7.3f ns, TNS %9.3f ns, worst path from %s to %s" $level $corner $check \
    $worst $total [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Every endpoint's worst slack of each check, for comparing two sessions
if {[setting CHECK_SLACKS {}] ne ""} {
  set channel [open $::env(CHECK_SLACKS) w]
  foreach {side check} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      puts $channel [format "%s\t%s\t%.4f" $check [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  close $channel
}

# The level's own timing view at this corner, for a parent timed with it
if {[setting CHECK_MODEL {}] ne ""} {
  write_timing_model -corner $corner -library_name ${level}_$corner $::env(CHECK_MODEL)
  puts "level: timing view $::env(CHECK_MODEL)"
}
