read_db $::env(PICTURE_ODB)

# wires only once routed, and then without power and fill
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set die [ord::get_die_area]
gui::set_display_controls "Nets/*" visible $routed
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $die -width 1400 $::env(PICTURE_PNG)
