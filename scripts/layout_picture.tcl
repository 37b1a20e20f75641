# Layout picture and congestion map of a database, for the run records
# openroad -no_splash -exit scripts/layout_picture.tcl with PICTURE_ODB, PICTURE_PNG, optional PICTURE_RUDY
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution 0.15 $::env(PICTURE_PNG)

    if {[info exists ::env(PICTURE_RUDY)]} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
        save_image -resolution 0.15 $::env(PICTURE_RUDY)
    }
}

read_db $::env(PICTURE_ODB)
gui::show "draw_picture" false
