source [file join [file dirname [info script]] setup.tcl]
open_database $::env(TJB_SYNTH_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINE
# One figure fixes the outline: the synthesized area of cells and macros, which fills
# 54% of the L. It is measured here until the outline is frozen in TJB_OUTLINE_AREA.
if {[info exists ::env(TJB_OUTLINE_AREA)] && $::env(TJB_OUTLINE_AREA) ne ""} {
    set outline_area $::env(TJB_OUTLINE_AREA)
} else {
    set outline_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set outline_area [expr {$outline_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set utilization 0.54
set aspect 1.6
set notch_width_share 0.3
set notch_height_share 0.4
# 2.16 um is a whole number of rows, sites and M4 and M5 tracks
set grid 2.16
set box_area [expr {$outline_area / $utilization / (1.0 - $notch_width_share * $notch_height_share)}]
set height [expr {$grid * round(sqrt($box_area / $aspect) / $grid)}]
set width [expr {$grid * round($aspect * $height / $grid)}]
set notch_x [expr {$grid * round((1.0 - $notch_width_share) * $width / $grid)}]
set notch_y [expr {$grid * round((1.0 - $notch_height_share) * $height / $grid)}]
set margin 1.08
set core_east [expr {$width - $margin}]
set core_north [expr {$height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
    -core_area [list $margin $margin $core_east $margin $core_east $core_notch_y \
        $core_notch_x $core_notch_y $core_notch_x $core_north $margin $core_north]
source $::env(MAKE_TRACKS)
puts [format "outline %.3f x %.3f um, notch at x %.3f y %.3f, for %.1f um2 of cells and macros" \
    $width $height $notch_x $notch_y $outline_area]

# NOTCH KEEP-OUT
# In polygon mode the floorplan obstructs the notch on every layer and blocks it for
# placement, and cuts the rows at its edges. The flow's check confirms all three.

# MACROS
# Every macro has its pins on one edge on M4, west in R0 and east in MY. Each is
# turned so that its pins face the logic it serves, and every stretch of rows beside
# a macro is at least 14 um long, since shorter ones are removed. Macros step on a
# 0.432 um grid in x (sites and M5 tracks) and on the 2.16 um grid in y (M4 tracks).
set halo 2.0
# Rows shorter than 14 um are removed, counted without the endcaps at their ends
set min_row 14.5
set column_grid 0.432
set ram_gap [expr {$min_row + 2 * $halo}]
set ingest_width [expr {$min_row + $halo}]
set lane_mid [expr {$column_grid * round(($margin + $notch_x) / 2.0 / $column_grid)}]

set trk_buf [$block findInst u_trk_buf.u_mem]
set nl_ram0 [$block findInst u_nl_ram0.u_mem]
set nl_ram1 [$block findInst u_nl_ram1.u_mem]
set wt_ram [$block findInst u_wt_ram.u_mem]
set emb_ram [$block findInst u_emb_ram.u_mem]
foreach inst [list $trk_buf $nl_ram0 $nl_ram1 $wt_ram $emb_ram] {
    set size([$inst getName]) [list [expr {[[$inst getMaster] getWidth] / double($dbu)}] \
        [expr {[[$inst getMaster] getHeight] / double($dbu)}]]
}

# The front end is packed from the notch's inner edge westward. Ingest fills the
# column between the track buffer and the edge, where the track pins are. The track
# buffer faces the neighbour lists across a channel that holds the registers of
# both.
lassign $size(u_trk_buf.u_mem) trk_w trk_h
set trk_x [expr {$column_grid * floor(($core_notch_x - $ingest_width - $trk_w) / $column_grid)}]
set trk_y [expr {$grid * floor(($core_north - $trk_h) / $grid)}]
place_macro -macro_name u_trk_buf.u_mem -location [list $trk_x $trk_y] -orientation R0

lassign $size(u_nl_ram0.u_mem) nl_w nl_h
set nl_x [expr {$column_grid * floor(($trk_x - 2 * $halo - $min_row - $nl_w) / $column_grid)}]
set nl0_y [expr {$grid * floor(($core_north - $nl_h) / $grid)}]
set nl1_y [expr {$grid * floor(($nl0_y - $halo - $nl_h) / $grid)}]
place_macro -macro_name u_nl_ram0.u_mem -location [list $nl_x $nl0_y] -orientation MY
place_macro -macro_name u_nl_ram1.u_mem -location [list $nl_x $nl1_y] -orientation MY

# Weight and embedding RAMs sit at the north side of the lane array, as near its
# middle as the front end lets them, so each broadcast runs about half the array each
# way. Their pins face each other across the channel that holds their registers and
# the root of each broadcast. They straddle the line of the notch's south edge: set
# wholly in the north-west leg, they walled off the distance lanes from the front end
# with a 34 um stretch that only M6 crosses, and global routing overflowed there.
lassign $size(u_wt_ram.u_mem) wt_w wt_h
lassign $size(u_emb_ram.u_mem) emb_w emb_h
set ram_y [expr {$grid * round(($notch_y - $wt_h / 2.0) / $grid)}]
set emb_x [expr {$column_grid * floor(min($lane_mid + $ram_gap / 2.0, $nl_x - $emb_w) / $column_grid)}]
set wt_x [expr {$column_grid * floor(($emb_x - $ram_gap - $wt_w) / $column_grid)}]
place_macro -macro_name u_wt_ram.u_mem -location [list $wt_x $ram_y] -orientation MY
place_macro -macro_name u_emb_ram.u_mem -location [list $emb_x $ram_y] -orientation R0
puts [format "RAM channel centre %.2f um west of the lane array's middle" \
    [expr {$lane_mid - ($wt_x + $wt_w + $emb_x) / 2.0}]]

set front_channel [expr {$trk_x - $halo - ($nl_x + $nl_w + $halo)}]
if {$front_channel < $min_row} {
    error [format "the north-west leg is too narrow: %.2f um of rows between the neighbour lists and the track buffer" $front_channel]
}

foreach inst [list $trk_buf $nl_ram0 $nl_ram1 $wt_ram $emb_ram] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-16s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ROWS AND TAPS
# Row pieces shorter than 14 um beside a macro can't hold a tap, so they are removed
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# PINS
# Vertical edges take pins on M4 and horizontal edges on M5. Each group is spread
# evenly over its stretch of edge in bus order.
proc place_pin_row {patterns layer edge from to} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    set step [expr {($to - $from) / double([llength $names])}]
    set position [expr {$from + $step / 2.0}]
    # Each pin sits on a track of its layer, so the router reaches it without a jog.
    # M4 runs east-west and M5 north-south, both on a 48 nm pitch from 12 nm.
    set pitch 0.048
    set offset 0.012
    foreach name $names {
        lassign $edge side coordinate
        set track [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
        switch $side {
            x { place_pin -pin_name $name -layer $layer -location [list $coordinate $track] }
            y { place_pin -pin_name $name -layer $layer -location [list $track $coordinate] }
        }
        set position [expr {$position + $step}]
    }
}
set pin_depth 0.042

place_pin_row {trk_valid trk_first trk_last trk_data*} M4 [list x [expr {$notch_x - $pin_depth}]] \
    [expr {$notch_y + $halo}] [expr {$height - $halo}]
place_pin_row {jet_valid jet_first jet_last jet_data*} M5 [list y $pin_depth] \
    [expr {$notch_x + $halo}] [expr {$width - $halo}]
place_pin_row {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*} M4 \
    [list x $pin_depth] [expr {$notch_y + $halo}] [expr {$height - $halo}]
place_pin_row {scan_en scan_in* scan_out*} M4 [list x $pin_depth] \
    [expr {$notch_y - 24.0}] [expr {$notch_y - $halo}]
place_pin_row {rst_n clk} M5 [list y $pin_depth] [expr {$lane_mid - 2.0}] [expr {$lane_mid + 2.0}]

write_db $build/2_floorplan.odb
