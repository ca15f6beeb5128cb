# ============================================================================
# pdn.tcl : power grid and supply pins of the top level
# ============================================================================

source flow/trg_top/setup.tcl

read_db $build_dir/1_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partition keep-outs
# ----------------------------------------------------------------------------

# The top crosses partitions on TopMetal2 only. TopMetal1 is closed over them
# while the grid is built and opened again, since the partition's own
# abstract then keeps the router off it.
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trg_part"} continue
    set box [$inst getBBox]
    lappend keep_outs [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# TopMetal2 runs east to west over the whole die, partitions included, with
# ten pairs of 6 um (60 um a net); the first pair lies over the spine.
define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 75.6  -offset 10.0 -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -spacing 6.0 -pitch 116.0 -offset 6.0  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Memories on end
# ----------------------------------------------------------------------------

# Turned on end, the memories' Metal4 supply stripes run east to west, so
# upright TopMetal1 straps cross them and reach down by stacked vias.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -halo 4.0 -grid_over_boundary
add_pdn_stripe -grid memory -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid memory -layers {Metal4 TopMetal1}
add_pdn_connect -grid memory -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells {trg_part} -halo 2.0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
}

# ----------------------------------------------------------------------------
# Narrow stripes beside the straps
# ----------------------------------------------------------------------------

# The grid builder can close a memory's straps with a narrow TopMetal2
# stripe. One that runs more than 50 um along a strap of the other net at
# less than 5 um breaks TM2.bR, which the technology LEF leaves out, so it
# is taken out, and the grid check below shows that every shape still
# reaches its straps.
proc narrow_stripes_beside_straps {layer_name strap_width space run} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set strap_width [ord::microns_to_dbu $strap_width]
    set space [ord::microns_to_dbu $space]
    set run   [ord::microns_to_dbu $run]
    set straps {}
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                if {min([$wire getDX], [$wire getDY]) >= $strap_width} { lappend straps [list $net $wire] }
            }
        }
    }
    set found {}
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                if {min([$wire getDX], [$wire getDY]) >= $strap_width || [$wire getDX] < [$wire getDY]} continue
                foreach strap $straps {
                    lassign $strap other box
                    if {$other eq $net} continue
                    set overlap [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
                    set gap [expr {max([$wire yMin] - [$box yMax], [$box yMin] - [$wire yMax])}]
                    if {$overlap > $run && $gap < $space} { lappend found $wire }
                }
            }
        }
    }
    foreach wire [lsort -unique $found] {
        puts [format "pdn: narrow %s stripe taken out at y %.2f um" $layer_name [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
        odb::dbSBox_destroy $wire
    }
}
narrow_stripes_beside_straps TopMetal2 6.0 5.0 50.0

# ----------------------------------------------------------------------------
# Supply pins at the strap ends
# ----------------------------------------------------------------------------

# The pins are only the ends of the straps at the die edges, so that the drop
# along every strap is counted: TopMetal2 west and east, TopMetal1 south and north.
# A strap end that a memory's keep-out cuts short gets a pin no longer than
# its wire.
set pin_depth 10.0

proc add_strap_end_pins {net layer_name depth} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set full_depth [ord::microns_to_dbu $depth]
    set bterm [odb::dbBTerm_create $net "[$net getName]_[string tolower $layer_name]"]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
            set length [expr {max([$wire getDX], [$wire getDY])}]
            set depth  [expr {min($full_depth, $length)}]
            set ends {}
            if {[$wire xMin] == [$die xMin]} { lappend ends [list [$wire xMin] [$wire yMin] [expr {[$wire xMin] + $depth}] [$wire yMax]] }
            if {[$wire xMax] == [$die xMax]} { lappend ends [list [expr {[$wire xMax] - $depth}] [$wire yMin] [$wire xMax] [$wire yMax]] }
            if {[$wire yMin] == [$die yMin]} { lappend ends [list [$wire xMin] [$wire yMin] [$wire xMax] [expr {[$wire yMin] + $depth}]] }
            if {[$wire yMax] == [$die yMax]} { lappend ends [list [$wire xMin] [expr {[$wire yMax] - $depth}] [$wire xMax] [$wire yMax]] }
            foreach end $ends {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer {*}$end
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
    }
    puts "pdn: $count supply pins of [$net getName] on $layer_name"
}

foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    add_strap_end_pins $net TopMetal2 $pin_depth
    add_strap_end_pins $net TopMetal1 $pin_depth
}

# Every supply shape, the memories' and partitions' pins among them, reaches the straps.
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "pdn: $net has shapes that do not reach its straps"
    }
}

save_stage $build_dir 2_pdn
