source $::env(FLOW_DIR)/l2_cluster/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/l2_cluster/clock_arrival.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
set file [open $build/clock_reference.txt]
set ::clock_reference_pin [string trim [read $file]]
close $file
load_stage cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup
# Hold is repaired with plain buffers. A hold cell gives about three times
# its fast delay at SS, plain buffers about twice, and the port paths
# that need hold buffers are the ones short of setup at SS. The margin
# covers sign-off's extraction, which read the port inputs' hold 15 ps
# worse than the routed repair did (run cluster-timing-1).
repair_timing -hold -hold_margin 20

# Repairs move and add cells, so they are legalized and their nets routed
# again before the tracks are laid.
global_route -start_incremental
puts "REGIONS [join_regions] repair cells joined"
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -verbose 0
set_extraction_rules_file $platform/rcx_patterns.rules

# REFERENCE REGISTER
# The port delays count from the register nearest the mean clock arrival.
# The tree stage chose it on estimated wires, and sign-off takes its own on
# the extracted layout at each corner, so it is chosen again here before
# the routed repair.
extract_parasitics -for_timing
puts [format "REFERENCE of the tree stage at %.1f and %.1f ps" \
    [pin_arrival [get_pins $::clock_reference_pin] slow] [pin_arrival [get_pins $::clock_reference_pin] fast]]
set ::clock_reference_pin [reference_register]
set file [open $build/route_reference.txt w]
puts $file $::clock_reference_pin
close $file
read_sdc $constraints/l2_cluster.func.sdc
set_propagated_clock [all_clocks]

layout_hook routed

check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}
check_constraints $build/route_constraints.txt

# The database is written ahead of extraction, which drops the router's
# patches from it.
save_stage route

# REPORTS
extract_parasitics -for_timing
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/route_setup.txt
report_checks -scene fast -path_delay min -group_path_count 20 -digits 1 > $build/route_hold.txt
report_slack_summary $build/route_slack.txt
report_design_area > $build/route_area.txt
report_failing_paths -format tsv -max_count 200 -file $build/route_failing.tsv
