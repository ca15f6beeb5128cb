# ============================================================================
# route.tcl : global and detailed routing of the top level
# ============================================================================

source flow/trg_top/setup.tcl
source flow/common/hold_margin.tcl
source flow/common/strap_spacing.tcl
source flow/common/port_budgets.tcl
source tools/route_hooks.tcl

# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1

set step    $::env(ROUTE_STEP)
set reports $build_dir/reports
file mkdir $reports

proc report_stage {reports stage} {
    report_checks -path_delay max -group_path_count 20 -format end > $reports/${stage}_setup_ends.rpt
    report_checks -path_delay min -group_path_count 20 -format end > $reports/${stage}_hold_ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_design_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# The H-tree's trunk and branches keep to the two top metals.
proc keep_trunk_layers {} {
    set nets [lmap net [[ord::get_db_block] getNets] {
        expr {[regexp {^clock_(trunk|branch_)} [$net getName]] ? [$net getName] : [continue]}
    }]
    keep_net_layers TopMetal1-TopMetal2 $nets
}

switch $step {

    global {
        load_stage $build_dir 4_clock {slow fast} $srams $sdc $part_libs
        set_propagated_clock [all_clocks]
        set_routing_layers -signal $signal_layers -clock $signal_layers
        keep_trunk_layers
        add_memory_hold_margin $srams
        set block [ord::get_db_block]

        # ------------------------------------------------------------------
        # Diodes at the partitions' edges
        # ------------------------------------------------------------------

        # The partition's abstract carries no antenna figures, so the
        # router cannot see the gates behind its inputs or the wire behind
        # its outputs. A diode stands beside the top cell that drives each
        # partition input and beside each top gate that a partition drives.
        # Nets between two partitions have no top cell, and the clock taps
        # are a few microns of wire.
        set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
        set protected [dict create]
        set diodes 0
        foreach part [$block getInsts] {
            if {![[$part getMaster] isBlock] || [[$part getMaster] getName] ne "trg_part"} continue
            foreach pin [$part getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[[$cell getMaster] isBlock]} continue
                    if {[$pin isInputSignal] != [$other isOutputSignal]} continue
                    if {[dict exists $protected [$net getName] [$cell getName]]} continue
                    set diode [odb::dbInst_create $block $diode_master "edge_diode_$diodes"]
                    lassign [$cell getLocation] x y
                    $diode setLocation $x $y
                    $diode setPlacementStatus PLACED
                    [$diode findITerm A] connect $net
                    dict set protected [$net getName] [$cell getName] $diode
                    incr diodes
                }
            }
        }
        puts "route: $diodes diodes at the partitions' edges"
        global_connect
        join_fences
        detailed_placement
        check_placement -verbose

        # ------------------------------------------------------------------
        # Routes
        # ------------------------------------------------------------------

        # Metal2 holds most pin access and Metal3 the rest, so both keep room
        # for the detailed router, which then takes far less time.
        keep_off_wide_straps TopMetal2 5.0 3.0
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.50
        set_global_routing_layer_adjustment Metal4-Metal5 0.15
        global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

        estimate_parasitics -global_routing
        add_port_budgets trg_part [read_port_budgets [expr {[info exists ::env(PART_BUDGETS)] ? $::env(PART_BUDGETS) : "signoff/$part_level.toml"}] func] slow $budget_margin
        set_max_transition 0.6 [current_design]
        report_worst_slack -max
        report_worst_slack -min

        # Repair on the routes, then diodes on the nets that break the
        # antenna rules with some margin
        global_route -start_incremental
        repair_design
        repair_timing -setup -hold -skip_size_down -sequence {size buffer swap clone} -setup_margin $setup_margin -hold_margin $hold_margin
        join_fences
        detailed_placement
        global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

        repair_antennas sg13g2_antennanp -ratio_margin 20
        check_placement -verbose
        check_antennas -report_file $reports/5_1_antennas.rpt
        global_connect

        estimate_parasitics -global_routing
        report_stage $reports 5_1_grt
        save_stage $build_dir 5_1_grt

        # The routes are judged here. Overflow already stops global_route,
        # and setup must be nearly met before detailed routing starts.
        set worst_setup [sta::worst_slack -max]
        if {$worst_setup < -0.05} {
            error [format "route: setup misses by %.3f ns at global route" [expr {-$worst_setup}]]
        }
    }

    detail {
        load_stage $build_dir 5_1_grt {slow fast} $srams $sdc $part_libs
        set_propagated_clock [all_clocks]
        set_routing_layers -signal $signal_layers -clock $signal_layers
        keep_trunk_layers

        detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

        # Wires that still break the antenna rules get diodes and are routed
        # again.
        if {[check_antennas]} {
            repair_antennas sg13g2_antennanp
            detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
        }
        check_antennas -report_file $reports/5_2_antennas.rpt
        global_connect
        release_wide_straps TopMetal2
        save_stage $build_dir 5_2_route

        # Extraction drops the router's patches, so it follows the save.
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $build_dir/5_2_route.spef
        read_spef $build_dir/5_2_route.spef
        report_stage $reports 5_2_route
    }

    default {
        error "route: unknown step $step"
    }
}
