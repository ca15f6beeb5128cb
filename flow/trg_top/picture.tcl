# ============================================================================
# picture.tcl : layout picture of a saved stage of the top level
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_lef $::env(PART_LEF)
read_def $::env(DEF)

# Cells, macros and the top metals of the grid
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Layers/TopMetal2" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Pin Names" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    save_image -resolution [expr {$width / 2400}] $::env(PICTURE)
}

# The viewer runs the drawing and closes again.
gui::show draw_picture false
