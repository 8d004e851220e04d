source $::env(FLOW_DIR)/l2_cluster/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set ::scan_enable_free 1
load_stage place
set_dont_use {HB*}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The kit's clock wire estimate is a worst case of 51 ohm/um. The tree runs
# on M4 to M7, so it is estimated as M5 (19 ohm/um), as the router will lay it.
set_wire_rc -clock -layer M5

# TRUNK
# clk enters at the west end of the spine. A chain of BUFx12f repeaters along
# the spine's middle, the first at the pin and then one every 120 um or
# less, carries it to the centre block, where the tree builder takes over for
# the top's registers and the eight slice clock pins. Each insert_buffer
# moves all loads behind the new buffer, so the last one drives every sink.
set centre [[$block findRegion centre] getBoundaries]
set centre_box [lindex $centre 0]
set centre_x [expr {([$centre_box xMin] + [$centre_box xMax]) / 2.0 / $dbu}]
set spine_y [expr {([$centre_box yMin] + [$centre_box yMax]) / 2.0 / $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set pin_x 2.0
set stages [expr {int(ceil(($centre_x - $pin_x) / 120.0))}]
set trunk {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set x [expr {$pin_x + ($centre_x - $pin_x) * $stage / $stages}]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$clock_net getName] \
        -location [list $x $spine_y] -buffer_name clk_trunk -net_name clk_trunk]
    set buffer [$block findInst [get_full_name $buffer]]
    set clock_net [[$buffer findITerm Y] getNet]
    lappend trunk $buffer
}
detailed_placement
foreach buffer $trunk { $buffer setPlacementStatus FIRM }
puts "TRUNK [llength $trunk] buffers from the pin to x [format %.1f $centre_x] um"

# TREES
# The tree below the trunk, the reg_clk tree at the west end, and a tree
# behind every clock gate, which the builder leaves out unless named. The
# slices' insertion delay comes from their timing views, so their clock pins
# are balanced against the top's registers.
set tree_nets [list [$clock_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable -balance_levels

# PORT BUDGETS
# With the tree built, the constraints are read again so that every port
# delay counts from the mean clock arrival at the registers.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $constraints/l2_cluster.func.sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_design
repair_timing -setup
unset_dont_use {HB*}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}
check_constraints $build/cts_constraints.txt

# REPORTS
estimate_parasitics -placement
report_clock_skew > $build/cts_skew.txt
report_clock_latency >> $build/cts_skew.txt
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/cts_setup.txt
report_checks -scene fast -path_delay min -group_path_count 20 -digits 1 > $build/cts_hold.txt
report_slack_summary $build/cts_slack.txt
report_design_area > $build/cts_area.txt
report_failing_paths -format tsv -max_count 200 -file $build/cts_failing.tsv

save_stage cts
