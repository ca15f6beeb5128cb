# ============================================================================
# eco.tcl : timing changes on the routed top level
# ============================================================================

source flow/trg_top/setup.tcl
source flow/common/hold_margin.tcl
source flow/common/strap_spacing.tcl
source flow/common/port_budgets.tcl
source flow/common/edge_diodes.tcl

set ::clock_tree_built 1
load_stage $build_dir 5_2_route {slow fast} $srams $sdc $part_libs
set_propagated_clock [all_clocks]
add_memory_hold_margin $srams
set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The routing step extracted its wires after saving, since extraction drops
# the router's patches from the database.
read_spef $build_dir/5_2_route.spef
add_port_budgets trg_part [read_port_budgets [expr {[info exists ::env(PART_BUDGETS)] ? $::env(PART_BUDGETS) : "signoff/$part_level.toml"}] func] slow $budget_margin $eco_input_margin
set_max_transition 0.6 [current_design]
set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]

# The test inputs are held by case analysis, which hides the slew of their
# nets from the repair while sign-off checks it. At the derivative's top a
# buffer of size 1 drove 1,723 um of test_mode to 2.56 ns at slow, so its
# repair sees those nets with the case analysis taken off.
set test_inputs    [get_ports {scan_en test_mode}]
set open_test_nets [dict get {trg_top 0 trg_top_160 0 trg_top_lp 1 trg_top_folded 1 trg_top_sp 1
                              trg_top_bist 1} $level]
if {$open_test_nets} { unset_case_analysis $test_inputs }
set electrical  [sta::max_slew_violation_count]
if {$open_test_nets} { set_case_analysis 0 $test_inputs }
puts [format "eco: before, setup %.3f ns, hold %.3f ns (margins included), %d edges over 0.6 ns" \
    $worst_setup $worst_hold $electrical]

# Clock leaves driven by the smallest buffer that cannot take two more
# flops at slow. The clock room check reads room for two up to a slew of
# 0.111 ns at the loads of such a leaf on the single-port top, and room
# for one at 0.120 ns. The released tops' change stages stay as built.
set leaf_slew_limit [dict get {trg_top 0 trg_top_160 0 trg_top_lp 0 trg_top_folded 0 trg_top_sp 0.115
                               trg_top_bist 0.115} $level]
set thin_leaves {}
if {$leaf_slew_limit > 0} {
    foreach net [get_nets clknet_leaf_*] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "sg13g2_buf_2"} continue
        set worst 0.0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            with_output_to_variable text { report_slews -corner slow -digits 5 $pin }
            if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
                error "eco: no slew at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $rise, $fall)}]
        }
        if {$worst > $leaf_slew_limit} {
            lappend thin_leaves [list [get_full_name [get_cells -of_objects $driver]] [get_full_name $net] $worst]
        }
    }
}
puts "eco: [llength $thin_leaves] clock leaves over $leaf_slew_limit ns at slow on the smallest buffer"

# Buffers of the two smallest sizes on the self-test top's partition
# inputs that miss their limit. The repair holds placed cells and would
# size none of them, so each takes size 4 and may move, and its nets are
# routed again, as a thin leaf's buffer is.
set small_buffers {}
if {$level eq "trg_top_bist"} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == trg_part"] -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= 0} continue
        set net [get_nets -of_objects $pin]
        while {[llength $net]} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            if {![get_property [get_property $cell liberty_cell] is_buffer]} break
            if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
                lappend small_buffers [get_full_name $cell]
            }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    set small_buffers [lsort -unique $small_buffers]
}
puts "eco: [llength $small_buffers] small buffers on partition inputs that miss their limit"

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# A routed layout that meets timing with the setup margin is passed on as it is. Otherwise the
# existing cells are held in place, only the kind of repair that a miss
# asks for adds or resizes cells on the extracted wires, and only the nets
# that they touch are routed again. Hold is repaired only where it misses,
# since padding every end to the full margin took some 500 buffers.
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Repair buffers added since the routing step's diodes can sit on a
# partition net unprotected.
set diode_nets [add_edge_diodes $block sg13g2_antennanp edge_diode_eco]
puts "eco: [llength $diode_nets] partition nets get diodes"
if {$wide_net_limit > 0} {
    puts "eco: [split_wide_block_nets $block $wide_net_limit sg13g2_buf_4] partition nets split"
}

if {$worst_setup < $setup_margin || $worst_hold < 0 || $electrical > 0 || [llength $diode_nets] > 0 || [llength $thin_leaves] > 0 || [llength $small_buffers] > 0} {
    # Each thin leaf's buffer takes the next size and may move, and both of
    # its nets are routed again.
    set resized {}
    set rerouted {}
    foreach leaf $thin_leaves {
        lassign $leaf name net slew
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        lappend resized $name
        lappend rerouted $net [[[$inst findITerm A] getNet] getName]
        puts [format "eco: %s to sg13g2_buf_4, %.3f ns at slow" $name $slew]
    }
    foreach name $small_buffers {
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        lappend resized $name
        lappend rerouted [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
    }
    if {[llength $small_buffers]} {
        puts "eco: [llength $small_buffers] partition input buffers to sg13g2_buf_4"
    }

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $resized} continue
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match edge_diode_eco_* [$inst getName]] && ![string match edge_split* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }

    keep_off_wide_straps TopMetal2 5.0 3.0
    global_route -start_incremental
    if {$electrical > 0} {
        if {$open_test_nets} { unset_case_analysis $test_inputs }
        repair_design
        if {$open_test_nets} { set_case_analysis 0 $test_inputs }
    }
    if {$worst_setup < $setup_margin} {
        repair_timing -setup -skip_size_down -sequence {size buffer swap clone} -setup_margin $setup_margin
    }
    if {$worst_hold < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    join_fences
    detailed_placement
    foreach inst $held {
        if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED }
    }

    # Nets whose pins changed lose their wires and are routed again.
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins || $name in $rerouted} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr touched
        }
    }
    puts "eco: $touched nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1

    # Sign-off's antenna check read one partition net at 207, with its
    # Metal2 counted into the Metal3 ratio, where this check reads 166. The
    # first repair therefore takes every net within 20% of the limit.
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1

    # A reroute can bring a miss back on a net that a jumper or diode had
    # mended, so the check is repeated after each round.
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        repair_antennas sg13g2_antennanp
        detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
    }
    check_antennas -report_file $reports/5_3_antennas.rpt
    set antenna_nets [check_antennas]
    if {$antenna_nets > 0} {
        error "eco: $antenna_nets nets still break the antenna rules"
    }
    global_connect
    check_placement -verbose
    release_wide_straps TopMetal2
    save_stage $build_dir 5_3_eco

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_3_eco.spef
    read_spef $build_dir/5_3_eco.spef
    puts [format "eco: after, setup %.3f ns, hold %.3f ns (margins included), %d edges over 0.6 ns" \
        [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
} else {
    puts "eco: nothing to change"
    save_stage $build_dir 5_3_eco
}
