# ============================================================================
# place.tcl : placement, scan stitching and repair of the partition
# ============================================================================

source flow/trg_part/setup.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
source flow/common/pin_diodes.tcl

# Each step starts from the database of the step before it, so that make
# can start again from the step that changed.
set step $::env(PLACE_STEP)
set density 0.60

switch $step {

  global {
    load_stage $build_dir 2_pdn $place_corners $srams $sdc
    set_routing_layers -signal $signal_layers -clock $signal_layers

    # A first placement for wire length alone, which the chains follow
    global_placement -density $density

    # Eight chains, each with a lockup latch at its east end
    stitch_scan_chains 8 scan_in scan_out clk sg13g2_dllrq_1 sg13g2_tiehi
    global_connect

    save_stage $build_dir 3_1_global
  }

  timing {
    load_stage $build_dir 3_1_global $place_corners $srams $sdc
    set_routing_layers -signal $signal_layers -clock $signal_layers

    global_placement -timing_driven -incremental -density $density

    # The timing-driven placement moves the flops, so the chains are
    # ordered again on their new places.
    stitch_scan_chains 8 scan_in scan_out clk sg13g2_dllrq_1 sg13g2_tiehi

    # Buffers at the ports, then trees for the nets of high fan-out. The
    # scan enable is held by case analysis but still needs its tree.
    estimate_parasitics -placement
    buffer_ports
    repair_design -case_ports
    repair_tie_fanout sg13g2_tiehi/L_HI
    repair_tie_fanout sg13g2_tielo/L_LO
    global_connect

    save_stage $build_dir 3_2_timing
  }

  detail {
    load_stage $build_dir 3_2_timing $place_corners $srams $sdc
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set block [ord::get_db_block]

    # Spare groups on a 4 x 4 grid over the core, after the placement of the
    # logic, so that they take the room it left
    set core [$block getCoreArea]
    set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
    add_spare_grid $block [list [list {*}$core_box 4 4]] [[$block findBTerm clk] getNet]

    # A diode at each input pin's buffer, joined on the lowest metal, since
    # the top's wire to the pin counts against that buffer's gate
    add_pin_diodes $block sg13g2_antennanp {clk}
    global_connect

    detailed_placement
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_design_area
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3

    save_stage $build_dir 3_3_place
  }

  default {
    error "place: unknown step $step"
  }
}
