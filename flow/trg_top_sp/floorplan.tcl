# ============================================================================
# floorplan.tcl : die, regions, macros and pins of the single-port top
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

# The channel is the specification's 30 um at most, in whole sites.
set channel [expr {floor(30.0 / $site_width + 1e-9) * $site_width}]
set spine   [expr {24 * $row_height}]

set die_height    [expr {2 * $margin_y + $spine + $part_height}]
set core_height   [expr {$die_height - 2 * $margin_y}]
set region_height [expr {$core_height - $spine}]

# ----------------------------------------------------------------------------
# Fence needs from cell and macro area
# ----------------------------------------------------------------------------

# Flops count at the size of their scan twins. Each fence's cells grow by
# what the routed 4:1 derivative's fences grew over their synthesized
# cells: repair, clock, hold, port and spare cells added 55% in the input
# fence, 85% in the output fence and 80% in the configuration fence. The
# released script's 11% came from 2.0 and would leave the input fence
# about six points over its target once routed.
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

set fence_area   [dict create fence_input 0.0 fence_output 0.0 fence_config 0.0]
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
        dict set fence_area $fence [expr {[dict get $fence_area $fence] + [dict get $growth $fence] * $area}]
    }
}

set need [dict create]
dict for {fence area} $fence_area {
    dict set need $fence [expr {($area + [dict get $fence_macros $fence]) / $utilization}]
    puts [format "floorplan: %s cells %.0f um2 grown by %.2f, macros %.0f um2, need %.0f um2 at %.0f%%" \
        $fence $area [dict get $growth $fence] [dict get $fence_macros $fence] [dict get $need $fence] [expr {100 * $utilization}]]
}

# The input and output fences each hold their region and the spine below
# it out to the middle of the second partition from their side, so a
# region's width w gives a fence of w x (region + spine) plus one and a
# half partitions and a channel of spine.
set spine_share [expr {(1.5 * $part_width + $channel) * $spine}]
proc region_width {fence} {
    global need spine_share region_height spine
    expr {([dict get $need $fence] - $spine_share) / ($region_height + $spine)}
}
set input_need  [region_width fence_input]
set output_need [region_width fence_output]
puts [format "floorplan: spine share of each side fence %.0f um2, region and spine %.2f um tall" \
    $spine_share [expr {$region_height + $spine}]]

# The memories on end stand in three columns: a pin-facing pair around a
# logic lane and a third column facing u_part0 across a second lane. A
# west strip takes a tenth of the width that the columns leave, the back
# to back columns two halos, and the lanes the rest. Each lane keeps at
# least the 60 um, halos included, that routed the folded top's columns
# without overflow.
lassign [master_size RM_IHPSG13_1P_256x16_c2_bm_bist] bank_length bank_width
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] table_length table_width
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] store_length store_width
set column_width [expr {max($bank_width, $table_width)}]
set halo         6.0
set back_strip   [expr {2 * $halo}]
set west_share   0.10
set least_lane   60.0
set input_least  [expr {3 * $column_width + (2 * $least_lane + $back_strip) / (1 - $west_share)}]

# The output region stays at its floor as released: the result store on
# end with its logic lane and east strip.
set store_east_strip 25.0
set output_width 244.8
puts [format "floorplan: output region held at %.1f um, the netlist asks %.1f um" $output_width $output_need]

set input_width [snap $input_need $site_width]
if {$input_width < $input_least} {
    error [format "floorplan: input region of %.2f um is narrower than its memory columns and lanes need, %.2f um" \
        $input_width $input_least]
}

set die_width [expr {2 * $margin_x + $input_width + 4 * $part_width + 3 * $channel + $output_width}]
set die_width [snap $die_width $site_width]
set die_area  [expr {$die_width * $die_height}]

puts [format "floorplan: input region %.2f um (need %.2f, memory columns and lanes %.2f)" \
    $input_width $input_need $input_least]
puts [format "floorplan: die %.2f x %.2f um = 2 x %.2f + %.2f + 4 x %.2f + 3 x %.2f + %.2f, %.0f um2" \
    $die_width $die_height $margin_x $input_width $part_width $channel $output_width $die_area]

set area_goal 4600000.0
if {$die_area > $area_goal} {
    error [format "floorplan: die area %.0f um2 exceeds %.0f um2" $die_area $area_goal]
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

set table [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set banks [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $table] != 1 || [llength $banks] != 7} {
    error "floorplan: [llength $table] correction tables and [llength $banks] frame store banks, 1 and 7 expected"
}

# Input region, west to east: a strip by the pins, the first column with
# its pins east, the first lane, the second column with its pins west back
# to back with the third, whose pins face the second lane and u_part0.
set logic_free [expr {$input_width - 3 * $column_width}]
set west_strip [expr {$west_share * $logic_free}]
set lane       [expr {($logic_free - $west_strip - $back_strip) / 2}]

set column_east_a [expr {$margin_x + $west_strip + $column_width}]
set column_west_b [expr {$column_east_a + $lane}]
set column_east_c [expr {$column_west_b + 2 * $column_width + $back_strip}]
puts [format "floorplan: west strip %.2f um, lanes %.2f um, columns %.2f um, back to back %.2f um" \
    $west_strip $lane $column_width $back_strip]

# The pixel bus enters the first lane through a gap in the first column at
# the released pins' height, the middle of the partitions' height, with
# the correction table below it and one bank above it. The other two
# columns hold one bank on the spine and two under the core's north edge,
# and the gap between reaches up past the first column's gap foot, so the
# pixel height stays open from the pins to u_part0 and the words between
# the lanes cross there.
set middle_gap  120.0
set column_mid  [expr {$part_y + $part_height / 2}]
set memory_top  [expr {$column_mid + $middle_gap / 2}]
set memory_foot [expr {$column_mid - $middle_gap / 2}]

set core_top   [expr {$die_height - $margin_y}]
set south_foot [expr {$part_y + $halo}]
set north_feet [list [expr {$core_top - $halo - 2 * $bank_length - $back_strip}] [expr {$core_top - $halo - $bank_length}]]
set open_gap   [expr {[lindex $north_feet 0] - $memory_foot}]
if {$table_length > $memory_foot - $part_y - $halo} {
    error [format "floorplan: the correction table needs %.2f um below the pixel gap, %.2f um are left" \
        [expr {$table_length + $halo}] [expr {$memory_foot - $part_y}]]
}
if {$open_gap < $least_lane} {
    error [format "floorplan: the memory columns leave %.2f um open at the pixel pins' height, %.2f um needed" \
        $open_gap $least_lane]
}
puts [format "floorplan: pixel gap %.2f to %.2f um, open through every column to %.2f um" \
    $memory_foot $memory_top [lindex $north_feet 0]]

set places [list \
    [list [lindex $table 0] east $column_east_a [expr {$memory_foot - $table_length}]] \
    [list [lindex $banks 0] east $column_east_a $memory_top]]
foreach {edge side first} [list $column_west_b west 1 $column_east_c east 4] {
    foreach bank [lrange $banks $first [expr {$first + 2}]] foot [concat $south_foot $north_feet] {
        lappend places [list $bank $side $edge $foot]
    }
}

# Output region: the result store on end in its north-east, pins to the west.
set store [lindex [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set store_x [expr {$die_width - $margin_x - $store_east_strip - $store_width}]
set store_y [expr {$die_height - $margin_y - 20.0 - $store_length}]
lappend places [list $store west [snap $store_x 0.005] [snap $store_y 0.005]]

# Each place gives a column's pin edge and the memory's foot.
foreach place $places {
    lassign $place memory side edge y
    lassign [master_size [[$memory getMaster] getName]] length width
    set x [expr {$side eq "east" ? $edge - $width : $edge}]
    stand_on_end $memory $side [snap $x 0.005] [snap $y 0.005]
    set box [$memory getBBox]
    puts [format "floorplan: %s %s, pins %s, (%.2f %.2f) to (%.2f %.2f)" [$memory getName] [$memory getOrient] $side \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10.0

# Channels hold no top cells above the spine, so the boundary stays register
# to register with its hold repair inside the partitions.
foreach left [lrange $partitions 0 end-1] {
    set x0 [microns [[$left getBBox] xMax]]
    create_blockage -region [list $x0 $part_y [expr {$x0 + $channel}] $die_height]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin comes from the table of the 2.0 top. West pins keep
# their places. East pins move to the new east edge at their heights.
# South pins move with the die's center line by a whole number of Metal2
# tracks, so clk stays on the center line and the others keep their
# order and pitches beside it. The database calls the DEF's FIXED status
# FIRM.
set dbu [$block getDbUnitsPerMicron]
set table_file [open flow/trg_top/pins_2.0.txt]
set pin_rows {}
foreach line [split [read $table_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend pin_rows $line
}
close $table_file

set released_east [tcl::mathfunc::max {*}[lmap row $pin_rows { lindex $row 4 }]]
set clock_row [lsearch -exact -inline -index 0 $pin_rows clk]
set released_center [expr {([lindex $clock_row 2] + [lindex $clock_row 4]) / 2}]
set center_x     [snap [expr {$die_width / 2}] 0.48]
set east_shift   [expr {int(round($die_width * $dbu)) - $released_east}]
set center_shift [expr {int(round($center_x * $dbu)) - $released_center}]
puts [format "floorplan: east pins move %.2f um, south pins %.2f um, clk at %.2f um" \
    [expr {$east_shift / double($dbu)}] [expr {$center_shift / double($dbu)}] $center_x]

set held [dict create west 0 east 0 south 0]
foreach row $pin_rows {
    lassign $row name layer x0 y0 x1 y1 pin_status
    if {[$block findBTerm $name] eq "NULL"} {
        error "floorplan: the pin table's $name is not a port of the netlist"
    }
    if {$x0 == 0} {
        set side west
    } elseif {$x1 == $released_east} {
        set side east
        incr x0 $east_shift
        incr x1 $east_shift
    } elseif {$y0 == 0} {
        set side south
        incr x0 $center_shift
        incr x1 $center_shift
    } else {
        error "floorplan: the pin table's $name lies on no west, east or south edge"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
        -pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    set pin_status [string map {FIXED FIRM} $pin_status]
    foreach bpin [[$block findBTerm $name] getBPins] { $bpin setPlacementStatus $pin_status }
    dict incr held $side
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact -index 0 $pin_rows [$port getName]] < 0} {
        error "floorplan: port [$port getName] has no place in the pin table"
    }
}
puts "floorplan: signal pins from the 2.0 table, [dict get $held west] west, [dict get $held east] east, [dict get $held south] south"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Replaced before the grid is built, with the enable on every flop
swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Every top unit's cells stay in its fence. The configuration unit takes
# the middle of the spine, between the center lines of the second and
# third partitions. The input and output fences are their regions with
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
set spine_top  [microns [[[lindex $partitions 0] getBBox] yMin]]

set fence_boxes [dict create \
    fence_input  [list [list $core_x0 $spine_top $first_west $core_y1] [list $core_x0 $core_y0 $west_line $spine_top]] \
    fence_output [list [list $last_east $spine_top $core_x1 $core_y1] [list $east_line $core_y0 $core_x1 $spine_top]] \
    fence_config [list [list $west_line $core_y0 $east_line $spine_top]]]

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
    set planned [expr {([dict get $fence_area $fence] + [dict get $fence_macros $fence]) / $area}]
    puts [format "floorplan: %s holds %d cells in %d boxes, %.0f um2, %.1f%% with grown cells" \
        $fence $count [llength $boxes] $area [expr {100 * $planned}]]
}

save_stage $build_dir 1_floorplan
