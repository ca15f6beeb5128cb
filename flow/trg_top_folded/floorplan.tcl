# ============================================================================
# floorplan.tcl : folded die, column, rows, macros and pins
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
# Rows and margins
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
# Partition rows, spine and channels
# ----------------------------------------------------------------------------

set partitions [instances_of trg_part]
lassign [master_size trg_part] part_width part_height

set channel [snap 30.0 $site_width]
set turn    [snap 40.0 $site_width]
set spine   [expr {24 * $row_height}]

set core_height [expr {2 * $part_height + $spine}]
set die_height  [expr {$core_height + 2 * $margin_y}]

# ----------------------------------------------------------------------------
# Fence needs
# ----------------------------------------------------------------------------

# Each fence's cells are grown by the factor measured on the routed 4:1
# derivative, whose repair, clock and hold cells added 55% in the input
# fence, 85% in the output fence and 80% in the configuration fence over
# the synthesized cells with their scan twins. Memories count at their
# full area, so a fence's need is its cells and memories over 52%.
set utilization 0.52
set growth [dict create fence_input 1.55 fence_output 1.85 fence_config 1.80]

proc fence_of {inst} {
    global fence_units
    set unit [lindex [split [$inst getName] .] 0]
    dict for {fence units} $fence_units {
        if {$unit in $units} { return $fence }
    }
    return {}
}

set fence_cells  [dict create fence_input 0.0 fence_output 0.0 fence_config 0.0]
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
        dict set fence_cells $fence [expr {[dict get $fence_cells $fence] + [dict get $growth $fence] * $area}]
    }
}

set need [dict create]
dict for {fence cells} $fence_cells {
    dict set need $fence [expr {($cells + [dict get $fence_macros $fence]) / $utilization}]
    puts [format "floorplan: %s cells %.0f um2 grown, macros %.0f um2, need %.0f um2" \
        $fence $cells [dict get $fence_macros $fence] [dict get $need $fence]]
}

# ----------------------------------------------------------------------------
# West column and die
# ----------------------------------------------------------------------------

# The configuration fence is the spine east of the column with the turn
# channel. The input and output fences share the column, whose width is
# their need over the core height.
set spine_length [expr {2 * $part_width + $channel + $turn}]
set spine_area   [expr {$spine_length * $spine}]
if {[dict get $need fence_config] > $spine_area} {
    error [format "floorplan: configuration needs %.0f um2, the spine holds %.0f um2" \
        [dict get $need fence_config] $spine_area]
}
set column [snap [expr {([dict get $need fence_input] + [dict get $need fence_output]) / $core_height}] $site_width]

lassign [master_size RM_IHPSG13_2P_256x16_c2_bm_bist] bank_length bank_width
set halo      6.0
set west_strip 12.0
set pair_lane 60.0
set mid_strip [expr {2 * $halo}]
set column_least [expr {4 * $bank_width + $west_strip + 2 * $pair_lane + $mid_strip + 2 * $halo}]
if {$column < $column_least} {
    puts [format "floorplan: column widened from %.2f um to hold its memories" $column]
    set column [snap $column_least $site_width]
}

set die_width [expr {2 * $margin_x + $column + $spine_length}]
set die_area  [expr {$die_width * $die_height}]
set aspect    [expr {$die_width / $die_height}]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2, aspect %.3f, column %.2f um" \
    $die_width $die_height $die_area $aspect $column]

# The outline must stay inside the slot's area and shape.
set area_goal 5000000.0
if {$die_area > $area_goal} {
    error [format "floorplan: die area %.0f um2 exceeds %.0f um2" $die_area $area_goal]
}
if {$aspect < 0.9 || $aspect > 1.1} {
    error [format "floorplan: aspect ratio %.3f lies outside 0.9 to 1.1" $aspect]
}

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

make_kit_tracks
set_routing_layers -signal $signal_layers -clock $signal_layers

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set column_east [expr {$core_x0 + $column}]
set spine_foot  [expr {$core_y0 + $part_height}]
set spine_top   [expr {$spine_foot + $spine}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The column stream runs east through the south row and west through the
# north row. MX and MY both keep the partition's own south edge, with its
# clock, configuration, reset and test pins, on the spine.
set east_x [expr {$column_east + $part_width + $channel}]
set part_places [dict create \
    u_part0 [list $column_east $core_y0   MX] \
    u_part1 [list $east_x      $core_y0   MX] \
    u_part2 [list $east_x      $spine_top MY] \
    u_part3 [list $column_east $spine_top MY]]
foreach part $partitions {
    lassign [dict get $part_places [$part getName]] x y orient
    place_macro -macro_name [$part getName] -location [list $x $y] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Memories on end
# ----------------------------------------------------------------------------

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

# Input region: four columns of two beside u_part0, as two pin-facing
# pairs around north-south logic lanes, the correction table nearest the
# pixel pins. The pixel stream enters through the gap at mid-height.
set column_east_a [expr {$core_x0 + $west_strip + $bank_width}]
set column_west_b [expr {$column_east_a + $pair_lane}]
set column_east_c [expr {$column_west_b + $bank_width + $mid_strip + $bank_width}]
set column_west_d [expr {$column_east_c + $pair_lane}]

set middle_gap  150.0
set column_mid  [expr {$core_y0 + $part_height / 2}]
set memory_top  [expr {$column_mid + $middle_gap / 2}]
set memory_foot [expr {$column_mid - $middle_gap / 2}]

set memory_columns [list \
    [list east $column_east_a] [list west $column_west_b] \
    [list east $column_east_c] [list west $column_west_d]]

set input_memories [concat [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] [instances_of RM_IHPSG13_2P_256x16_c2_bm_bist]]
set slot 0
foreach memory $input_memories {
    lassign [lindex $memory_columns [expr {$slot / 2}]] side edge
    lassign [master_size [[$memory getMaster] getName]] length width
    set x [expr {$side eq "east" ? $edge - $width : $edge}]
    set y [expr {$slot % 2 == 0 ? $memory_foot - $length : $memory_top}]
    stand_on_end $memory $side [snap $x 0.005] [snap $y 0.005]
    incr slot
}

# Output region: the result store on end against u_part3, pins west,
# with room below it for res_store and the repeaters of u_part3's outputs.
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] store_length store_width
set store_east_strip 25.0
set store_lane 60.0
set store [lindex [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set store_x [expr {$column_east - $store_east_strip - $store_width}]
set store_y [expr {$core_y1 - 20.0 - $store_length}]
stand_on_end $store west [snap $store_x 0.005] [snap $store_y 0.005]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10.0

# The channel between the partition columns holds no top cells outside
# the spine, so each hop there stays register to register. The turn
# channel holds rows only beside the partitions' side bands, where its
# repeaters stand. Rows elsewhere would lie beyond every spare group's
# reach and hold nothing.
set channel_x0 [expr {$column_east + $part_width}]
set channel_x1 [expr {$channel_x0 + $channel}]
set turn_x0    [expr {$column_east + 2 * $part_width + $channel}]
set turn_band  240.0
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set in_channel [expr {$x0 >= $channel_x0 - 0.005 && $x1 <= $channel_x1 + 0.005 && ($y1 <= $spine_foot + 0.005 || $y0 >= $spine_top - 0.005)}]
    set in_turn [expr {$x0 >= $turn_x0 - 0.005 && ($y1 <= $spine_foot - $turn_band + 0.005 || $y0 >= $spine_top + $turn_band - 0.005)}]
    if {$in_channel || $in_turn} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed rows taken out of the channels"
create_blockage -region [list $channel_x0 $core_y0 $channel_x1 $spine_foot]
create_blockage -region [list $channel_x0 $spine_top $channel_x1 $core_y1]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin is on the west edge: the pixel bus in the memories' gap,
# the clock, reset and test pins at the spine, the candidate bus in the
# output region's north strip.
set spine_mid [expr {($spine_foot + $spine_top) / 2}]
place_pin -pin_name clk -layer Metal3 -location [list 0 [snap $spine_mid 0.42]] -force_to_die_boundary

set output_strip_x [expr {$column_east - $store_east_strip - $store_width - $halo - $store_lane}]
set output_north   [expr {$core_y1 - ([dict get $need fence_output] - ($column_east - $output_strip_x) * ($core_y1 - $spine_top)) / ($output_strip_x - $core_x0)}]
set output_north   [expr {$core_y0 + floor(($output_north - $core_y0) / $row_height) * $row_height}]

set pixel_pins [concat {pix_valid pix_first pix_last pix_busy} [lmap p [get_ports {pix_data[*]}] { get_name $p }]]
set control_pins {rst_n scan_en test_mode}
set candidate_pins [lmap p [get_ports {cand_*}] { get_name $p }]

set_io_pin_constraint -pin_names $pixel_pins     -region "left:[expr {$memory_foot + 5}]-[expr {$memory_top - 35}]"
set_io_pin_constraint -pin_names $control_pins   -region "left:[expr {$spine_foot + 5}]-[expr {$spine_top - 5}]"
set_io_pin_constraint -pin_names $candidate_pins -region "left:[expr {$output_north - 30}]-[expr {$core_y1 - 50}]"
set_io_pin_constraint -pin_names [lmap p [get_ports {scan_in[*] scan_out[*]}] { get_name $p }] -region "left:*"
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 \
    -exclude top:* -exclude bottom:* -exclude right:*

# ----------------------------------------------------------------------------
# Scan pin bands
# ----------------------------------------------------------------------------

# Each band holds its eight pins eight Metal3 tracks apart, just above its
# functional bus.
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
place_scan_band $scan_inputs  $pixel_pins 0
place_scan_band $scan_outputs $candidate_pins 0

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# The output fence is the column's north strip and an east strip down to
# the spine, which holds the result store and the repeaters of u_part3's
# outputs. The input fence is the rest of the column. The configuration
# fence is the spine east of the column and the turn channel.
set fence_boxes [dict create \
    fence_input  [list \
        [list $core_x0 $core_y0 $column_east $spine_top] \
        [list $core_x0 $spine_top $output_strip_x $output_north]] \
    fence_output [list \
        [list $core_x0 $output_north $column_east $core_y1] \
        [list $output_strip_x $spine_top $column_east $output_north]] \
    fence_config [list \
        [list $column_east $spine_foot $core_x1 $spine_top] \
        [list $turn_x0 [expr {$spine_foot - $turn_band}] $core_x1 $spine_foot] \
        [list $turn_x0 $spine_top $core_x1 [expr {$spine_top + $turn_band}]]]]

set dbu [$block getDbUnitsPerMicron]
dict for {fence boxes} $fence_boxes {
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType INCLUSIVE
    set area 0.0
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { expr {int(round($value * $dbu))} }]
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $fence]
    set count 0
    foreach inst [$block getInsts] {
        if {[fence_of $inst] eq $fence} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "floorplan: %s holds %d cells in %d boxes, %.0f um2" $fence $count [llength $boxes] $area]
}

save_stage $build_dir 1_floorplan
