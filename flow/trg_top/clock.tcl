# ============================================================================
# clock.tcl : H-tree, region trees and timing repair of the top level
# ============================================================================

source flow/trg_top/setup.tcl
source flow/common/hold_margin.tcl
source flow/common/memory_clocks.tcl
source flow/common/port_budgets.tcl
source tools/layout_hooks.tcl
source tools/route_hooks.tcl

load_stage $build_dir 3_3_place {slow fast} $srams $sdc $part_libs
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc middle_x {box} { microns [expr {([$box xMin] + [$box xMax]) / 2}] }

# A tree buffer stands FIRM in the row nearest to y that reaches x, so the
# later placement steps work around it.
proc tree_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set x_dbu [ord::microns_to_dbu $x]
    set y_dbu [ord::microns_to_dbu $y]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x_dbu && $x_dbu < [$box xMax]} {
            lappend rows [list [expr {abs([$box yMin] - $y_dbu)}] $row]
        }
    }
    set row   [lindex [lsort -integer -index 0 $rows] 0 1]
    set site  [[$row getSite] getWidth]
    set x_dbu [expr {(($x_dbu - [[$inst getMaster] getWidth] / 2) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x_dbu [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

proc tree_net {name driver} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    return $net
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# A partition's tap is its clk pin, a region's tap the middle of the
# region's south edge.
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == trg_part"] { get_full_name $cell }]]
set first_box  [[$block findInst [lindex $partitions 0]] getBBox]
set last_box   [[$block findInst [lindex $partitions end]] getBBox]
set spine_foot [microns [$core yMin]]
set spine_top  [microns [$first_box yMin]]

set taps [list [list input [expr {([microns [$core xMin]] + [microns [$first_box xMin]]) / 2}]]]
foreach part $partitions {
    lappend taps [list $part [middle_x [[[$block findInst $part] findITerm clk] getBBox]]]
}
lappend taps [list output [expr {([microns [$last_box xMax]] + [microns [$core xMax]]) / 2}]]

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

# The root stands on the die's center line just above the clk pin.
# Neighboring taps are paired from west to east, each pair under one
# branch buffer midway between them, and each tap has a buffer of its own
# below it, so that every tap is three buffers from the pin. A branch
# buffer also drives a spine tap beside it, since the top's registers in
# the spine lie too far from either region's tap.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set root_y   [expr {$spine_foot + 1 * $row_height}]
set branch_y [expr {($spine_foot + $spine_top) / 2}]
set tap_y    [expr {$spine_top - 2 * $row_height}]

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set sinks [lmap iterm [$clock_net getITerms] { set iterm }]
set root [tree_buffer clock_root_buffer sg13g2_buf_16 [middle_x [$clock_port getBBox]] $root_y]
foreach iterm $sinks { $iterm disconnect }
[$root findITerm A] connect $clock_net
set trunk [tree_net clock_trunk $root]
set tree_nets [list $trunk]

set tap_nets [dict create]
set spine_taps {}
foreach {west east} $taps {
    lassign $west west_name west_x
    lassign $east east_name east_x
    set branch_x [expr {($west_x + $east_x) / 2}]
    set branch [tree_buffer clock_branch_buffer_$west_name sg13g2_buf_16 $branch_x $branch_y]
    [$branch findITerm A] connect $trunk
    set branch_net [tree_net clock_branch_$west_name $branch]
    lappend tree_nets $branch_net

    lappend spine_taps [list spine_$west_name $branch_x]
    foreach tap [list $west $east [lindex $spine_taps end]] {
        lassign $tap name x
        set y [expr {$name in {input output} ? $root_y : $tap_y}]
        set buffer [tree_buffer clock_tap_buffer_$name sg13g2_buf_8 $x $y]
        [$buffer findITerm A] connect $branch_net
        dict set tap_nets $name [tree_net clock_tap_$name $buffer]
    }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# A partition hangs on its own tap. The top's clock pins hang on the tap of
# the region that holds them, or in the spine on the nearest spine tap.
set input_east  [microns [$first_box xMin]]
set output_west [microns [$last_box xMax]]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set x    [middle_x $box]
    if {[[$inst getMaster] getName] eq "trg_part"} {
        set tap [$inst getName]
    } elseif {$x < $input_east} {
        set tap input
    } elseif {$x > $output_west} {
        set tap output
    } else {
        set nearest [lindex [lsort -real -index 1 [lmap spine $spine_taps {
            list [lindex $spine 0] [expr {abs([lindex $spine 1] - $x)}]
        }]] 0]
        set tap [lindex $nearest 0]
    }
    $iterm connect [dict get $tap_nets $tap]
}

# A spine tap without sinks is taken out again.
dict for {name net} $tap_nets {
    if {[llength [$net getITerms]] == 1} {
        set buffer [$block findInst clock_tap_buffer_$name]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        dict unset tap_nets $name
    }
}

# The trunk and branches run on the two top metals, TopMetal2 along the
# spine and TopMetal1 down to the buffers.
keep_net_layers TopMetal1-TopMetal2 [lmap net $tree_nets { $net getName }]
dict for {name net} $tap_nets {
    puts "clock: tap $name drives [expr {[llength [$net getITerms]] - 1}] pins"
}

# ----------------------------------------------------------------------------
# Region trees
# ----------------------------------------------------------------------------

# The nets behind the clock gates get their trees first, and the trees of
# the top's taps are then balanced against them. Only the top's own nets are
# named, since the tree builder would otherwise buffer the H-tree again.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set top_taps [lsearch -all -inline -not [dict keys $tap_nets] u_part*]
set top_tap_nets [lmap name $top_taps { [dict get $tap_nets $name] getName }]

set_propagated_clock [all_clocks]
set tree_options {
    -root_buf sg13g2_buf_16
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -sink_clustering_size 6
}

# The derivative drives its clusters from the smallest buffer that keeps
# the slew at the clock pins. The 2.1 top drove clusters of 32 to 71 um
# from buffers of size 8 and 16, which took 3.0 mW. Its clusters span at
# most 60 um, as the partition's do, so that a small leaf buffer keeps
# room for two more flops on the long spine leaves.
lappend tree_options {*}[dict get {
    trg_top     {}
    trg_top_160 {}
    trg_top_lp  {-sink_clustering_buffer sg13g2_buf_2 -sink_clustering_max_diameter 60}
    trg_top_sp  {-sink_clustering_buffer sg13g2_buf_2 -sink_clustering_max_diameter 60}
    trg_top_bist {-sink_clustering_buffer sg13g2_buf_2 -sink_clustering_max_diameter 60}
} $level]
set max_skew 0.15
build_clock_tree $max_skew -clk_nets $gated_nets {*}$tree_options
build_clock_tree $max_skew -clk_nets $top_tap_nets {*}$tree_options
if {$level eq "trg_top_bist"} {
    join_bist_clock_pins $srams
}
set_propagated_clock [all_clocks]
plan_memory_clocks $memory_clock_leads $memory_clock_spread

# ----------------------------------------------------------------------------
# Region trees against the partition's
# ----------------------------------------------------------------------------

# Rising arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2}
}

# Clock pins below a tap, through the tree's buffers and the clock gates
proc tree_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_|slgcp)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# Mean delay from a tap's buffer to the clock pins below it
proc tree_delay {tap corner} {
    set buffer [[ord::get_db_block] findInst clock_tap_buffer_$tap]
    set pins [tree_sinks [[$buffer findITerm X] getNet]]
    set driver [get_pins clock_tap_buffer_$tap/X]
    set total 0.0
    foreach pin $pins { set total [expr {$total + [pin_arrival $pin $corner]}] }
    expr {$total / [llength $pins] - [pin_arrival $driver $corner]}
}

# The partition's tree delay from its timing view: the mean of the
# shortest and longest clock tree path at the given edge rate
proc partition_tree_delay {lib slew} {
    set text [read [set file [open $lib]]][close $file]
    set clock_pin [string range $text [string first {pin("clk")} $text] end]
    set total 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set table [string range $clock_pin [string first "timing_type : $kind" $clock_pin] end]
        regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $table -> template values
        set template_text [string range $text [string first "lu_table_template($template)" $text] end]
        regexp {index_1\("([^"]*)"\)} $template_text -> index
        set index  [split $index ,]
        set values [split $values ,]
        set delay [lindex $values end]
        for {set k 1} {$k < [llength $index]} {incr k} {
            if {$slew <= [lindex $index $k]} {
                lassign [lrange $index [expr {$k - 1}] $k] x0 x1
                lassign [lrange $values [expr {$k - 1}] $k] y0 y1
                set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        set total [expr {$total + $delay}]
    }
    expr {$total / 2}
}

# The top's trees are made as long as the partition's, so that registers on
# both sides of every boundary are clocked alike. A shorter one gets buffers
# between its tap and its tree until it is within a buffer's delay. The
# delays are taken without derates.
unset_timing_derate
estimate_parasitics -placement
set part_pin [get_pins [lindex $partitions 0]/clk]
set part_slew [get_property $part_pin slew_max_rise]
set target [partition_tree_delay [dict get $part_libs slow] $part_slew]
puts [format "clock: partition tree %.3f ns at slow, tap slew %.3f ns" $target $part_slew]

foreach name $top_taps {
    set buffer [$block findInst clock_tap_buffer_$name]
    lassign [$buffer getLocation] x y
    set delay [tree_delay $name slow]
    set count 0
    while {$delay < $target - 0.08} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$buffer findITerm X] getNet] getName] \
            -buffer_name clock_pad_buffer_$name -net_name clock_pad_$name \
            -location [list [microns $x] [microns $y]]
        incr count
        estimate_parasitics -placement
        set delay [tree_delay $name slow]
    }
    puts [format "clock: tap %s tree %.3f ns at slow, %d pad buffers" $name $delay $count]
}

# ----------------------------------------------------------------------------
# Tap buffers
# ----------------------------------------------------------------------------

# A partition's tap buffer drives the partition's clk pin, the others drive
# a tree's first buffer, a lighter load. Each of these is sized so that its
# delay from its input to its tap comes nearest to that of the partitions'
# tap buffers. The trunk and branches above are balanced by their layout.
proc tap_delay {buffer tap_pin} {
    expr {[pin_arrival $tap_pin slow] - [pin_arrival [get_pins [$buffer getName]/A] slow]}
}
set part_delays [lmap part $partitions {
    tap_delay [$block findInst clock_tap_buffer_$part] [get_pins $part/clk]
}]
set part_delay [expr {[tcl::mathop::+ {*}$part_delays] / [llength $part_delays]}]

foreach name $top_taps {
    set buffer [$block findInst clock_tap_buffer_$name]
    set tries {}
    foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set delay [tap_delay $buffer [get_pins [$buffer getName]/X]]
        lappend tries [list [expr {abs($delay - $part_delay)}] $master $delay]
    }
    lassign [lindex [lsort -real -index 0 $tries] 0] gap master delay
    $buffer swapMaster [[ord::get_db] findMaster $master]
    puts [format "clock: tap %s buffer %s, %.3f ns against %.3f ns of the partitions'" $name $master $delay $part_delay]
}
estimate_parasitics -placement

# The H-tree and the pads stay as they are through every later repair.
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|branch|tap|pad)_buffer} [$inst getName]]} {
        set_dont_touch [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set_dont_touch [[$iterm getNet] getName] }
        }
    }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off asks for a buffer between each port and its logic, and the
# repair takes out buffers that it does not need for timing. Each port's
# buffer is therefore held, and a port that has lost its buffer gets one.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[$port getIoType] eq "INPUT"} {
        set cells [lmap iterm $pins { $iterm getInst }]
    } else {
        set cells [lmap iterm $pins { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    }
    set buffer [lindex $cells 0]
    if {[llength $cells] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
            -buffer_name port_buffer -net_name port_net]
        puts "clock: new buffer [$buffer getName] at port [$port getName]"
    }
    set_dont_touch [$buffer getName]
}

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, which exists only now,
# so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
add_memory_hold_margin $srams
estimate_parasitics -placement

# The top's side of each path into or out of a partition is held to what
# the partition's port budget leaves it, which the partition's timing view
# does not show.
set port_budgets [read_port_budgets [expr {[info exists ::env(PART_BUDGETS)] ? $::env(PART_BUDGETS) : "signoff/$part_level.toml"}] func]
add_port_budgets trg_part $port_budgets slow $budget_margin

# The repair sizes no cell down and keeps edges within 0.6 ns. Left free,
# it shrank the spine's repeaters to the smallest buffer with edges of 0.9
# to 1.4 ns, which sign-off's slow corner, with the wires at their largest
# resistance and capacitance, then missed by 0.27 to 0.33 ns. Holding the
# placement's edge rate of 0.3 ns instead grew the standard-cell area by a
# fifth.
set_max_transition 0.6 [current_design]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design

# The repair sizes, buffers, swaps pins and clones gates, but neither moves
# cells nor rebuilds repeater chains, which carried a unit's inverters up to
# 2.9 mm out of its fence, so that legalization pulled them back across
# the die.
repair_timing -setup -hold -skip_size_down -sequence {size buffer swap clone} -setup_margin $setup_margin -hold_margin $hold_margin
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_clock_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/4_clock_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/4_clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/4_clock_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_clock_electrical.rpt
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

save_stage $build_dir 4_clock
