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

# A net that reaches a partition can pass the cells' fan-out limit of 8
# once its diodes count as loads. The partition's pin and the diodes then
# get a buffer of their own beside the pin, and the net keeps its cells.
proc split_wide_block_nets {block limit buffer_cell} {
  set split 0
  foreach part [$block getInsts] {
    if {![[$part getMaster] isBlock] || [[$part getMaster] getName] ne "trg_part"} continue
    foreach pin [$part getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] <= $limit} continue
      set moved {}
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
          lappend moved "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {[llength $loads] - [llength $moved] + 1 > $limit} {
        error "edge diodes: [$net getName] keeps [expr {[llength $loads] - [llength $moved] + 1}] loads after its split"
      }
      lassign [$pin getAvgXY] found x y
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $moved] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name edge_split -net_name edge_split
      incr split
      puts "edge diodes: [$net getName] had [llength $loads] loads, [llength $moved] of them behind a new buffer"
    }
  }
  return $split
}
