# ============================================================================
# cut_usage.tcl : routing tracks used across a cut of the spine
# ============================================================================

source flow/common/setup.tcl

set out    $::env(CHECK_OUT)
set lefs   [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
set start  [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : ""}]
set cut_um [expr {[info exists ::env(CHECK_CUT_X)] ? $::env(CHECK_CUT_X) : ""}]
if {$cut_um ne "" && ![string is double -strict $cut_um]} {
  error "cut_usage: CHECK_CUT_X must be a position in um, not '$cut_um'"
}

# A single fraction holds every layer. Layer and fraction pairs hold the
# layers they name, and the others to their free tracks.
set limit_text $::env(CHECK_CUT_LIMIT)
set limits {}
if {[llength $limit_text] == 1 && [string is double -strict $limit_text] && $limit_text > 0} {
  set limit_default $limit_text
} elseif {[llength $limit_text] % 2 == 0 && [llength $limit_text] > 0} {
  set limit_default 1.0
  foreach {layer fraction} $limit_text {
    if {![string is double -strict $fraction] || $fraction <= 0} {
      error "cut_usage: CHECK_CUT_LIMIT gives '$fraction' for $layer, not a fraction"
    }
    dict set limits $layer $fraction
  }
} else {
  error "cut_usage: CHECK_CUT_LIMIT must be a fraction or layer and fraction pairs, not '$limit_text'"
}

# A table left from an earlier run must not outlive a failing one.
file delete $out
set lines {}

proc report {text} {
  global lines
  puts $text
  lappend lines $text
}

proc write_table {} {
  global out lines
  set channel [open $out w]
  puts $channel [join $lines \n]
  close $channel
}

proc refuse {text} {
  report "FAIL cut_usage: $text"
  write_table
  error "cut_usage: $text"
}

read_physical_views $::env(CHECK_MACROS) $lefs

set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[$layer getType] eq "ROUTING" ? $layer : [continue]}
}]
foreach layer [dict keys $limits] {
  if {$layer ni [lmap known $routing_layers { $known getName }]} {
    error "cut_usage: CHECK_CUT_LIMIT names $layer, which is no routing layer"
  }
}

# ----------------------------------------------------------------------------
# Spine and cut
# ----------------------------------------------------------------------------

# The spine is the band between the die's south edge and the lowest
# partition's south edge, along the die's whole width.
proc find_cut {block file} {
  global cut_um
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set parts [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "trg_part" ? $inst : [continue]}
  }]
  if {![llength $parts]} {
    refuse "$file has no partition, so no spine"
  }
  set north [tcl::mathfunc::min {*}[lmap inst $parts { [$inst getBBox] yMin }]]
  set south [$die yMin]
  if {$north <= $south} {
    refuse "$file has no spine below its partitions"
  }
  if {$cut_um eq ""} {
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
  } else {
    set x [expr {round($cut_um * $dbu)}]
  }
  if {$x <= [$die xMin] || $x >= [$die xMax]} {
    refuse [format "cut at x %.2f um lies outside the die of %s" [expr {double($x) / $dbu}] $file]
  }
  list $x $south $north [lsort [lmap inst $parts { $inst getName }]]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Horizontal wire segments of signal and clock nets whose span holds the
# cut, by layer, track height and net. Patches are left out, and a track
# counts once however many wires overlap on it.
proc crossings {block x south north file} {
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set found {}
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia] || [$walker isPatch]} continue
      if {[$shape xMin] >= $x || [$shape xMax] <= $x} continue
      if {[$shape xMax] - [$shape xMin] <= [$shape yMax] - [$shape yMin]} continue
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$y <= $south || $y >= $north} continue
      dict set found [[$shape getTechLayer] getName] $y [$net getName] 1
    }
  }
  if {$wired == 0} {
    refuse "$file has no routed signal wires"
  }
  if {![dict size $found]} {
    refuse "no wire of $file crosses the cut"
  }
  return $found
}

proc crossing_nets {found} {
  set nets {}
  dict for {layer tracks} $found {
    dict for {y names} $tracks {
      set nets [dict merge $nets $names]
    }
  }
  return $nets
}

proc die_corners {block} {
  set die [$block getDieArea]
  list [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

if {$start ne ""} {
  read_def $start
  set block [ord::get_db_block]
  set start_die [die_corners $block]
  lassign [find_cut $block $start] x south north
  set start_found [crossings $block $x $south $north $start]
  set start_nets  [crossing_nets $start_found]
  odb::dbChip_destroy [[ord::get_db] getChip]
}

# ----------------------------------------------------------------------------
# Checked layout
# ----------------------------------------------------------------------------

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
if {$start ne "" && [die_corners $block] ne $start_die} {
  refuse "$start and $::env(CHECK_DEF) have different die areas"
}
lassign [find_cut $block $::env(CHECK_DEF)] x south north parts
set found [crossings $block $x $south $north $::env(CHECK_DEF)]

# ----------------------------------------------------------------------------
# Blockages on the cut
# ----------------------------------------------------------------------------

# Height spans of every fixed shape that covers the cut inside the band:
# special wires and their vias, the blocks' obstructions and pins, and
# routing obstructions.
set blocked {}

proc block_span {layer y1 y2} {
  global blocked
  if {[$layer getType] ne "ROUTING"} return
  dict lappend blocked [$layer getName] [list $y1 $y2]
}

proc covers_cut {x1 y1 x2 y2} {
  global x south north
  expr {$x1 <= $x && $x2 >= $x && $y2 > $south && $y1 < $north}
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![covers_cut [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} continue
      if {![$sbox isVia]} {
        block_span [$sbox getTechLayer] [$sbox yMin] [$sbox yMax]
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[covers_cut [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
               [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]} {
          block_span [$box getTechLayer] [expr {$via_y + [$box yMin]}] [expr {$via_y + [$box yMax]}]
        }
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    if {[covers_cut [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
      block_span $layer [$rect yMin] [$rect yMax]
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [covers_cut [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    block_span [$box getTechLayer] [$box yMin] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Tracks and share
# ----------------------------------------------------------------------------

# A track is free where a wire of the layer's least width on it keeps the
# least spacing to every fixed shape on the cut.
report [format "cut_usage: %s, cut at x %.2f um from y %.2f to %.2f um, below %s" \
  $::env(CHECK_DEF) [expr {$x / $dbu}] [expr {$south / $dbu}] [expr {$north / $dbu}] [join $parts {, }]]
if {$start ne ""} {
  report "cut_usage: start layout $start"
}
report ""
set heading [format "%-10s %-5s %9s %7s %8s %6s %7s %7s" \
  layer dir crossings tracks blocked free share limit]
if {$start ne ""} {
  append heading [format " %6s %7s" start change]
}
report $heading

set over {}
foreach layer $routing_layers {
  set name [$layer getName]
  set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set tracks 0
  set taken 0
  if {$grid ne "NULL"} {
    foreach y [$grid getGridY] {
      if {$y <= $south || $y >= $north} continue
      incr tracks
      foreach span [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : {}}] {
        lassign $span y1 y2
        if {$y > $y1 - $margin && $y < $y2 + $margin} {
          incr taken
          break
        }
      }
    }
  }
  set free [expr {$tracks - $taken}]
  set count [expr {[dict exists $found $name] ? [dict size [dict get $found $name]] : 0}]
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : $limit_default}]
  if {$free > 0} {
    set share [expr {double($count) / $free}]
    set share_text [format "%.1f%%" [expr {100 * $share}]]
  } else {
    set share [expr {$count > 0 ? "Inf" : 0.0}]
    set share_text [expr {$count > 0 ? "no room" : "-"}]
  }
  set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
  set row [format "%-10s %-5s %9d %7d %8d %6d %7s %6.1f%%" \
    $name $direction $count $tracks $taken $free $share_text [expr {100 * $limit}]]
  if {$start ne ""} {
    set before [expr {[dict exists $start_found $name] ? [dict size [dict get $start_found $name]] : 0}]
    append row [format " %6d %+7d" $before [expr {$count - $before}]]
  }
  report $row
  if {$share > $limit} {
    lappend over [format "%s %s of %d free tracks, limit %.1f%%" $name $share_text $free [expr {100 * $limit}]]
  }
}

set nets [crossing_nets $found]
report ""
report "cut_usage: [dict size $nets] nets cross the cut"

# ----------------------------------------------------------------------------
# Nets against the start layout
# ----------------------------------------------------------------------------

if {$start ne ""} {
  set added   [lsort [lmap net [dict keys $nets] { expr {[dict exists $start_nets $net] ? [continue] : $net} }]]
  set removed [lsort [lmap net [dict keys $start_nets] { expr {[dict exists $nets $net] ? [continue] : $net} }]]
  report "cut_usage: [dict size $start_nets] nets crossed in the start layout, [llength $added] added, [llength $removed] removed"
  foreach net $added {
    report "added   $net"
  }
  foreach net $removed {
    report "removed $net"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

report ""
if {[llength $over]} {
  foreach text $over {
    report "FAIL cut_usage: $text"
  }
  write_table
  error "cut_usage: over the limit on [join [lmap text $over { lindex $text 0 }] {, }]"
}
report [format "PASS cut_usage: every layer within its limit at x %.2f um" [expr {$x / $dbu}]]
write_table
