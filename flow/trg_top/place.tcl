# ============================================================================
# place.tcl : placement, scan stitching and repair of the top level
# ============================================================================

source flow/trg_top/setup.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
source flow/trg_top/unit_box.tcl

# Each step starts from the database of the step before it, so that make
# can start again from the step that changed.
set step $::env(PLACE_STEP)
set density 0.60

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain k enters at scan_in[k] and runs through the input side into
# u_part0, through the partitions, then from u_part3 through the output
# side to scan_out[k]. Flops west of the middle of the partition row, in
# the input region or the western half of the spine, form the input side,
# and the rest the output side. The input side ends in a lockup latch,
# since u_part0 is clocked from another branch of the tree.
proc stitch_top_chains {chains partition} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition"] { get_full_name $cell }]]
    set first [$block findInst [lindex $partitions 0]]
    set last  [$block findInst [lindex $partitions end]]
    set middle [expr {([[$first getBBox] xMin] + [[$last getBBox] xMax]) / 2}]

    # The folded top's output side is its output fence.
    set folded [expr {[$first getOrient] ne "R0"}]

    set input_flops  {}
    set output_flops {}
    foreach flop [scan_flops $block] {
        if {$folded} {
            set group [[lindex $flop 2] getGroup]
            if {$group ne "NULL" && [$group getName] eq "fence_output"} {
                lappend output_flops $flop
            } else {
                lappend input_flops $flop
            }
        } elseif {[lindex $flop 0] < $middle} {
            lappend input_flops $flop
        } else {
            lappend output_flops $flop
        }
    }

    set scan_inputs  {}
    set part_inputs  {}
    set part_outputs {}
    set scan_outputs {}
    for {set k 0} {$k < $chains} {incr k} {
        lappend scan_inputs  [port_center [$block findBTerm "scan_in\[$k\]"]]
        lappend part_inputs  [box_center [[$first findITerm "scan_in\[$k\]"] getBBox]]
        lappend part_outputs [box_center [[$last findITerm "scan_out\[$k\]"] getBBox]]
        lappend scan_outputs [port_center [$block findBTerm "scan_out\[$k\]"]]
    }
    set input_side  [order_segments $input_flops $scan_inputs $part_inputs]
    set output_side [order_segments $output_flops $part_outputs $scan_outputs]

    set clock_net [[$block findBTerm clk] getNet]
    for {set k 0} {$k < $chains} {incr k} {
        set part_in  [$first findITerm "scan_in\[$k\]"]
        set part_out [$last findITerm "scan_out\[$k\]"]

        # Input side and its lockup latch in front of the first partition
        set walk [lindex $input_side $k]
        set last_net [thread_chain $block $walk [[$block findBTerm "scan_in\[$k\]"] getNet]]
        if {[$block findInst "scan_lockup_$k"] eq "NULL"} {
            $part_in disconnect
            $part_in connect [new_net $block "scan_part_in_$k"]
        }
        hang_lockup_latch $block $k $last_net [$part_in getNet] $clock_net sg13g2_dllrq_1 sg13g2_tiehi [lindex $walk end]

        # Output side from the last partition to the port, whose last flop
        # keeps its own loads and drives the port through a buffer
        if {[$part_out getNet] eq "NULL"} {
            $part_out connect [new_net $block "scan_part_out_$k"]
        }
        set walk [lindex $output_side $k]
        set last_net [thread_chain $block $walk [$part_out getNet]]
        set buffer [$block findInst "scan_out_buffer_$k"]
        if {$buffer eq "NULL"} {
            set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
            free_output_port $port_net
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$k"]
            [$buffer findITerm X] connect $port_net
            place_beside $buffer [lindex $walk end]
        }
        connect_again [$buffer findITerm A] $last_net
        puts "scan: chain $k has [llength [lindex $input_side $k]] + [llength $walk] top flops"
    }
}

# Repeater on every column, chain and scan output of the named blocks that
# has a load, placed the given distance outside the block's side edge
# beside the pin
proc add_edge_repeaters {parts master gap} {
    set block [ord::get_db_block]
    set count 0
    foreach part $parts {
        set inst [$block findInst $part]
        set box  [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {![regexp {^(col_out|chain_out|scan_out)} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
            if {$x - [$box xMin] < [$box xMax] - $x} {
                set x [expr {[ord::dbu_to_microns [$box xMin]] - $gap}]
            } else {
                set x [expr {[ord::dbu_to_microns [$box xMax]] + $gap}]
            }
            set buffer [insert_buffer -buffer_cell $master -net [$net getName] \
                -buffer_name edge_repeater -net_name edge_repeater_net -location [list $x $y]]
            set_dont_touch [$buffer getName]
            incr count
        }
    }
    puts "place: $count edge repeaters"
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
        join_fences
        global_placement -density $density

        stitch_top_chains 8 trg_part
        global_connect

        save_stage $build_dir 3_1_global
    }

    timing {
        load_stage $build_dir 3_1_global $place_corners $srams $sdc $part_libs
        set_routing_layers -signal $signal_layers -clock $signal_layers

        set_placement_padding -global -left 1 -right 1
        join_fences
        global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $density

        # At 6.25 ns the path from pix_valid to the busy register and back
        # to pix_busy cannot cross the die, so the busy register and its
        # logic move into a box beside the pix_* pins, before the chains and
        # buffers are made. The request registers feed the configuration
        # unit and the correction table's enable, and stay where placed.
        if {$level eq "trg_top_160"} {
            set busy [register_cone_cells {u_in_rx.pix_busy*}]
            move_into_box $busy [west_unit_box $busy pix_* 0.55]
        }

        # The timing-driven placement moves the flops, so the chains are
        # ordered again on their new places.
        stitch_top_chains 8 trg_part

        # In the folded top, u_part1's outputs turn north and u_part3's run
        # into the output region, both on wires far longer than the 10 fF
        # that the partition's drivers are sized for. Each gets a held
        # repeater just outside its pin.
        if {[[[ord::get_db_block] findInst u_part1] getOrient] ne "R0"} {
            add_edge_repeaters {u_part1 u_part3} sg13g2_buf_8 4.0
        }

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
        set block [ord::get_db_block]

        # Spare groups: 2 x 2 in the input region, 1 x 2 in the output
        # region and six along the spine, where the logic left room
        set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == trg_part"] { get_full_name $cell }]]
        set first [[$block findInst [lindex $partitions 0]] getBBox]
        set last  [[$block findInst [lindex $partitions end]] getBBox]
        set core  [$block getCoreArea]
        set um    [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] [$first xMin] [$first yMin] [$last xMax]] {
            ord::dbu_to_microns $value
        }]
        lassign $um core_x0 core_y0 core_x1 core_y1 first_west spine_top last_east

        # The folded top: 2 x 4 in the column and four along the spine
        if {[[$block findInst [lindex $partitions 0]] getOrient] ne "R0"} {
            set spine_box [lindex [fence_boxes_um [$block findRegion fence_config]] 0]
            lassign $spine_box spine_x0 spine_foot spine_x1 spine_top
            set spare_boxes [list \
                [list $core_x0 $core_y0 $spine_x0 $core_y1 2 4] \
                [list $spine_x0 $spine_foot $spine_x1 $spine_top 4 1]]
        } else {
            set spare_boxes [list \
                [list $core_x0 $spine_top $first_west $core_y1 2 2] \
                [list $last_east $spine_top $core_x1 $core_y1 1 2] \
                [list $core_x0 $core_y0 $core_x1 $spine_top 6 1]]
        }
        add_spare_grid $block $spare_boxes [[$block findBTerm clk] getNet]
        global_connect

        set_placement_padding -global -left 1 -right 1
        join_fences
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
