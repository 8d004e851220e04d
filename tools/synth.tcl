# gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..
# LIBS, LEFS (technology first) and RC_SCRIPT come from the environment.
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]

# LIBRARIES
# Slow corner only, from LIBS. The first file sets the time unit (ps), so the
# SRAM views, which are in ns, come last in that list.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set lefs $::env(LEFS)
read_lef -tech [lindex $lefs 0]
read_lef {*}[lrange $lefs 1 end]
flow_source $::env(RC_SCRIPT)

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, so every register maps to DFFHQN for
# the later swap to SDFH. DFFASRHQN stays free for the top's two reset
# synchronizers, the only registers with an asynchronous reset, which stay
# off the chains. The smallest drive strengths are barred as in the kit's own
# flow, because they crowd the pins of M1 and M2.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx* SDF* ICGx*DC*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top $top {*}$rtl_files
set_thread_count 6
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay as written, including any that are always on.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
    set_dont_touch $gate
}

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
