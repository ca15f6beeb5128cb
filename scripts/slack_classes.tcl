# ============================================================================
# slack_classes.tcl : endpoint slack of one level or flat, by class
# ============================================================================

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Each row is a class and globs on the start and end point names of the
# routed netlists. The first row that matches both takes the endpoint, and
# an endpoint that no row takes goes to "other". Partition names carry a
# copy prefix (u_part0/) in the flat design, and the top sees a partition
# as the pins of its timing view (u_part0/col_in_data[3]). Chain stitches
# (Q to SCD) and lockup latches go with the scan ports, since only shift
# uses them.
set class_rows {
  scan           scan_in*               *
  scan           */scan_out*            *
  scan           *scan_lockup_*         *
  scan           *                      scan_out*
  scan           *                      */scan_in*
  scan           *                      *scan_lockup_*
  scan           *                      */SCD

  reset          rst_n                  *
  reset          u_reset_sync.*         *
  reset          *                      */RESET_B
  reset          *                      */SET_B
  reset          *                      */rst_n

  template       *u_template.u_macro/*  *
  top_memory     *u_table.u_macro/*     *
  top_memory     *u_bank.u_macro/*      *
  top_memory     *u_store.u_macro/*     *

  configuration  cfg_*                  *
  configuration  */cfg_*                *
  configuration  *u_cfg.*               *
  configuration  *                      cfg_*
  configuration  *                      */cfg_*
  configuration  *                      *u_cfg.*
  configuration  *                      u_cfg_ctrl.*

  boundary       col_in_*               *
  boundary       chain_in_*             *
  boundary       */col_out_*            *
  boundary       */chain_out_*          *
  boundary       *                      col_out_*
  boundary       *                      chain_out_*
  boundary       *                      */col_in_*
  boundary       *                      */chain_in_*
  boundary       *u_hop.col_out_*       *u_hop.col_out_*
  boundary       *u_merge.chain_out_*   *u_merge.chain_out_*
  boundary       u_col_gen.*            u_part*
  boundary       u_part*                u_res_store.*

  template       *u_template.*          *
  template       *                      *u_template.*
  template       *                      *u_weights.*

  lanes          *                      *g_lane*
  lanes          *                      *u_window.*
  lanes          *                      *u_merge.*

  pixel_input    pix_*                  *
  pixel_input    *                      pix_busy
  pixel_input    *                      u_in_rx.*

  correction     *                      u_in_corr.*

  frame_store    *                      u_fs_ctrl.*
  frame_store    *                      u_col_gen.*

  output_side    *                      u_res_store.*
  output_side    *                      u_cand_sort.*
  output_side    *                      u_out_fmt.*
  output_side    *                      cand_*
}

# Table order and titles
set class_titles {
  lanes          "lane arithmetic"
  template       "template memory read"
  top_memory     "correction table and other top memory reads"
  correction     "input correction"
  frame_store    "frame store and column generation"
  boundary       "column and chain boundary"
  configuration  "configuration bus"
  reset          "reset recovery and removal"
  pixel_input    "pixel input and busy"
  output_side    "output side"
  scan           "scan ports in func"
  other          "other"
}

proc class_of {start end} {
  foreach {class start_glob end_glob} $::class_rows {
    if {[string match $start_glob $start] && [string match $end_glob $end]} {
      return $class
    }
  }
  return other
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set design    [setting SLACK_DESIGN {}]
set out       [setting SLACK_OUT {}]
set threshold [setting SLACK_THRESHOLD 0.0]
if {$design ni {level flat}} {
  error "slack_classes: SLACK_DESIGN must be level or flat, not '$design'"
}
if {$out eq ""} {
  error "slack_classes: SLACK_OUT is not set"
}
if {![string is double -strict $threshold]} {
  error "slack_classes: SLACK_THRESHOLD $threshold is not a number"
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

if {$design eq "level"} {
  source flow/common/setup.tcl
  foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_CORNER} {
    if {[setting $name {}] eq ""} {
      error "slack_classes: $name is not set"
    }
  }
  foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
    if {![file exists $::env($name)]} {
      error "slack_classes: $name $::env($name) does not exist"
    }
  }
  set corner $::env(CHECK_CORNER)
  set macros [setting CHECK_MACROS {}]
  set libs   [setting CHECK_LIBS {}]
  foreach {view_corner files} $libs {
    foreach file $files {
      if {![file exists $file]} {
        error "slack_classes: timing view $file does not exist"
      }
    }
  }

  # Cell views from another folder laid out as the kit's cell library, such
  # as the open flow's platform, whose lib/ holds sign-off's Liberty files
  set cell_dir [setting CELL_LIBRARY_DIR $cell_dir]
  puts "slack: cells from $cell_dir/lib"

  read_physical_views $macros [setting CHECK_LEFS {}]
  read_def $::env(CHECK_DEF)
  read_timing_views [list $corner] $macros $libs
  set_kit_parasitics
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # The port loads of the constraints reach the delay calculation only
  # when the parasitics are read after them, as sign-off does.
  read_spef $::env(CHECK_SPEF)
  set name [[ord::get_db_block] getName]
  set sources "$::env(CHECK_DEF), $::env(CHECK_SPEF), $::env(CHECK_SDC)"
} else {
  foreach name {FLAT_CORNER FLAT_TOP_STAGE FLAT_PART_STAGE FLAT_ESTIMATES} {
    if {[setting $name {}] eq ""} {
      error "slack_classes: $name is not set"
    }
  }
  source scripts/flat_design.tcl
  if {!$extracted || !$clock_trees} {
    error "slack_classes: the flat design needs extracted wires and both clock trees"
  }
  set mode [setting FLAT_MODE func]
  read_mode $mode

  # Port loads again, as for one level
  read_spef $top_spef
  foreach part $partitions {
    read_spef -path $part $part_spef
  }
  set macros $flat_srams
  set name flat
  set sources "$top_netlist ($top_rc), $part_netlist ($part_rc), [setting FLAT_SDC constraints/trg_top].$mode.sdc"
}

# Setup at the slow corner and hold at the fast one, unless asked otherwise
set check [setting SLACK_CHECK [expr {$corner eq "slow" ? "setup" : $corner eq "fast" ? "hold" : ""}]]
if {$check ni {setup hold}} {
  error "slack_classes: SLACK_CHECK must be setup or hold, not '$check'"
}
set side [dict get {setup max hold min} $check]
set period [get_property [lindex [all_clocks] 0] period]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Loaded nets that no parasitics reached, as a SPEF of another layout
# leaves; nets behind tie cells carry none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> pin_name]} continue
  set driver [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$driver eq "" || [string match sg13g2_tie* [get_property [get_property $driver instance] ref_name]]} continue
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $pin_name
  }
}
if {[llength $unannotated]} {
  error "slack_classes: [llength $unannotated] loaded nets without parasitics, such as [lrange $unannotated 0 2]"
}

# ----------------------------------------------------------------------------
# Endpoints by class
# ----------------------------------------------------------------------------

proc reported {command} {
  with_output_to_variable text "$command -digits 6"
  lindex $text end
}

set worst_slack [reported "report_worst_slack -$side"]
set total_slack [reported "report_tns -$side"]
if {![string is double -strict $worst_slack]} {
  error "slack_classes: no $check slack in $name at $corner"
}

# The worst path of every timed endpoint, counted against the timer's TNS
# below, so that no endpoint is left out.
set paths [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $paths]} {
  error "slack_classes: no $check path in $name at $corner"
}

set copies [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == trg_part"] { get_full_name $cell }]]
set rows {}
set seen [dict create]
set negative_sum 0.0
set failing 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[dict exists $seen $end]} {
    error "slack_classes: endpoint $end found twice"
  }
  dict set seen $end 1
  if {$slack < 0.0} {
    set negative_sum [expr {$negative_sum + $slack}]
    incr failing
  }
  set copy {}
  if {[regexp {^([^/]+)/} $end -> prefix] && $prefix in $copies} {
    set copy $prefix
  }
  lappend rows [list [class_of $start $end] $slack $start $end $copy $path]
}
if {abs($negative_sum - $total_slack) > 0.0001} {
  error [format "slack_classes: endpoints sum to TNS %.4f ns, the timer gives %.4f ns" $negative_sum $total_slack]
}
set rows [lsort -real -index 1 $rows]

# Worst, failing and below-threshold count and TNS of each class
proc summary {rows} {
  global threshold
  set result [dict create]
  foreach row $rows {
    lassign $row class slack start end
    if {![dict exists $result $class]} {
      dict set result $class [dict create count 0 failing 0 below 0 total 0.0 worst $slack start $start end $end]
    }
    dict with result $class {
      incr count
      if {$slack < 0.0} {
        incr failing
        set total [expr {$total + $slack}]
      }
      if {$slack < $threshold} {
        incr below
      }
    }
  }
  return $result
}
set classes [summary $rows]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

file mkdir [file dirname $out]
set table [open $out.txt w]
proc write {line} {
  puts $::table $line
  puts $line
}

write "slack $name $corner $check, period [format %.3f $period] ns, threshold [format %.3f $threshold] ns"
write "slack sources: $sources"
write [format "slack %s %s %s: WNS %.3f ns, TNS %.3f ns, %d endpoints, %d failing" $name $corner $check \
  $worst_slack $total_slack [llength $rows] $failing]
write ""
write [format "%-44s %9s %9s %8s %8s %10s  %s" class endpoints "worst ns" failing below "TNS ns" "worst path"]
dict for {class title} $class_titles {
  if {![dict exists $classes $class]} {
    write [format "%-44s %9d %9s %8d %8d %10.3f  %s" $title 0 - 0 0 0.0 -]
    continue
  }
  set entry [dict get $classes $class]
  write [format "%-44s %9d %9.3f %8d %8d %10.3f  %s to %s" $title {*}[lmap key {count worst failing below total start end} {
    dict get $entry $key
  }]]
}

# Each partition copy's share of every class
if {[llength $copies]} {
  write ""
  write "By partition copy (endpoints inside or on the copy): worst ns / failing"
  write [format "%-44s %s" class [join [lmap copy $copies { format "%20s" $copy }] ""]]
  dict for {class title} $class_titles {
    set cells {}
    set any 0
    foreach copy $copies {
      set inside [lsearch -all -inline -exact -index 4 [lsearch -all -inline -exact -index 0 $rows $class] $copy]
      if {[llength $inside]} {
        set part [dict get [summary $inside] $class]
        lappend cells [format "%20s" [format "%.3f / %d" [dict get $part worst] [dict get $part failing]]]
        set any 1
      } else {
        lappend cells [format "%20s" -]
      }
    }
    if {$any} {
      write [format "%-44s %s" $title [join $cells ""]]
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Terms of one path from its full report: launch clock at the start
# instance's clock pin, the start's clock-to-output delay, the rest of the
# data path, capture clock at the end instance's clock pin, and the library
# check, uncertainty and pessimism removal as the report gives them.
proc path_terms {start text} {
  set lines [split $text \n]
  set terms [dict create]
  set previous {}
  set phase launch
  foreach line $lines {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
      if {$phase eq "launch" && $pin eq $start} {
        dict set terms launch_clock [expr {$previous eq "" ? 0.0 : [lindex $previous 1]}]
        dict set terms clock_to_output $delay
        dict set terms start_arrival $time
        set phase data
      } elseif {$phase eq "capture"} {
        dict set terms capture_clock [expr {$time - $edge}]
      }
      set previous [list $delay $time $pin]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      if {$phase eq "data"} {
        dict set terms data_path [expr {$time - [dict get $terms start_arrival]}]
        set phase wait
      }
    } elseif {$phase eq "wait" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay edge]} {
      set phase capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library \S+ time|output external delay)} $line -> delay time term]} {
      dict set terms [string map {" " _} $term] $delay
      set phase done
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set terms slack $slack
    }
  }
  return $terms
}

set report [open $out.paths.rpt w]
puts $report "Worst $check path of each class, $name at $corner"
dict for {class title} $class_titles {
  if {![dict exists $classes $class]} continue
  set row [lindex [lsearch -all -inline -exact -index 0 $rows $class] 0]
  puts $report "\n# $title"
  with_output_to_variable text [list report_checks -path_delay $side -to [get_property [lindex $row 5] endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3]
  puts $report $text
}
close $report

# The worst read of each memory type, with the terms that plan its clock
write ""
write "Worst $check path from each memory type's outputs (ns): clock at the memory, clock to output, data path,"
write "clock at the capturing register, library check, clock uncertainty, pessimism removal, slack"
write [format "%-34s %7s %7s %7s %7s %7s %11s %7s %8s  %s" memory clock access data capture check uncertainty removal slack path]
set memories 0
foreach macro $macros {
  foreach row $rows {
    lassign $row class slack start end copy path
    if {[string first / $start] < 0} continue
    set instance [get_property [get_property $path startpoint] instance]
    if {[get_property $instance ref_name] ne $macro} continue
    with_output_to_variable text [list report_checks -path_delay $side -to [get_property $path endpoint] \
      -format full_clock_expanded -digits 3]
    set terms [path_terms $start $text]
    set library [lsearch -inline -glob [dict keys $terms] library_*]
    foreach key [list launch_clock clock_to_output data_path capture_clock $library clock_uncertainty slack] {
      if {$key eq "" || ![dict exists $terms $key]} {
        error "slack_classes: no [string map {_ " "} $key] in the report of the path to $end"
      }
    }
    if {abs([dict get $terms slack] - $slack) > 0.001} {
      error "slack_classes: the report of the path to $end gives another slack"
    }
    set removal [expr {[dict exists $terms clock_reconvergence_pessimism] ? abs([dict get $terms clock_reconvergence_pessimism]) : 0.0}]
    write [format "%-34s %7.3f %7.3f %7.3f %7.3f %7.3f %11.3f %7.3f %8.3f  %s to %s" $macro \
      [dict get $terms launch_clock] [dict get $terms clock_to_output] [dict get $terms data_path] \
      [dict get $terms capture_clock] [expr {abs([dict get $terms $library])}] [expr {abs([dict get $terms clock_uncertainty])}] \
      $removal $slack $start $end]
    incr memories
    break
  }
}
if {!$memories} {
  write "(no path starts at a memory)"
}
close $table

# ----------------------------------------------------------------------------
# Endpoints below the threshold
# ----------------------------------------------------------------------------

set listing [open $out.endpoints.tsv w]
puts $listing "class\tslack_ns\tcopy\tstartpoint\tendpoint"
set listed 0
foreach row $rows {
  lassign $row class slack start end copy
  if {$slack >= $threshold} break
  puts $listing [format "%s\t%.4f\t%s\t%s\t%s" $class $slack $copy $start $end]
  incr listed
}
close $listing
puts "slack: $listed endpoints below [format %.3f $threshold] ns in $out.endpoints.tsv, tables in $out.txt, paths in $out.paths.rpt"
