# ============================================================================
# picture.tcl : layout picture of a saved stage of the top level
# ============================================================================

source flow/trg_top/setup.tcl

set stage $::env(PICTURE_STAGE)
read_physical_views $srams [list $part_lef]
read_def $build_dir/$stage.def

# Cells, macros and the TopMetal2 straps
proc draw_picture {file} {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/TopMetal2" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Pin Names" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    save_image -resolution [expr {$width / 2400}] $file
}

# The viewer draws the picture and closes again.
gui::show "draw_picture [file normalize $build_dir/$stage.png]" false
