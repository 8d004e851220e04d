# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP SITES
# A 40 um checkerboard of VDD and VSS sites, 37 columns by 11 rows, centred
# on the die. Every M9 pair is centred on a site column, so both nets have
# straps under each site.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_pitch 40.0
set bump_columns 37
set bump_rows 11
set bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# MESH
# M9 runs north-south and M8 east-west, in VDD and VSS pairs of 2 um straps
# 1 um apart, the widest that the rules allow. Offsets place strap centres,
# and the VDD strap of a pair lies west of (or below) the pair's centre. M9
# has six pairs to a site pitch. The M8 pitch is stretched from 10 um so
# that one pair lies in each core-port strip, where it feeds the strip's M5
# straps.
set mesh_width 2.0
set mesh_gap 1.0
set half_pair [expr {($mesh_width + $mesh_gap) / 2}]
set m9_pitch [expr {$bump_pitch / 6}]
set m9_offset [expr {fmod($bump_x - $half_pair, $m9_pitch)}]
set m8_offset [expr {$strip / 2 - $half_pair}]
set m8_span [expr {$die_height - $strip}]
set m8_pitch [expr {$m8_span / round($m8_span / 10.0)}]

# CELL GRID
# M1 and M2 rails, M5 straps in the spine and strips stacked up to M8, and
# M7 straps over the whole die. M6 is left to the signals, whose spine wires
# need it. The M5 and M7 straps repeat 34 times a slice pitch, aligned to
# the slices: M7 in VDD and VSS pairs half a pitch off each slice's middle,
# M5 2.7 um either side of it, so that no M7 strap of one net stands over
# an M5 strap of the other and blocks its stack to M8. The via pitches keep
# the stacked cuts apart by the deck's spacing above M5.
set grid_pitch [expr {$slice_pitch / 34}]
set slice_middle [expr {$west_end + $slice_width / 2}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch $grid_pitch \
    -offset [expr {fmod($slice_middle - 2.7, $grid_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $grid_pitch \
    -offset [expr {fmod($slice_middle + $grid_pitch / 2 - 0.32, $grid_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# A stack from M5 to M8 that fills the 2 um crossing draws M6 pads 1.97 um
# tall, against the deck's 640 nm limit on M6 across its direction. Seven
# rows of cuts keep the M6 pads to 0.534 um. These stacks feed only the
# top's own cells, a few percent of the cluster's current.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices' M6 straps are their supply pins. Over a slice this grid's M7
# replaces the core's: pairs every 10.88 um from the west edge, one pair at
# the east edge and five pairs over the middle. Sign-off's drop analysis
# draws a slice's current at the centres of its pin shapes, which are the
# middles and the two ends of the M6 straps, and a single pair there left
# 4.7% of drop on the M6 and M7 metal next to them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells l2_slice -starts_with POWER
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch 10.88 -offset 0.272 -number_of_straps 33
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch 10.88 \
    -offset [expr {$slice_width - 1.184}] -number_of_straps 1
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 \
    -offset [expr {$slice_width / 2 - 2.88}] -number_of_straps 5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.08

# The slices' abstracts leave holes in their M5 obstruction, and the grid's
# M5 straps ran on into them, one 48 nm from a slice shape. A blockage on
# M5 over each slice while the grid is made keeps them to the spine and
# strips.
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach obstruction $keep_out { odb::dbObstruction_destroy $obstruction }

# M3 PADS
source $::env(FLOW_DIR)/common/supply_pads.tcl
raise_supply_pads
guard_supply_pads
