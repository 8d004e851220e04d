# openroad -exit: PLATFORM_DIR, IMAGE_DEF and IMAGE_PNG from the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram_256x*.lef] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

proc draw_layout {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true

    # The rails on M1 and M2 would hide the cells.
    foreach layer {M1 V1 M2 V2} {
        gui::set_display_controls "Layers/$layer" visible false
    }

    # IMAGE_PIXELS across, 1,600 unless given
    set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1600}]
    set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
    save_image -resolution [expr {$width / double($pixels)}] $::env(IMAGE_PNG)
}

# The window is drawn off-screen (QT_QPA_PLATFORM=offscreen) and closed again.
gui::show draw_layout false
