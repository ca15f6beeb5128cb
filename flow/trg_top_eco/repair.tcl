# ============================================================================
# repair.tcl : timing repair of the changed layout where it misses
# ============================================================================

source flow/trg_top_eco/setup.tcl
source flow/common/hold_margin.tcl
source flow/common/strap_spacing.tcl
source flow/common/port_budgets.tcl
source flow/common/edge_diodes.tcl

set ::clock_tree_built 1
load_stage $build_dir 7_2_route {slow fast} $srams $sdc $part_libs
set_propagated_clock [all_clocks]
add_memory_hold_margin $srams
set block   [ord::get_db_block]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The routed change is timed on sign-off's extraction of it, one SPEF a
# corner: the flow's own extraction at nominal RC read the path from
# incoming[2] to pending_enter, which the new loads slow, 0.18 ns better,
# and flat timing of that layout then missed by 0.026 ns. The margin
# covers the wires that the repair itself changes and routes again.
set setup_margin 0.1
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
add_port_budgets trg_part [read_port_budgets signoff/trg_part.toml func] slow 0.4
set_max_transition 0.6 [current_design]
set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "repair: before, setup %.3f ns, hold %.3f ns (margins included), %d slew and capacitance misses" \
    $worst_setup $worst_hold $electrical]

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Only the kind of repair that a miss asks for runs, with every other cell
# held in place, and only the nets that it touches are routed again.
# Repair buffers that drive a partition pin get a diode beside them, as
# in the 1.0 change stage, since sign-off reads such nets over the limit.
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

if {$worst_setup < $setup_margin || $worst_hold < 0 || $electrical > 0} {
    # Repair works on the nets that the patch changed alone. Every other
    # net is held as the 1.0 layout has it, which sign-off passed.
    set patched [dict create]
    set added   [dict create]
    set report [open $reports/patch_cells.txt]
    foreach line [split [read $report] \n] {
        if {[string match "rerouted *" $line]} { dict set patched [string range $line 9 end] 1 }
        if {[string match "added *" $line]} { dict set added [lindex $line 1] 1 }
    }
    close $report
    set frozen_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $patched [$net getName]]} continue
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
    puts "repair: [dict size $patched] nets of the patch open to repair"

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }

    keep_off_wide_straps TopMetal2 5.0 3.0
    global_route -start_incremental

    if {$electrical > 0} {
        repair_design
    }

    # The patch hangs its new cells on 1.0 nets. Where such a net's driver
    # misses the margin once slews are repaired, the new loads get a buffer
    # of their own beside the driver, so that the 1.0 paths through it keep
    # about the load they were built with. The net from incoming[2] to
    # pending_enter was one, and the timing repair below would not buffer
    # it, since its worst path runs through an old load. Clock nets and the
    # patch's own nets are left to the steps that built them.
    set isolated 0
    foreach name [lsort [dict keys $patched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match eco_* $name]} continue
        set driver ""
        set new_loads {}
        set old_loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isClocked]} {
                set old_loads 0
                set new_loads {}
                break
            } elseif {[$iterm isInputSignal]} {
                if {[dict exists $added [$inst getName]]} {
                    lappend new_loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                } else {
                    incr old_loads
                }
            }
        }
        if {$driver eq "" || [dict exists $added [[$driver getInst] getName]] || ![llength $new_loads] || !$old_loads} continue
        set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set slack [get_property $driver_pin slack_max]
        if {$slack >= $setup_margin} continue
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $new_loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_isolate -net_name eco_isolate
        puts [format "repair: %d new loads of %s behind a buffer, driver slack %.3f ns" [llength $new_loads] $name $slack]
        incr isolated
    }
    puts "repair: $isolated nets of 1.0 give their new loads a buffer"
    if {$worst_setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_size_down
    }
    if {$worst_hold < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    foreach net $frozen_nets { $net setDoNotTouch 0 }
    set diode_nets [add_edge_diodes $block sg13g2_antennanp edge_diode_eco11]
    puts "repair: [llength $diode_nets] partition nets get diodes"
    detailed_placement
    foreach inst $held {
        if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED }
    }

    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr touched
        }
    }
    puts "repair: $touched nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/7_3_repair_drc.rpt -verbose 1
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $reports/7_3_repair_drc.rpt -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        repair_antennas sg13g2_antennanp
        detailed_route -output_drc $reports/7_3_repair_drc.rpt -verbose 1
    }
    check_antennas -report_file $reports/7_3_antennas.rpt
    if {[check_antennas] > 0} {
        error "repair: nets still break the antenna rules"
    }
    global_connect
    check_placement -verbose
    release_wide_straps TopMetal2
    save_stage $build_dir 7_3_repair

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/7_3_repair.spef
    read_spef $build_dir/7_3_repair.spef
    puts [format "repair: after, setup %.3f ns, hold %.3f ns (margins included), %d slew and capacitance misses" \
        [sta::worst_slack -max] [sta::worst_slack -min] \
        [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
} else {
    puts "repair: nothing to change"
    save_stage $build_dir 7_3_repair
}
