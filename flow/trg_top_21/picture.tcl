# ============================================================================
# picture.tcl : changed area of the 2.1 top with its new wires
# ============================================================================

source flow/common/setup.tcl
read_physical_views $::env(PICTURE_SRAMS) $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set changed {}
set list_file [open $::env(PICTURE_NETS)]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line]} continue
  lappend changed [lindex $line 0]
}
close $list_file

# The window spans every changed net with a margin of 20 um.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set nets {}
foreach name $changed {
  # The two tools escape bus brackets in names differently.
  set bare [string map {\\ ""} $name]
  set net "NULL"
  foreach form [list $name $bare [string map {[ \\[ ] \\]} $bare]] {
    if {$net eq "NULL"} { set net [$block findNet $form] }
  }
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  lappend nets $net
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
               [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
puts "picture: [llength $changed] nets in the window $area um"

# Only the changed nets keep their wires in this session, so that they
# stand out over the cells and memories. Nothing is saved.
set keep [dict create]
foreach net $nets {
  dict set keep [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_image -area $area -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(PICTURE)
