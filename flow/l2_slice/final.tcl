source $::env(FLOW_DIR)/l2_slice/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# The hand-off is timed in functional mode, with scan_en held at 0.
set ::clock_tree_built 1
load_stage [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "route"}]
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/common/supply_pads.tcl
release_supply_pads

# FILL
# Fill of every threshold, since each fills gaps beside its own implant.
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx2 DECAPx1 FILLER FILLERxp5} {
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
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_sdc -digits 3 $build/final.sdc

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef

# REPORTS
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/final_setup.txt
report_checks -scene fast -path_delay min -group_path_count 10 -digits 1 > $build/final_hold.txt
report_slack_summary $build/final_slack.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.txt
report_design_area > $build/final_area.txt
