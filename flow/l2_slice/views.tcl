source $::env(FLOW_DIR)/l2_slice/setup.tcl

# One corner a session (CORNERS), from the stage named by VIEW_STAGE.
set stage $::env(VIEW_STAGE)
set corner $::env(CORNERS)
read_db $build/$stage.odb
configure_layout

# The constraints without their driving cells, which a timing model would
# otherwise count into every arc.
set copy $build/views_sdc
file mkdir $copy
foreach name {l2_slice.func.sdc l2_slice.interfaces.sdc} {
    set in [open $constraints/$name]
    set out [open $copy/$name w]
    foreach line [split [read $in] \n] {
        if {![string match set_driving_cell* $line]} { puts $out $line }
    }
    close $in
    close $out
}
# A routed stage is timed from sign-off's parasitics of its corner (VIEW_SPEF)
# or its own SPEF, with propagated clocks, an earlier one from placement
# estimates. The SPEF is read after the loads are set.
# The layout tool's extraction reads wire capacitance about 15% above
# sign-off's, which put the slice's clock late in the views, so that they
# read the core inputs' setup about 11 ps more kindly than flat timing.
set spef [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" ? $::env(VIEW_SPEF) : "$build/$stage.spef"}]
if {[file exists $spef]} {
    set ::clock_tree_built 1
}
read_sdc $copy/l2_slice.func.sdc
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set view_dir [expr {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne "" ? $::env(VIEW_DIR) : $build}]
file mkdir $view_dir
write_timing_model -scene $corner -library_name l2_slice_$corner $view_dir/l2_slice_$corner.lib

# The abstract is written once, from the slow session of the flow's own
# views. Its M6 bands must show free, so the routing blockages that kept the
# slice out of them go first.
if {$corner eq "slow" && $view_dir eq $build} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $build/l2_slice.lef
}
