source $::env(FLOW_DIR)/l2_cluster/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_dont_use {HB*}
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup
unset_dont_use {HB*}
repair_timing -hold -hold_margin 10

# Repairs move and add cells, so they are legalized and their nets routed
# again before the tracks are laid.
global_route -start_incremental
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/route_drc.rpt -verbose 0

# FILL
# Each threshold's cells need fill of the same implant beside them.
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}
check_constraints $build/route_constraints.txt

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final

# REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/final_setup.txt
report_checks -scene fast -path_delay min -group_path_count 20 -digits 1 > $build/final_hold.txt
report_slack_summary $build/final_slack.txt
report_design_area > $build/final_area.txt
report_failing_paths -format tsv -max_count 200 -file $build/final_failing.tsv
