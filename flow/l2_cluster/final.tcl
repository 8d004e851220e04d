source $::env(FLOW_DIR)/l2_cluster/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# The hand-off is timed in functional mode, with scan_en held at 0.
set ::clock_tree_built 1
set start [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "route"}]
set file [open $build/${start}_reference.txt]
set ::clock_reference_pin [string trim [read $file]]
close $file
load_stage $start
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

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

# DATABASE AND NETLIST
# The placement regions served the placer alone. The hand-off goes without
# them, and the placement checker of an older OpenROAD stops on them.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
save_stage final
write_sdc -digits 3 $build/final.sdc

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef

# REPORTS
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/final_setup.txt
report_checks -scene fast -path_delay min -group_path_count 20 -digits 1 > $build/final_hold.txt
report_slack_summary $build/final_slack.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.txt
report_design_area > $build/final_area.txt
report_failing_paths -format tsv -max_count 200 -file $build/final_failing.tsv
