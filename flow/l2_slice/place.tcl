source $::env(FLOW_DIR)/l2_slice/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/ports.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set ::scan_enable_free 1
load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PINS
# A first placement without the pins gives place_pins the cells' positions.
global_placement -skip_io -density 0.6
constrain_pin_sides
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6

# SPARES
# The pin channels are the gaps between macros along the row.
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set spans [lsort -integer -index 0 [lsort -unique $spans]]
set channel_centres {}
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > $dbu} {
        lappend channel_centres [expr {([lindex $left 1] + [lindex $right 0]) / 2.0 / $dbu}]
    }
}
# Spares take 2.5% of the cell area at global placement, so that they stay
# near 2% of the final area after port, repair and hold buffers are added
# (the first routed slice grew by about a quarter).
insert_spare_groups 0.025 20 clk scan_en $channel_centres
global_connect

# SCAN CHAINS
set chain_lengths [stitch_scan_chains 4 10 *first_stage*]

# REPAIR
# Setup repair here, with ideal clocks, keeps the way-mux paths from the
# tag macros within reach of the clock tree stage.
estimate_parasitics -placement
repair_design

# PORT BUFFERS
# Every port must meet a buffer alone. Slew repair buffers most of them, but
# a scan output also feeds the next flop's logic and a single-load input can
# go straight into its cell. The new buffers are kept from later repairs.
buffer_bare_ports BUFx4_ASAP7_75t_R {clk}
global_connect
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}
check_constraints $build/place_constraints.txt

# REPORTS
estimate_parasitics -placement
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/place_setup.txt
report_checks -scene fast -path_delay min -group_path_count 10 -digits 1 > $build/place_hold.txt
report_slack_summary $build/place_slack.txt
report_design_area > $build/place_area.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $build/place_limits.txt
report_failing_paths -format tsv -max_count 200 -file $build/place_failing.tsv

save_stage place
