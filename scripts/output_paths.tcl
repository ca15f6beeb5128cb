# ============================================================================
# output_paths.tcl : worst paths of the output side and their wire
# ============================================================================

source flow/common/setup.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_OUT} {
  if {[setting $name {}] eq ""} {
    error "output_paths: $name is not set"
  }
}
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
  if {![file exists $::env($name)]} {
    error "output_paths: $name $::env($name) does not exist"
  }
}
set macros [setting CHECK_MACROS {}]
set lefs   [setting CHECK_LEFS {}]
set libs   [setting CHECK_LIBS {}]

# Level at the slow corner
read_physical_views $macros $lefs
read_timing_views slow $macros $libs
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set scene [lindex [sta::scenes] 0]

# ----------------------------------------------------------------------------
# Start and end points
# ----------------------------------------------------------------------------

# Units are found by their register names, since the other cells of a
# unit may have lost its name in synthesis.
proc unit_registers {unit} {
  set cells [lmap cell [all_registers -cells] {
    expr {[string match $unit.* [get_full_name $cell]] ? $cell : [continue]}
  }]
  if {![llength $cells]} {
    error "output_paths: no registers of $unit in $::env(CHECK_DEF)"
  }
  return $cells
}

# Functional data pins only. A capture at SCD or SCE is a hop of the scan
# chain, which is stitched by location and only shifts in mode shift.
proc unit_data_pins {unit} {
  set pins [lmap pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match $unit.* $name]} continue
    if {[get_property $pin lib_pin_name] in {SCD SCE}} continue
    set pin
  }]
  if {![llength $pins]} {
    error "output_paths: no data pins of $unit registers in $::env(CHECK_DEF)"
  }
  return $pins
}

set store_memory u_res_store.u_store.u_macro
set memory [get_cells -quiet $store_memory]
if {![llength $memory]} {
  error "output_paths: no memory $store_memory in $::env(CHECK_DEF)"
}
set outputs [get_ports -quiet cand_*]
if {![llength $outputs]} {
  error "output_paths: no cand_* ports in $::env(CHECK_DEF)"
}

set classes [list \
  [list res_store>cand_sort [concat [unit_registers u_res_store] $memory] [unit_data_pins u_cand_sort]] \
  [list cand_sort>out_fmt   [unit_registers u_cand_sort]                 [unit_data_pins u_out_fmt]] \
  [list out_fmt>cand_*      [unit_registers u_out_fmt]                   $outputs]]

# ----------------------------------------------------------------------------
# Wire
# ----------------------------------------------------------------------------

# Centre-line length of every routed segment of the whole net, all loads
# included, in um. Vias and patches add no length.
proc routed_length {net} {
  global micron
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "output_paths: net [$net getName] has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set last {}
  set length 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -exact -- $op \
      $::odb::dbWireDecoder_PATH {
        set last {}
      } \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set last [dict get $points [$decoder getJunctionValue]]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        if {[llength $last]} {
          incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
        dict set points [$decoder getJunctionId] $last
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        dict set points [$decoder getJunctionId] $last
      }
  }
  odb::delete_dbWireDecoder $decoder
  expr {$length / $micron}
}

# Layout terminal of a timing pin, and the centre of its shapes
proc terminal {pin} {
  if {[$pin is_top_level_port]} {
    return [sta::sta_to_db_port [$pin port]]
  }
  sta::sta_to_db_pin $pin
}

proc distance {driver load} {
  global micron
  set from [$driver getBBox]
  set to [$load getBBox]
  expr {(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / $micron}
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set rows {}
set details {}
foreach class $classes {
  lassign $class name from to
  set ends [find_timing_paths -from $from -to $to -path_delay max \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "output_paths: no timed path for $name"
  }
  set end [lindex $ends 0]
  set pins [lmap point [get_property $end points] { get_property $point pin }]
  set start [get_full_name [lindex $pins 0]]
  set finish [get_full_name [lindex $pins end]]

  # Cells between the start and end points
  set cells [dict create]
  foreach pin [lrange $pins 1 end-1] {
    dict set cells [get_full_name [$pin instance]] 1
  }
  dict unset cells [get_full_name [[lindex $pins 0] instance]]
  if {![[lindex $pins end] is_top_level_port]} {
    dict unset cells [get_full_name [[lindex $pins end] instance]]
  }

  # Nets from each driver to the load that the path takes
  set wire 0.0
  set straight 0.0
  foreach driver [lrange $pins 0 end-1] load [lrange $pins 1 end] {
    if {![$load is_load]} continue

    # An extraction of another layout leaves some of the path's nets bare.
    if {![sta::parasitics_annotated $driver $scene]} {
      error "output_paths: [get_full_name $driver] has no parasitics in $::env(CHECK_SPEF)"
    }
    set driver_term [terminal $driver]
    set load_term [terminal $load]
    set net [$driver_term getNet]
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set length [routed_length $net]
    set manhattan [distance $driver_term $load_term]
    set wire [expr {$wire + $length}]
    set straight [expr {$straight + $manhattan}]
    lappend details [format "  %-20s %-40s %-40s %6d %9.1f %9.1f" $name \
      [get_full_name $driver] [get_full_name $load] $fanout $length $manhattan]
  }
  lappend rows [list $name [get_property $end slack] $start $finish $wire $straight [dict size $cells]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set start_width [tcl::mathfunc::max 5 {*}[lmap row $rows { string length [lindex $row 2] }]]
set end_width [tcl::mathfunc::max 3 {*}[lmap row $rows { string length [lindex $row 3] }]]
set row_format "%-20s %8s  %-${start_width}s  %-${end_width}s %9s %9s %5s"

set report {}
lappend report "layout       $::env(CHECK_DEF)"
lappend report "parasitics   $::env(CHECK_SPEF)"
lappend report "constraints  $::env(CHECK_SDC), slow corner, setup"
lappend report ""
lappend report [format $row_format class slack_ns start end wire_um manh_um cells]
foreach row $rows {
  lassign $row name slack start finish wire straight count
  lappend report [format $row_format $name [format %.3f $slack] $start $finish \
    [format %.1f $wire] [format %.1f $straight] $count]
}
lappend report ""
lappend report "Wire is the routed centre-line length of each whole net on the path, all its"
lappend report "loads included. Manhattan runs between the centres of each driver pin and the"
lappend report "path's load pin, so a short net can read longer than its wire."
lappend report "Cells stand between the start and end points. Nets of each path:"
lappend report [format "  %-20s %-40s %-40s %6s %9s %9s" class driver load fanout wire_um manh_um]
lappend report {*}$details

set worst [lindex [lsort -real -index 1 $rows] 0]
lappend report ""
lappend report [format "output paths: %d classes timed, worst slack %.3f ns on %s" \
  [llength $rows] [lindex $worst 1] [lindex $worst 0]]

puts [join $report \n]
set channel [open $::env(CHECK_OUT) w]
puts $channel [join $report \n]
close $channel
