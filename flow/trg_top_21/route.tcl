# ============================================================================
# route.tcl : changed nets routed with every other wire held
# ============================================================================

source flow/trg_top_21/setup.tcl

# The router moves the wires of nets beside the changed ones, clock trunks
# included, and ignores a fixed wire type. This scratch session therefore
# turns the wiring of every unchanged net into special wiring, which the
# router reads as fixed shapes, and routes the changed nets alone. Their
# wires are then spliced into the patched DEF by splice.py.
read_physical_views $srams [list $part_lef]
read_def $build_dir/7_1_patch.def

set block   [ord::get_db_block]
set reports $build_dir/reports

set changed [dict create]
set list_file [open $reports/changed_nets.txt]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line]} continue
  dict set changed [lindex $line 0] 1
}
close $list_file

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      # A special wire must be even in one direction at least, so a patch
      # that is odd in both grows by one unit, which only holds more room.
      set box [$shape getBox]
      set x1 [$box xMax]
      if {([$box dx] % 2) && ([$box dy] % 2)} {
        incr x1
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] $x1 [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring, [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set_routing_layers -signal $change_bottom-$change_top
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $change_bottom -top_routing_layer $change_top \
  -output_drc $reports/7_2_route_drc.rpt -verbose 1

# The router's closing check also reads the held copies, whose patches
# grew by one unit and whose shapes lost their wire ends, and reports
# markers on them that the real wires do not have. A marker on a changed
# net stops the stage.
set markers 0
set on_changed {}
set report [open $reports/7_2_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
  foreach source [regexp -all -inline {net:\S+} $line] {
    set name [string range $source 4 end]
    if {[dict exists $changed $name] && $name ni $on_changed} { lappend on_changed $name }
  }
}
close $report
puts "route: $markers markers in the closing check, [llength $on_changed] on changed nets"
if {[llength $on_changed]} {
  error "route: markers on the changed nets [join $on_changed {, }]"
}

write_def $build_dir/7_2_scratch.def
