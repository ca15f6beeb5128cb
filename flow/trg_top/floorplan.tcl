# ============================================================================
# floorplan.tcl : die, regions, macros and pins of the top level
# ============================================================================

source flow/trg_top/setup.tcl
source flow/common/scan_swap.tcl

read_physical_views $srams [list $part_lef]
read_timing_views $place_corners $srams $part_libs
read_verilog $netlist
link_design $design
read_sdc $sdc
set_kit_parasitics

set block [ord::get_db_block]

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Instances of one master, in name order
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }
}

proc master_size {master} {
    set master [[ord::get_db] findMaster $master]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# ----------------------------------------------------------------------------
# Grid of the rows
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite CoreSite]
    if {$found ne "NULL"} { set site $found }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]

# ----------------------------------------------------------------------------
# Partitions and spine
# ----------------------------------------------------------------------------

set partitions [instances_of trg_part]
lassign [master_size trg_part] part_width part_height

# Plain channels between partitions carry only boundary nets and grid.
# The spine carries the configuration bus, the four partitions' read data
# and the spine's own cells, about 300 wires east to west under u_part0.
# Global routing overflowed there at 12 and 16 rows, and 24 rows route
# with room.
set channel [snap 30.0 $site_width]
set spine   [expr {24 * $row_height}]

set die_height [expr {2 * $margin_y + $spine + $part_height}]
set core_height [expr {$die_height - 2 * $margin_y}]

# ----------------------------------------------------------------------------
# Region widths from cell and macro area
# ----------------------------------------------------------------------------

# Cells grow by 11% for the clock tree and repair, as measured on the
# routed layouts of both levels, and routed utilization is held to 52% in
# each fence. Flops count at the size of their scan twins, which replace
# them after the floorplan. Each unit's cells carry its instance name, so
# every fence's area is counted by unit. The input and output fences also
# take part of the spine, of which half a partition's width is taken off
# each region's need.
set growth      1.11
set utilization 0.52

proc fence_of {inst} {
    global fence_units
    set unit [lindex [split [$inst getName] .] 0]
    dict for {fence units} $fence_units {
        if {$unit in $units} { return $fence }
    }
    return {}
}

set fence_area [dict create fence_input 0.0 fence_output 0.0 fence_config 0.0]
set fence_macros [dict create fence_input 0.0 fence_output 0.0 fence_config 0.0]
foreach inst [$block getInsts] {
    set fence [fence_of $inst]
    if {$fence eq {}} continue
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict set fence_macros $fence [expr {[dict get $fence_macros $fence] + $area}]
    } else {
        dict set fence_area $fence [expr {[dict get $fence_area $fence] + $growth * $area}]
    }
}
dict for {fence area} $fence_area {
    puts [format "floorplan: %s cells %.0f um2 grown, macros %.0f um2" $fence $area [dict get $fence_macros $fence]]
}

# Each region is at least as wide as its memory columns and logic channels.
lassign [master_size RM_IHPSG13_2P_256x16_c2_bm_bist] bank_length bank_width
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] store_length store_width
set store_east_strip 25.0
set input_least  [expr {4 * $bank_width + 2 * 120.0 + 3 * 40.0}]
set output_least [expr {$store_width + $store_east_strip + 60.0}]

set input_memories  [concat [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] [instances_of RM_IHPSG13_2P_256x16_c2_bm_bist]]
set output_memories [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]

# The two regions share the width that the frozen outline leaves beside
# the partitions in proportion to their fences' needs, and neither is
# narrower than its memories and channels.
set frozen_die {4502.88 1118.88}
set region_height [expr {$core_height - $spine}]
set spine_part  [expr {($part_width / 2) * $spine}]
proc region_need {fence} {
    global fence_area fence_macros utilization spine_part region_height
    expr {([dict get $fence_area $fence] / $utilization + [dict get $fence_macros $fence] - $spine_part) / $region_height}
}
set output_need [region_need fence_output]
set input_need  [region_need fence_input]
set shared [expr {[lindex $frozen_die 0] - 2 * $margin_x - 4 * $part_width - 3 * $channel}]
set output_width [snap [expr {max($output_least, $shared * $output_need / ($input_need + $output_need))}] 4.8]

# Both grades drop into one place in the chip, so the regions stay those of
# release 2.0 whatever the netlist of a grade asks.
set frozen_output_width 244.8
if {abs($output_width - $frozen_output_width) > 0.005} {
    puts [format "floorplan: output region held at %.1f um, the netlist asks %.1f um" $frozen_output_width $output_width]
    set output_width $frozen_output_width
}
set input_width [expr {$shared - $output_width}]
if {$input_width < max($input_least, $input_need)} {
    error [format "floorplan: input region of %.1f um is narrower than its need of %.1f um" \
        $input_width [expr {max($input_least, $input_need)}]]
}

set die_width [expr {2 * $margin_x + $input_width + 4 * $part_width + 3 * $channel + $output_width}]
set die_width [snap $die_width $site_width]

puts [format "floorplan: die %.2f x %.2f um, input region %.1f um (need %.1f), output region %.1f um (need %.1f)" \
    $die_width $die_height $input_width $input_need $output_width $output_need]

# The outline is frozen. A netlist that asks for another stops here.
if {abs($die_width - [lindex $frozen_die 0]) > 0.005 || abs($die_height - [lindex $frozen_die 1]) > 0.005} {
    error [format "floorplan: die %.2f x %.2f um differs from the frozen %.2f x %.2f um" \
        $die_width $die_height {*}$frozen_die]
}

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

make_kit_tracks
set_routing_layers -signal $signal_layers -clock $signal_layers

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set part_x [expr {$margin_x + $input_width}]
set part_y [expr {$margin_y + $spine}]
foreach part $partitions {
    place_macro -macro_name [$part getName] -location [list $part_x $part_y] -orientation R0 -exact
    set part_x [expr {$part_x + $part_width + $channel}]
}

# ----------------------------------------------------------------------------
# Memories on end
# ----------------------------------------------------------------------------

# Side of the instance that its signal pins face
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set half_w [expr {([$box xMax] - [$box xMin]) / 2.0}]
    set half_h [expr {([$box yMax] - [$box yMin]) / 2.0}]
    set dx [expr {($sum_x / $count - ([$box xMin] + $half_w)) / $half_w}]
    set dy [expr {($sum_y / $count - ([$box yMin] + $half_h)) / $half_h}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx < 0 ? "west" : "east"}]
    }
    return [expr {$dy < 0 ? "south" : "north"}]
}

# Turns a macro on end with its pins toward the given side; the LEF decides the turn.
proc stand_on_end {inst side x y} {
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setOrient $orient
        if {[pin_side $inst] eq $side} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
            return
        }
    }
    error "no orientation of [$inst getName] faces its pins $side"
}

# Input region: two pin-facing pairs, each around a logic channel, with the
# correction table in the western column nearest the pixel pins.
set logic_free [expr {$input_width - 4 * $bank_width}]
set west_strip [expr {0.10 * $logic_free}]
set pair_lane  [expr {0.25 * $logic_free}]
set mid_strip  [expr {0.15 * $logic_free}]

set column_east_a [expr {$margin_x + $west_strip + $bank_width}]
set column_west_b [expr {$column_east_a + $pair_lane}]
set column_east_c [expr {$column_west_b + $bank_width + $mid_strip + $bank_width}]
set column_west_d [expr {$column_east_c + $pair_lane}]

# The columns stand in the height beside the partitions, clear of the spine.
set middle_gap  120.0
set column_mid  [expr {$part_y + $part_height / 2}]
set memory_top  [expr {$column_mid + $middle_gap / 2}]
set memory_foot [expr {$column_mid - $middle_gap / 2}]

set columns [list \
    [list east $column_east_a] [list west $column_west_b] \
    [list east $column_east_c] [list west $column_west_d]]

set slot 0
foreach memory $input_memories {
    lassign [lindex $columns [expr {$slot / 2}]] side edge
    lassign [master_size [[$memory getMaster] getName]] length width
    set x [expr {$side eq "east" ? $edge - $width : $edge}]
    set y [expr {$slot % 2 == 0 ? $memory_foot - $length : $memory_top}]
    stand_on_end $memory $side [snap $x 0.005] [snap $y 0.005]
    incr slot
}

# Output region: the result store on end in its north-east, pins to the west.
set store [lindex $output_memories 0]
set store_x [expr {$die_width - $margin_x - $store_east_strip - $store_width}]
set store_y [expr {$die_height - $margin_y - 20.0 - $store_length}]
stand_on_end $store west [snap $store_x 0.005] [snap $store_y 0.005]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x 6.0 -halo_width_y 6.0 -row_min_width 10.0

# Channels hold no top cells above the spine, so the boundary stays register
# to register with its hold repair inside the partitions.
foreach left [lrange $partitions 0 end-1] {
    set x0 [microns [[$left getBBox] xMax]]
    create_blockage -region [list $x0 $part_y [expr {$x0 + $channel}] $die_height]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set center_x [snap [expr {$die_width / 2}] 0.48]
place_pin -pin_name clk -layer Metal2 -location [list $center_x 0] -force_to_die_boundary

set west_pins [concat {pix_valid pix_first pix_last pix_busy} \
    [lmap p [get_ports {pix_data[*] scan_in[*]}] { get_name $p }]]
set east_pins [lmap p [get_ports {cand_* scan_out[*]}] { get_name $p }]
set south_pins {rst_n scan_en test_mode}

set_io_pin_constraint -pin_names $west_pins  -region "left:[expr {$memory_foot + 10}]-[expr {$memory_top - 10}]"
set_io_pin_constraint -pin_names $east_pins  -region "right:[expr {$margin_y + 20}]-[expr {$store_y - 20}]"
set_io_pin_constraint -pin_names $south_pins -region "bottom:[expr {$center_x - 80}]-[expr {$center_x + 80}]"
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 -exclude top:*

# ----------------------------------------------------------------------------
# Scan pin bands
# ----------------------------------------------------------------------------

# The eight scan inputs and the eight scan outputs each stand as one band
# on the Metal3 tracks, just above the pixel bus on the west edge and the
# candidate bus on the east edge, since the chip routes them together.
proc pin_box_um {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc place_scan_band {ports beside x} {
    set top 0.0
    foreach name $beside {
        set top [expr {max($top, [lindex [pin_box_um $name] 3])}]
    }
    lassign [pin_box_um [lindex $beside 0]] x0 y0 x1 y1
    set track 0.42
    set pitch [expr {8 * $track}]
    set y [expr {ceil(($top + $pitch) / $track) * $track}]
    foreach name $ports {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    puts [format "floorplan: %s band above %.2f um" [lindex $ports 0] $top]
}

set scan_inputs  [lsort -dictionary [lmap p [get_ports {scan_in[*]}] { get_name $p }]]
set scan_outputs [lsort -dictionary [lmap p [get_ports {scan_out[*]}] { get_name $p }]]
place_scan_band $scan_inputs  [lmap p [get_ports {pix_*}] { get_name $p }] 0
place_scan_band $scan_outputs [lmap p [get_ports {cand_*}] { get_name $p }] $die_width

# The pin placer orders pins by the netlist's connections, so the grade,
# whose netlist differs, takes every signal pin where release 2.0 has it.
# The database calls the DEF's FIXED status FIRM.
if {$level ne "trg_top"} {
    set table [open flow/trg_top/pins_2.0.txt]
    set held 0
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x0 y0 x1 y1 pin_status
        place_pin -pin_name $name -layer $layer \
            -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
            -pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
        set pin_status [string map {FIXED FIRM} $pin_status]
        foreach bpin [[$block findBTerm $name] getBPins] { $bpin setPlacementStatus $pin_status }
        incr held
    }
    close $table
    puts "floorplan: $held signal pins held where release 2.0 has them"
}

# The self-test's pins stand west of test_mode on its layer, at the pitch
# between test_mode and rst_n, with bist_start next to test_mode.
if {$level eq "trg_top_bist"} {
    set test_box  [lindex [[lindex [[$block findBTerm test_mode] getBPins] 0] getBoxes] 0]
    set reset_box [lindex [[lindex [[$block findBTerm rst_n] getBPins] 0] getBoxes] 0]
    set pitch [microns [expr {([$reset_box xMin] + [$reset_box xMax]) / 2 - ([$test_box xMin] + [$test_box xMax]) / 2}]]
    set x [microns [expr {([$test_box xMin] + [$test_box xMax]) / 2}]]
    set y [microns [expr {([$test_box yMin] + [$test_box yMax]) / 2}]]
    set layer [[$test_box getTechLayer] getName]
    foreach name {bist_start bist_done bist_fail} {
        set x [expr {$x - $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list [microns [$test_box dx]] [microns [$test_box dy]]]
        foreach bpin [[$block findBTerm $name] getBPins] { $bpin setPlacementStatus FIRM }
        puts [format "floorplan: %s on %s at %.2f um" $name $layer $x]
    }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Replaced before the grid is built, with the enable on every flop
swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Every top unit's cells stay in its fence. The configuration unit drives
# the south entries of all four partitions within a budget of 2.0 ns, so
# it takes the middle of the spine, between the center lines of the second
# and third partitions, where no entry lies farther than one and a half
# partitions away. The input and output fences are their regions with
# the spine below them up to those lines.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set first_west [microns [[[lindex $partitions 0] getBBox] xMin]]
set last_east  [microns [[[lindex $partitions end] getBBox] xMax]]
proc center_line {part} {
    set box [$part getBBox]
    expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}
}
set west_line  [snap [center_line [lindex $partitions 1]] $site_width]
set east_line  [snap [center_line [lindex $partitions end-1]] $site_width]

# The self-test top's configuration fence also holds bist_cfg and the
# spine select, about 12,000 um2 more once routed than in 2.3. The spine's
# repeaters join the fence in which they stand, about 17 um2 per um of
# spine, so the fence needs some 1,100 um of spine to hold its 33,000 um2
# of own cells at 52%. It takes 320 um of the output fence's spine strip,
# which is under 30% used. Its west edge stays, since the spine registers
# stand at that edge, toward the requests from the west, and moved west
# with it reached u_part3 0.09 ns over budget.
if {$level eq "trg_top_bist"} {
    set east_line [snap [expr {$east_line + 320.0}] $site_width]
}
set spine_top  [microns [[[lindex $partitions 0] getBBox] yMin]]

set fence_boxes [dict create \
    fence_input  [list [list $core_x0 $spine_top $first_west $core_y1] [list $core_x0 $core_y0 $west_line $spine_top]] \
    fence_output [list [list $last_east $spine_top $core_x1 $core_y1] [list $east_line $core_y0 $core_x1 $spine_top]] \
    fence_config [list [list $west_line $core_y0 $east_line $spine_top]]]

set dbu [$block getDbUnitsPerMicron]
dict for {fence boxes} $fence_boxes {
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { expr {int(round($value * $dbu))} }]
    }
    set group [odb::dbGroup_create $region $fence]
    set count 0
    foreach inst [$block getInsts] {
        if {[fence_of $inst] eq $fence} {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: $fence holds $count cells in [llength $boxes] boxes"
}

save_stage $build_dir 1_floorplan
