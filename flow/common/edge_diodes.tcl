# ============================================================================
# edge_diodes.tcl : antenna diodes beside cells on partition nets
# ============================================================================

# The partition's pins carry metal inside the partition that the top's
# own antenna check does not count, while sign-off does. Every top cell
# pin on a net that reaches a partition pin gets a diode beside its cell,
# drivers and gates alike, so that repair buffers added after the first
# pass are covered too. Nets between two partitions have no top cell, and
# clock nets are left to the tree. Returns the nets that got a diode.
proc add_edge_diodes {block master_name prefix} {
  set diode_master [[ord::get_db] findMaster $master_name]

  # A diode on the same net within 30 um of a cell protects it, since
  # legalization moves the diodes a little from where they were put.
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      dict lappend diodes [$net getName] [$inst getLocation]
    }
  }

  set count 0
  set changed {}
  foreach part [$block getInsts] {
    if {![[$part getMaster] isBlock] || [[$part getMaster] getName] ne "trg_part"} continue
    foreach pin [$part getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[[$cell getMaster] getName] eq $master_name} continue
        lassign [$cell getLocation] x y
        set near 0
        if {[dict exists $diodes [$net getName]]} {
          foreach place [dict get $diodes [$net getName]] {
            lassign $place diode_x diode_y
            if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
              set near 1
            }
          }
        }
        if {$near} continue
        set diode [odb::dbInst_create $block $diode_master "${prefix}_$count"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        dict lappend diodes [$net getName] [list $x $y]
        lappend changed $net
        incr count
      }
    }
  }
  return [lsort -unique $changed]
}
