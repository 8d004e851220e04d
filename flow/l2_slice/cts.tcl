source $::env(FLOW_DIR)/l2_slice/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set ::scan_enable_free 1
load_stage place

# CLOCK WIRES
# Clock nets route on M4 to M6. The platform's clock estimate is about three
# times M5's resistance, so the tree is priced with M5's own values.
set_wire_rc -clock -layer M5

# TREE
# The skew bound is the port-register window that sign-off allows on ASAP7.
clock_tree_synthesis -max_skew 30
detailed_placement

# BUDGETS AFTER THE TREE
# The port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $constraints/l2_slice.func.sdc
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}
check_constraints $build/cts_constraints.txt

# REPORTS
estimate_parasitics -placement
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/cts_setup.txt
report_checks -scene fast -path_delay min -group_path_count 10 -digits 1 > $build/cts_hold.txt
report_slack_summary $build/cts_slack.txt
report_clock_skew > $build/cts_skew.txt
report_design_area > $build/cts_area.txt

save_stage cts
