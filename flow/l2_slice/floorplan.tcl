source $::env(FLOW_DIR)/l2_slice/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_verilog $build/synth.v
link_design l2_slice
set ::scan_enable_free 1
read_sdc $constraints/l2_slice.func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * $::dbu)}] }

# SIZES
# Width: 17 macro columns, nine 8 um pin channels and a 2 um margin at each
# end. Height: the macro and cell area at 52% utilization over that width.
set channel 8.0
set margin 2.0
set utilization 0.52
set data_macros [get_cells -filter "ref_name == fakeram_256x128"]
set tag_macros [get_cells -filter "ref_name == fakeram_256x64"]
if {[llength $data_macros] != 16 || [llength $tag_macros] != 2} {
    error "expected 16 data and 2 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}
set data_master [[$block findInst [get_full_name [lindex $data_macros 0]]] getMaster]
set macro_width [expr {[$data_master getWidth] / double($dbu)}]
set row_height [expr {[$data_master getHeight] / double($dbu)}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site [[[[ord::get_db] findMaster INVx1_ASAP7_75t_R] getSite] getName]
# Sizes are rounded up to 0.432 um in x (sites of 54 nm and tracks of 36
# and 48 nm) and 2.16 um in y (rows of 270 nm and M4 tracks of 48 nm), so
# the macros and pins land on tracks.
set width [expr {17 * $macro_width + 9 * $channel + 2 * $margin}]
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {($macro_area + $cell_area) / $utilization / $width}]
set height [expr {ceil($height / 2.16) * 2.16}]
puts [format "SIZES macro area %.0f um2, cell area %.0f um2, die %.3f x %.3f um" $macro_area $cell_area $width $height]

# The macro row divides the rest between a south band (crossbar side,
# 40 parts) and a north band (core side, 22 parts), by the cell area of the
# units that each holds.
set south_band [expr {round(($height - $row_height) * 40.0 / 62.0 / 2.16) * 2.16}]
set row_bottom $south_band
set row_top [expr {$row_bottom + $row_height + 0.48}]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform/openRoad/make_tracks.tcl
configure_layout

# MACROS
# Columns from west to east: quarters 0 and 1, the tag column, quarters 2 and
# 3, with the four ways of a quarter side by side. Pins are on the west edge,
# so the first macro of each pair is mirrored and the pair faces a shared
# channel. The tag column faces west into its own channel.
proc macro_index {name} {
    # u_data_q<quarter>_w<way> holds quarter q of way w
    if {![regexp {u_data_q(\d+)_w(\d+)} $name -> quarter way]} {
        error "no quarter and way in $name"
    }
    return [list $way $quarter]
}
set columns {}
foreach cell $data_macros {
    lassign [macro_index [get_full_name $cell]] way quarter
    dict set columns [expr {$quarter < 2 ? 4 * $quarter + $way : 4 * $quarter + $way + 1}] [get_full_name $cell]
}
set x $margin
for {set column 0} {$column < 17} {incr column} {
    if {$column == 8} {
        set x [expr {$x + $channel}]
        set names [lsort [lmap cell $tag_macros {get_full_name $cell}]]
        place_macro -macro_name [lindex $names 0] -location [list $x $row_bottom] -orientation R0 -exact
        # Both tag macros have pins within 50 nm of their ends, so the upper
        # one stands 0.48 um (ten M4 tracks) higher to give the wires room.
        place_macro -macro_name [lindex $names 1] -location [list $x [expr {$row_bottom + $row_height / 2 + 0.48}]] -orientation R0 -exact
        set x [expr {$x + $macro_width}]
        continue
    }
    set pair_position [expr {($column < 8 ? $column : $column - 9) % 2}]
    if {$pair_position == 1} {
        set x [expr {$x + $channel}]
    }
    set orientation [expr {$pair_position == 0 ? "MY" : "R0"}]
    place_macro -macro_name [dict get $columns $column] -location [list $x $row_bottom] -orientation $orientation -exact
    set x [expr {$x + $macro_width}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS
# A 1 um halo around the macro row, and no cells in the 2 um margins at the
# ends, whose rows are too short for taps.
set halo 1.0
set data_top [expr {$row_bottom + $row_height}]
create_blockage -region [list 0 [expr {$row_bottom - $halo}] [expr {$margin + $halo}] [expr {$data_top + $halo}]]
create_blockage -region [list [expr {$width - $margin - $halo}] [expr {$row_bottom - $halo}] $width [expr {$data_top + $halo}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
        [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]
}

# TAPS
# Channel rows are 6 um long, so the least row width is lowered to keep
# their taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 1

# TOP BANDS
# A third of the M6 tracks are left to the top, split between the two cell
# bands by their heights and laid against the die edges, so that the slice
# keeps M6 over its macro row and beside it.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [expr {[$m6 getPitch] / double($dbu)}]
set band_tracks [expr {int(ceil($height / $m6_pitch / 3.0))}]
set band_height [expr {$band_tracks * $m6_pitch}]
set north_band [expr {$height - $row_top}]
set south_top [expr {$band_height * $south_band / ($south_band + $north_band)}]
set north_bottom [expr {$height - ($band_height - $south_top)}]
set top_bands [list [list 0 0 $width $south_top] [list 0 $north_bottom $width $height]]
foreach band $top_bands {
    lassign $band x0 y0 x1 y1
    odb::dbObstruction_create $block $m6 [um $x0] [um $y0] [um $x1] [um $y1]
}
puts [format "TOP BANDS %d M6 tracks, south 0 to %.3f um, north %.3f to %.3f um" $band_tracks $south_top $north_bottom $height]

# SCAN FLOPS
swap_scan_flops scan_en

# POWER GRID
source $::env(FLOW_DIR)/l2_slice/pdn.tcl

# PINS
# Core port on the north edge, crossbar and register port on the south edge,
# both on M5. The clock sits in the middle of the south edge, and each
# chain's scan pins at the ends of its quarter of the width.
set pin_layer M5
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$width / 2}] 0] -force_to_die_boundary
for {set chain 0} {$chain < 4} {incr chain} {
    set start [expr {$width * $chain / 4.0 + 4.0}]
    set end [expr {$width * ($chain + 1) / 4.0 - 4.0}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list $start 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -location [list $end 0] -force_to_die_boundary
}
constrain_pin_sides
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 0.192

save_stage floorplan
