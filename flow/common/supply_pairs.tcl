# ============================================================================
# supply_pairs.tcl : TopMetal2 supply lines held to the wide-line space
# ============================================================================

# Where the memories cut the TopMetal1 straps short of the last TopMetal2
# pair, the grid builder joins the cut ends with a TopMetal2 line of each
# net that runs part of the die's length, at the layer's minimum space of
# 2 um. Two such lines wider than 5 um that run side by side for more than
# 50 um break TM2.bR. On the routed database one line of such a pair is
# moved away from the other by what the space lacks, with its vias: the
# lower one down if it can go, else the upper one up. A move must keep
# each via inside a TopMetal1 strap of its net, keep the space to every
# other supply line and to every signal shape on the layer (5 um along
# more than 50 um, else the layer's minimum), and stay inside the die;
# where neither line can move, the stage fails. The straps that run the
# die's full length never move, and the signal wiring is not touched.
proc supply_lines {layer} {
    set block [ord::get_db_block]
    set lines {}
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                lappend lines [list $net [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $wire]
            }
        }
    }
    return $lines
}

# The boxes of the signal wiring on the layer: wire segments, and the
# whole box of each via that reaches it
proc signal_boxes {layer} {
    set block [ord::get_db_block]
    set boxes {}
    set shape [odb::new_dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
            } elseif {[$shape getTechLayer] ne $layer} {
                continue
            }
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# The vias of net whose box lies on the line from below
proc vias_under {net line layer} {
    lassign $line - x0 y0 x1 y1
    set vias {}
    foreach swire [$net getSWires] {
        foreach via [$swire getWires] {
            if {![$via isVia]} continue
            set master [$via getBlockVia]
            if {$master eq "NULL"} { set master [$via getTechVia] }
            if {[$master getTopLayer] ne $layer} continue
            if {[$via xMin] >= $x0 && [$via xMax] <= $x1 && [$via yMin] >= $y0 && [$via yMax] <= $y1} {
                lappend vias $via
            }
        }
    }
    return $vias
}

# Space and side-by-side run of two boxes, in database units
proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    list [expr {max($ay0 - $by1, $by0 - $ay1, $ax0 - $bx1, $bx0 - $ax1)}] \
         [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
}

# The reason why the line can't move by dy, or empty if it can
proc line_blocked {line dy lines signals layer below wide space run min_space} {
    lassign $line net x0 y0 x1 y1 wire
    set die [[ord::get_db_block] getDieArea]
    set moved [list $x0 [expr {$y0 + $dy}] $x1 [expr {$y1 + $dy}]]
    if {[lindex $moved 1] < [$die yMin] || [lindex $moved 3] > [$die yMax]} { return "die edge" }
    foreach via [vias_under $net $line $layer] {
        set held 0
        foreach swire [$net getSWires] {
            foreach strap [$swire getWires] {
                if {[$strap isVia] || [$strap getTechLayer] ne $below} continue
                if {[$strap xMin] <= [$via xMin] && [$strap xMax] >= [$via xMax] &&
                    [$strap yMin] <= [$via yMin] + $dy && [$strap yMax] >= [$via yMax] + $dy} {
                    set held 1
                    break
                }
            }
            if {$held} break
        }
        if {!$held} {
            return [format "via at x %.2f um off its %s strap" [ord::dbu_to_microns [$via xMin]] [$below getName]]
        }
    }
    set others {}
    foreach other $lines {
        if {[lindex $other 5] eq $wire || [lindex $other 0] eq $net} continue
        lappend others [lrange $other 1 4]
    }
    foreach box [concat $others $signals] {
        lassign [box_gap $moved $box] gap overlap
        if {$gap < $min_space || ($overlap > $run && $gap < $space)} {
            return [format "%.2f um from a shape at y %.2f to %.2f um" [ord::dbu_to_microns $gap] \
                [ord::dbu_to_microns [lindex $box 1]] [ord::dbu_to_microns [lindex $box 3]]]
        }
    }
    return ""
}

proc move_line {line dy layer} {
    lassign $line net x0 y0 x1 y1 wire
    foreach via [vias_under $net $line $layer] {
        lassign [$via getViaXY] x y
        set master [$via getBlockVia]
        if {$master eq "NULL"} { set master [$via getTechVia] }
        set type [$via getWireShapeType]
        set swire [$via getSWire]
        odb::dbSBox_destroy $via
        odb::dbSBox_create $swire $master $x [expr {$y + $dy}] $type
    }
    set type [$wire getWireShapeType]
    set swire [$wire getSWire]
    odb::dbSBox_destroy $wire
    odb::dbSBox_create $swire $layer $x0 [expr {$y0 + $dy}] $x1 [expr {$y1 + $dy}] $type
}

proc respace_supply_pairs {layer_name below_name wide space run} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set below [$tech findLayer $below_name]
    set die   [$block getDieArea]
    set wide  [ord::microns_to_dbu $wide]
    set space [ord::microns_to_dbu $space]
    set run   [ord::microns_to_dbu $run]
    set min_space [$layer getSpacing]
    set signals [signal_boxes $layer]
    set moves 0
    for {set round 0} {$round < 100} {incr round} {
        set lines [supply_lines $layer]
        set pair {}
        foreach a $lines {
            foreach b $lines {
                lassign $a net_a ax0 ay0 ax1 ay1
                lassign $b net_b bx0 by0 bx1 by1
                if {$net_a eq $net_b || $ay1 > $by0} continue
                if {$ax1 - $ax0 < $ay1 - $ay0 || $bx1 - $bx0 < $by1 - $by0} continue
                if {$ay1 - $ay0 <= $wide && $by1 - $by0 <= $wide} continue
                lassign [box_gap [lrange $a 1 4] [lrange $b 1 4]] gap overlap
                if {$overlap > $run && $gap < $space} { set pair [list $a $b $gap]; break }
            }
            if {$pair ne ""} break
        }
        if {$pair eq ""} {
            puts "strap spacing: $moves $layer_name lines moved"
            return $moves
        }
        lassign $pair lower upper gap
        set shift [expr {$space - $gap}]
        set reasons {}
        set moved 0
        foreach {line dy} [list $lower [expr {-$shift}] $upper $shift] {
            lassign $line net x0 y0 x1 y1
            if {$x0 == [$die xMin] && $x1 == [$die xMax]} {
                lappend reasons "[$net getName]: a full-length strap"
                continue
            }
            set reason [line_blocked $line $dy $lines $signals $layer $below $wide $space $run $min_space]
            if {$reason eq ""} {
                puts [format "strap spacing: %s %s line x %.2f to %.2f um, y %.2f to %.2f um, moved by %+.2f um" \
                    [$net getName] $layer_name [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] \
                    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $dy]]
                move_line $line $dy $layer
                incr moves
                set moved 1
                break
            }
            lappend reasons "[$net getName]: $reason"
        }
        if {!$moved} {
            error [format "strap spacing: %s lines at y %.2f and %.2f um are %.2f um apart and neither can move (%s)" \
                $layer_name [ord::dbu_to_microns [lindex $lower 4]] [ord::dbu_to_microns [lindex $upper 2]] \
                [ord::dbu_to_microns $gap] [join $reasons "; "]]
        }
    }
    error "strap spacing: $layer_name lines still too close after 100 moves"
}
