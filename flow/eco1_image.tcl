source [file join [file dirname [info script]] setup.tcl]
set eco $::env(TJB_ECO_BUILD)
open_database $eco/final/tjb.odb

# ECO 1 PICTURE
# The new registers, gates and hold buffers are highlighted on the placed cells, so
# their places beside the frame, the ingest logic and the jet output registers show
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -name "eco1_*" -type Inst -highlight 1
    select -name "*damaged*" -type Inst -highlight 1
    select -name "u_jet_sort.data_q?52?*" -type Inst -highlight 1
    gui::clear_selections
    gui::fit
    save_image -width 1600 $eco/final/tjb.png
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    save_image -width 800 $eco/final/tjb_small.png
} false
