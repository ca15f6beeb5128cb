# ============================================================================
# route.tcl : global and detailed routing of the partition
# ============================================================================

source flow/trg_part/setup.tcl
source flow/common/hold_margin.tcl

# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1

set step    $::env(ROUTE_STEP)
set reports $build_dir/reports
file mkdir $reports

switch $step {

  global {
    load_stage $build_dir 4_clock {slow fast} $srams $sdc
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $signal_layers
    add_memory_hold_margin $srams
    add_port_hold_margin {rst_n scan_en test_mode}

    # Metal2 holds most pin access and Metal3 the rest, so both keep room
    # for the detailed router, which then takes far less time.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

    # Repair on the routes, then diodes on the nets that break the antenna
    # rules with some margin
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    global_route -start_incremental
    repair_design
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_limits
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

    repair_antennas sg13g2_antennanp -ratio_margin 20
    check_placement -verbose
    check_antennas -report_file $reports/5_1_antennas.rpt
    global_connect

    estimate_parasitics -global_routing
    report_checks -path_delay max -group_path_count 20 -format end > $reports/5_1_grt_setup_ends.rpt
    report_checks -path_delay min -group_path_count 20 -format end > $reports/5_1_grt_hold_ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/5_1_grt_setup.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
    report_design_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    save_stage $build_dir 5_1_grt

    # The routes are judged here. Overflow already stops global_route,
    # and setup must be nearly met before detailed routing starts.
    set worst_setup [sta::worst_slack -max]
    if {$worst_setup < -0.05} {
      error [format "route: setup misses by %.3f ns at global route" [expr {-$worst_setup}]]
    }
  }

  detail {
    load_stage $build_dir 5_1_grt {slow fast} $srams $sdc
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $signal_layers

    detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

    # Wires that still break the antenna rules get diodes and are routed
    # again.
    if {[check_antennas]} {
      repair_antennas sg13g2_antennanp
      detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
    }
    check_antennas -report_file $reports/5_2_antennas.rpt
    global_connect

    save_stage $build_dir 5_2_route
  }

  default {
    error "route: unknown step $step"
  }
}
