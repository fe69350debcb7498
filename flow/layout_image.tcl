source [file join [file dirname [info script]] setup.tcl]
set image_odb $build/8_place.odb
set image_png $build/8_place.png
if {[info exists ::env(TJB_IMAGE)] && $::env(TJB_IMAGE) eq "final"} {
    set image_odb $build/final/tjb.odb
    set image_png $build/final/tjb.png
}
open_database $image_odb

# PLACED LAYOUT PICTURE
# Cells and macros without wires. The lane registers are highlighted, so the slices
# show against the logic placed around them.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -name "u_mac_array.g_lane*" -type Inst -highlight 2
    select -name "u_graph.g_lane*" -type Inst -highlight 4
    gui::clear_selections
    gui::fit
    save_image -width 1600 $image_png

    # SMALL PICTURE
    # Only the macros, the outline and the lane highlights are drawn. The other cells
    # come out as noise at this width and would make the file about five times larger.
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    save_image -width 800 [file rootname $image_png]_small.png
} false
