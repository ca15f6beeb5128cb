# ============================================================================
# strap_spacing.tcl : signal wires kept off wide supply straps
# ============================================================================

# The kit asks 5 um between a TopMetal2 wire and a TopMetal2 line wider than
# 5 um along more than 50 um (TM2.bR), which the technology LEF leaves out,
# so the router keeps only 2 um. A routing obstruction 3 um beyond each side
# of every such strap makes up the difference. It is taken out again once
# the wires stand, since sign-off reads no obstruction of the design.
proc keep_off_wide_straps {layer_name min_width margin} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set min_width [ord::microns_to_dbu $min_width]
  set margin    [ord::microns_to_dbu $margin]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {min([$wire getDX], [$wire getDY]) < $min_width} continue
        if {[$wire getDX] >= [$wire getDY]} {
          odb::dbObstruction_create $block $layer [$wire xMin] [expr {[$wire yMin] - $margin}] \
            [$wire xMax] [expr {[$wire yMax] + $margin}]
        } else {
          odb::dbObstruction_create $block $layer [expr {[$wire xMin] - $margin}] [$wire yMin] \
            [expr {[$wire xMax] + $margin}] [$wire yMax]
        }
        incr count
      }
    }
  }
  puts "strap spacing: $count obstructions on $layer_name"
}

proc release_wide_straps {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
