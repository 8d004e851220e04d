source $::env(FLOW_DIR)/l2_slice/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage cts
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64
check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}

# The database is written ahead of extraction, which drops the router's
# patches from it.
save_stage route

# REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/route_setup.txt
report_checks -scene fast -path_delay min -group_path_count 10 -digits 1 > $build/route_hold.txt
report_slack_summary $build/route_slack.txt
report_design_area > $build/route_area.txt
