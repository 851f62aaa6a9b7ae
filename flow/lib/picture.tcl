# ==============================================================================
# picture.tcl
# Layout picture from a DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc save_picture {} {
    gui::fit
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    foreach layer [expr {[info exists ::env(PICTURE_HIDE)] ? $::env(PICTURE_HIDE) : ""}] {
        gui::set_display_controls "Layers/$layer" visible false
    }
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 1000.0}] $::env(PICTURE_PNG)
}

# The picture is drawn in a hidden window, which closes again after it.
gui::show save_picture false
