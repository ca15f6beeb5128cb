# ============================================================================
# pin_diodes.tcl : antenna diodes at the input pins of a hardened block
# ============================================================================

# The parent's wire to an input pin counts against the gate behind it, and
# the parent's own antenna repair puts diodes only beside its own cells.
# Each input's net gets a diode beside the cell nearest the pin, which is
# the port buffer where there is one, joined below the pin's layer.
# Returns the number of diodes.
proc add_pin_diodes {block master_name skipped} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $skipped} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set least {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[[$cell getMaster] isBlock]} continue
      lassign [$cell getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$least eq {} || $distance < $least} {
        set least $distance
        set nearest $cell
      }
    }
    if {$nearest eq {}} continue
    set diode [odb::dbInst_create $block $master "pin_diode_$count"]
    $diode setLocation {*}[$nearest getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  puts "pin diodes: $count"
  return $count
}
