# ============================================================================
# place.tcl : placement, scan stitching and repair of the top level
# ============================================================================

source flow/trg_top/setup.tcl
source flow/common/scan_stitch.tcl

# Each step starts from the database of the step before it, so that make
# can start again from the step that changed.
set step $::env(PLACE_STEP)
set density 0.60

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain k enters at scan_in[k], runs through its band of the input region
# into u_part0, through the partitions, then from u_part3 through its band
# of the output region to scan_out[k]. The input segment ends in a lockup
# latch, since u_part0 is clocked from another branch of the tree.
proc chain_walk {flops chains k column_width} {
    set total [llength $flops]
    set band [lrange [lsort -integer -index 2 $flops] [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
    set step [ord::microns_to_dbu $column_width]
    set walk {}
    foreach flop $band {
        lassign $flop inst x y
        set column [expr {$x / $step}]
        lappend walk [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $walk]] { lindex $flop 0 }
}

proc thread_chain {walk first_net} {
    set previous $first_net
    foreach inst $walk {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [new_net [ord::get_db_block] "[$inst getName]_scan"]
        }
        set previous [$q getNet]
    }
    return $previous
}

proc stitch_top_chains {chains first_part last_part} {
    global output_units
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set input_flops  {}
    set output_flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set box [$inst getBBox]
        set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set segment input_flops
        foreach unit $output_units {
            if {[string match $unit [$inst getName]]} { set segment output_flops }
        }
        lappend $segment $flop
    }

    set clock_net [[$block findBTerm clk] getNet]
    for {set k 0} {$k < $chains} {incr k} {
        set port_in  [[$block findBTerm "scan_in\[$k\]"] getNet]
        set part_in  [[$block findInst $first_part] findITerm "scan_in\[$k\]"]
        set part_out [[$block findInst $last_part] findITerm "scan_out\[$k\]"]

        # Input segment and its lockup latch in front of the first partition
        $part_in disconnect
        set walk [chain_walk $input_flops $chains $k 40.0]
        set last [thread_chain $walk $port_in]
        set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$k"]
        set high  [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$k"]
        [$latch findITerm D] connect $last
        [$latch findITerm GATE_N] connect $clock_net
        [$high findITerm L_HI] connect [new_net $block "scan_lockup_reset_$k"]
        [$latch findITerm RESET_B] connect [[$high findITerm L_HI] getNet]
        [$latch findITerm Q] connect [new_net $block "scan_part_in_$k"]
        $part_in connect [[$latch findITerm Q] getNet]
        set box [[lindex $walk end] getBBox]
        place_beside $latch [$box xMin] [$box yMin]
        place_beside $high  [$box xMin] [$box yMin]

        # Output segment from the last partition to the port, whose last
        # flop keeps its own loads and drives the port through a buffer
        if {[$part_out getNet] eq "NULL"} {
            $part_out connect [new_net $block "scan_part_out_$k"]
        }
        set walk [chain_walk $output_flops $chains $k 40.0]
        set last [thread_chain $walk [$part_out getNet]]
        set port_out [[$block findBTerm "scan_out\[$k\]"] getNet]
        foreach iterm [$port_out getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                remove_unread_driver $driver
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$k"]
        [$buffer findITerm A] connect $last
        [$buffer findITerm X] connect $port_out
        set box [[lindex $walk end] getBBox]
        place_beside $buffer [$box xMin] [$box yMin]
        puts "scan: chain $k has [llength [chain_walk $input_flops $chains $k 40.0]] + [llength $walk] top flops"
    }
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

switch $step {

    global {
        load_stage $build_dir 2_pdn $place_corners $srams $sdc $part_libs
        set_routing_layers -signal $signal_layers -clock $signal_layers

        # A first placement for wire length alone, which the chains follow
        set_placement_padding -global -left 1 -right 1
        global_placement -density $density

        set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == trg_part"] { get_full_name $cell }]]
        stitch_top_chains 8 [lindex $partitions 0] [lindex $partitions end]
        global_connect

        save_stage $build_dir 3_1_global
    }

    timing {
        load_stage $build_dir 3_1_global $place_corners $srams $sdc $part_libs
        set_routing_layers -signal $signal_layers -clock $signal_layers

        set_placement_padding -global -left 1 -right 1
        global_placement -timing_driven -incremental -density $density

        # Buffers at the ports, then trees for the nets of high fan-out. The
        # scan enable and test mode are held by case analysis but still need
        # their trees. The cells' own slew limit lets a small gate drive a
        # millimetre of spine, so the repair works to 0.3 ns, which gives the
        # buses that cross the die strong repeaters. At 0.5 ns and above the
        # placed slack came out 0.2 to 0.9 ns lower, depending on the draw.
        estimate_parasitics -placement
        buffer_ports
        set_max_transition 0.3 [current_design]
        repair_design -case_ports
        repair_tie_fanout sg13g2_tiehi/L_HI
        repair_tie_fanout sg13g2_tielo/L_LO
        global_connect

        save_stage $build_dir 3_2_timing
    }

    detail {
        load_stage $build_dir 3_2_timing $place_corners $srams $sdc $part_libs
        set_routing_layers -signal $signal_layers -clock $signal_layers

        set_placement_padding -global -left 1 -right 1
        detailed_placement
        optimize_mirroring
        check_placement -verbose

        set reports $build_dir/reports
        file mkdir $reports
        estimate_parasitics -placement
        report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/3_3_place_setup.rpt
        report_checks -path_delay max -group_path_count 200 -format end > $reports/3_3_place_setup_ends.rpt
        report_checks -path_delay min -group_path_count 20 -format end > $reports/3_3_place_hold_ends.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_place_electrical.rpt
        report_design_area
        report_worst_slack -max
        report_tns -max
        report_worst_slack -min

        save_stage $build_dir 3_3_place
    }

    default {
        error "place: unknown step $step"
    }
}
