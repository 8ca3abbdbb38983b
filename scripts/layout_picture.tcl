# Layout picture of a database, for the README
# openroad -no_init -exit scripts/layout_picture.tcl with DB and PICTURE set

read_db $::env(DB)
set ::picture $::env(PICTURE)
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution 0.2 $::picture
} false
