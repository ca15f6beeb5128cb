# ============================================================================
# patch.tcl : patched cones placed into the routed top level
# ============================================================================

source flow/trg_top_eco/setup.tcl
source flow/common/scan_swap.tcl
source flow/common/strap_spacing.tcl
source $build_dir/cones.tcl

# Timing of the 1.0 layout on its own extraction, at the slow corner,
# chooses where the cones take their inputs.
set ::clock_tree_built 1
load_stage $start_dir 6_final {slow} $srams $sdc $part_libs
read_spef $start_dir/6_final.spef
set_propagated_clock [all_clocks]
set db    [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Fill goes back in after routing.
remove_fillers

# Only the nets whose pins change are routed again, so the pins of every
# net are noted first.
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
keep_off_wide_straps TopMetal2 5.0 3.0
global_route -start_incremental

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Antenna diodes are no loads.
proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Distance from a point to the nearest pin of a net
proc net_distance {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set d [distance [center [$iterm getInst]] $point]
        if {$best eq "" || $d < $best} { set best $d }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set d [distance [list [$box xMin] [$box yMin]] $point]
        if {$best eq "" || $d < $best} { set best $d }
    }
    if {$best eq ""} { error "patch: net [$net getName] has no pin" }
    return $best
}

proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

# Nets that carry the same value behind plain buffers
proc buffered_nets {net} {
    set found [list $net]
    for {set i 0} {$i < [llength $found]} {incr i} {
        foreach iterm [[lindex $found $i] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && $out ni $found} { lappend found $out }
        }
    }
    return $found
}

# The net of the list with a pin nearest the point, among those below the
# fanout limit where any is
proc nearest_net {nets point {fanout 0}} {
    set best ""
    set best_distance 0
    foreach pass {room any} {
        foreach net $nets {
            if {$pass eq "room" && $fanout > 0 && [net_loads $net] >= $fanout} continue
            set d [net_distance $net $point]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        if {$best ne ""} break
    }
    return $best
}

# The driver of the net at the head of a buffer chain
proc buffer_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

# Latest arrival at the slow corner on the net's driver
proc net_arrival {net} {
    set pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    }
    if {$pin eq ""} {
        foreach bterm [$net getBTerms] { set pin [get_ports [$bterm getName]] }
    }
    with_output_to_variable text { report_arrival $pin }
    if {![regexp {r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "patch: no arrival on [$net getName]"
    }
    expr {max($rise, $fall)}
}

# The net of the value that reaches the point first, taking 4 ns for each
# millimetre of new wire. New wires run through the crowded spine, so a
# copy close by is worth more than its wire delay alone.
proc earliest_net {nets point} {
    set best ""
    foreach net $nets {
        set arrival  [net_arrival $net]
        set distance [ord::dbu_to_microns [net_distance $net $point]]
        set cost [expr {$arrival + 4e-3 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival $distance] }
    }
    lassign $best cost net arrival distance
    puts [format "patch: leaf %s, arrival %.2f ns, %.0f um away, of %d copies" [$net getName] $arrival $distance [llength $nets]]
    return $net
}

proc eco_net {name} {
    global block
    set name "eco_[regsub -all {[^A-Za-z0-9_]+} $name _]"
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# ----------------------------------------------------------------------------
# Where the cones go
# ----------------------------------------------------------------------------

# The changed registers that exist, and the registers that feed the cones
# from one place, give the middle of the patch. A median keeps the far
# sources of a few leaves from pulling it away.
set points {}
foreach entry $eco_registers {
    lassign $entry name kind
    if {$kind eq "changed"} { lappend points [center [$block findInst $name]] }
}
foreach entry $eco_leaves {
    lassign $entry net kind cell
    if {$kind eq "pin"} { lappend points [center [$block findInst $cell]] }
    if {$kind eq "alias" && [llength $cell] == 2} { lappend points [center [$block findInst [lindex $cell 0]]] }
}
set middle [list [median [lmap p $points { lindex $p 0 }]] [median [lmap p $points { lindex $p 1 }]]]
puts [format "patch: middle of the patch at %.1f %.1f um" {*}[lmap v $middle { ord::dbu_to_microns $v }]]

# ----------------------------------------------------------------------------
# Leaves of the cones
# ----------------------------------------------------------------------------

# A leaf is the net of the layout that carries its value: a register's
# output, a port behind its buffer, or the net at a pin of an unchanged
# cell that the patched netlist drives from the same net. Of the copies
# behind buffers, the one whose value reaches the patch first is taken.
# Leaves shared by
# many pins (clock, reset) are taken after placement, at the pin nearest
# each new cell.
set leaf_net  [dict create]
set late_leaf [dict create]
foreach entry $eco_leaves {
    lassign $entry name kind cell pin
    switch $kind {
        pin {
            set net [[[$block findInst $cell] findITerm $pin] getNet]
            dict set leaf_net $name [earliest_net [buffered_nets $net] $middle]
        }
        port {
            set net [[$block findBTerm $cell] getNet]
            set nets [lrange [buffered_nets $net] 1 end]
            if {![llength $nets]} { set nets [list $net] }
            dict set leaf_net $name [earliest_net $nets $middle]
        }
        alias {
            if {[llength $cell] > 8} {
                dict set late_leaf $name $cell
                continue
            }
            set nets {}
            foreach {inst pin} $cell {
                set net [buffer_root [[[$block findInst $inst] findITerm $pin] getNet]]
                foreach net [buffered_nets $net] {
                    if {$net ni $nets} { lappend nets $net }
                }
            }
            dict set leaf_net $name [earliest_net $nets $middle]
        }
        new {
            dict set leaf_net $name [eco_net $name]
        }
        default {
            error "patch: leaf $name of kind $kind"
        }
    }
}
puts "patch: [dict size $leaf_net] leaves taken now, [dict size $late_leaf] after placement"

proc cone_net {name} {
    global leaf_net late_leaf
    if {[dict exists $late_leaf $name]} { return "" }
    if {[dict exists $leaf_net $name]} { return [dict get $leaf_net $name] }
    return [eco_net $name]
}

# ----------------------------------------------------------------------------
# Gates and registers
# ----------------------------------------------------------------------------

set added {}
set late_pins {}
foreach entry $eco_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_$name"]
    foreach {pin net_name} $pins {
        set net [cone_net $net_name]
        if {$net eq ""} {
            lappend late_pins [list $inst $pin $net_name]
        } else {
            [$inst findITerm $pin] connect $net
        }
    }
    lappend added $inst
}

# New registers become scan flops under their own names. A changed
# register keeps its cell and takes its new inputs.
set new_flops {}
set rewired {}
foreach entry $eco_registers {
    lassign $entry name kind master moved pins
    if {$kind eq "new"} {
        # Bus indices are escaped as in the names that synthesis gave.
        set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] \
            [string map {[ \\[ ] \\]} $name]]
        lappend added $inst
        lappend new_flops $inst
    } else {
        set inst [$block findInst $name]
    }
    foreach pin $moved {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend rewired $old
        }
        set net [cone_net [dict get $pins $pin]]
        if {$net eq ""} {
            lappend late_pins [list $inst $pin [dict get $pins $pin]]
        } else {
            $iterm connect $net
        }
    }
    if {$kind eq "new"} {
        [$inst findITerm Q] connect [cone_net [dict get $pins Q]]
    }
}
puts "patch: [llength $added] cells added, [llength $new_flops] of them registers"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# The cells that fed only the old inputs of the changed registers drive
# nothing now. They go, and the cells before them that are left so.
set removed {}
proc sweep {net} {
    global block removed
    if {[llength [$net getBTerms]] || [net_loads $net] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                if {[net_loads [$iterm getNet]] > 0} return
            }
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach input $inputs { sweep $input }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach net $rewired { sweep $net }
puts "patch: [llength $removed] cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell moves to the median of the pins that it connects to, which
# settles in a few rounds, and is then legalized with every other cell
# held in place. On a net of the layout only the pin nearest the cell
# counts, since the rest of that net is wired already.
foreach inst $added {
    $inst setLocation {*}$middle
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        set here [center $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set new_net [string match eco_* [$net getName]]
            set nearest ""
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set point [center $other_inst]
                if {$new_net || $other_inst in $added} {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                } elseif {$nearest eq "" || [distance $point $here] < [distance $nearest $here]} {
                    set nearest $point
                }
            }
            if {$nearest ne ""} {
                lappend xs [lindex $nearest 0]
                lappend ys [lindex $nearest 1]
            }
        }
        if {[llength $xs]} {
            set box [$inst getBBox]
            $inst setLocation [expr {[median $xs] - [$box getDX] / 2}] [expr {[median $ys] - [$box getDY] / 2}]
        }
    }
}

set held {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# The placer then spreads the new cells from there by wire length and
# density, since the spine has little room and the cones would else crowd
# one spot.
global_placement -skip_initial_place -density 0.60 -skip_io
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock, reset and shared leaves
# ----------------------------------------------------------------------------

# Each pin joins the net of the nearest unchanged pin of the same name that
# the patched netlist drives from the same net, among the nets that drive
# no buffer. A new flop so hangs on the nearest leaf of the existing clock
# tree that has room.
set joined [dict create]
set moved_flops {}
foreach entry $late_pins {
    lassign $entry inst pin name
    set candidates [dict get $late_leaf $name]
    set nets {}
    foreach {other other_pin} $candidates {
        if {$other_pin ne $pin} continue
        set net [[[$block findInst $other] findITerm $other_pin] getNet]
        if {$net ni $nets} { lappend nets $net }
    }
    if {![llength $nets]} {
        foreach {other other_pin} $candidates {
            set net [[[$block findInst $other] findITerm $other_pin] getNet]
            if {$net ni $nets} { lappend nets $net }
        }
    }
    set leaves [lmap net $nets {
        set inner 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[[$load getInst] getMaster] getName]]} { set inner 1 }
        }
        if {$inner} continue
        set net
    }]
    if {[llength $leaves]} { set nets $leaves }

    # A leaf near its fanout limit has little slew to spare, so the least
    # loaded leaf within reach is taken before the nearest.
    # A new flop takes a leaf of its own that keeps two loads to spare,
    # the one nearest it, and moves beside that leaf's nearest sink. The
    # leaves in the spine are mostly full, and three new flops on one leaf
    # broke the clock slew limit. The count's paths have slack enough for
    # the longer data wires.
    set near {}
    foreach net $nets {
        if {[dict exists $joined [$net getName]] || [net_loads $net] > $leaf_fanout - 2} continue
        lappend near [list [net_distance $net [center $inst]] $net]
    }
    if {$pin eq "CLK" && [llength $near]} {
        set net [lindex [lsort -integer -index 0 $near] 0 1]
        set sink ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set point [center [$iterm getInst]]
            if {$sink eq "" || [distance $point [center $inst]] < [distance $sink [center $inst]]} { set sink $point }
        }
        set box [$inst getBBox]
        $inst setLocation [expr {[lindex $sink 0] - [$box getDX] / 2}] [expr {[lindex $sink 1] - [$box getDY] / 2}]
        lappend moved_flops $inst
    } else {
        set net [nearest_net $nets [center $inst] $leaf_fanout]
    }
    [$inst findITerm $pin] connect $net
    dict set joined [$net getName] 1
    puts "patch: [$inst getName]/$pin joins [$net getName] ([net_loads $net] loads)"
}

# The moved flops are legalized with every other cell held.
if {[llength $moved_flops]} {
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $moved_flops} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
    puts "patch: [llength $moved_flops] flops moved beside their clock leaves"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The scan enable comes from the nearest buffer of its tree.
set enable_nets [lrange [buffered_nets [[$block findBTerm scan_en] getNet]] 1 end]
foreach inst $new_flops {
    [$inst findITerm SCE] connect [nearest_net $enable_nets [center $inst]]
}

# The next scan input or output buffer behind a net, through buffers,
# delay cells and the inverter pairs of timing repair
proc next_scan_pin {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$iterm getMTerm] getName]
            if {$name eq "SCD" || [string match scan_out_buffer_* [$inst getName]]} {
                return $iterm
            }
            if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return ""
}

# Output-side segments, from the last partition's scan output to the
# output buffer of each chain, as lists of flops
set last_part [lindex [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trg_part"} continue; $inst getName }]] end]
set segments {}
for {set k 0} {$k < 8} {incr k} {
    set walk {}
    set net [[[$block findInst $last_part] findITerm "scan_out\[$k\]"] getNet]
    while {1} {
        set iterm [next_scan_pin $net]
        if {$iterm eq ""} { error "patch: chain $k breaks after [llength $walk] flops" }
        set inst [$iterm getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} break
        lappend walk $inst
        set net [[$inst findITerm Q] getNet]
    }
    lappend segments $walk
}
puts "patch: output segments before [lmap walk $segments { llength $walk }]"

# Each new flop joins a segment of the least length, the one with the flop
# nearest it, and goes in ahead of that flop. The segments then still
# differ by one flop at most.
foreach inst $new_flops {
    set shortest [tcl::mathfunc::min {*}[lmap walk $segments { llength $walk }]]
    set best ""
    for {set k 0} {$k < 8} {incr k} {
        set walk [lindex $segments $k]
        if {[llength $walk] != $shortest} continue
        for {set i 1} {$i < [llength $walk]} {incr i} {
            set d [distance [center [lindex $walk $i]] [center $inst]]
            if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $k $i] }
        }
    }
    lassign $best - k i
    set next [lindex $segments $k $i]
    set feed [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $feed
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    lset segments $k [linsert [lindex $segments $k] $i $inst]
    puts "patch: [$inst getName] joins chain $k ahead of [$next getName]"
}
puts "patch: output segments after [lmap walk $segments { llength $walk }]"

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

global_connect
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend touched $name
    }
}
puts "patch: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/7_1_congestion.rpt

set out [open $reports/patch_cells.txt w]
foreach inst $added { puts $out "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $out "removed $name" }
foreach name $touched { puts $out "rerouted $name" }
close $out
save_stage $build_dir 7_1_patch
