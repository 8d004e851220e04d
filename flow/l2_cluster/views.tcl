source $::env(FLOW_DIR)/l2_cluster/setup.tcl

# One corner a session (CORNERS), from the routed hand-off.
set corner $::env(CORNERS)
read_db $build/final.odb

# The hand-off SDC without its driving cells, which a timing model would
# otherwise count into every arc. Exceptions that end at a pin or a clock go
# too, because a model can't hold them and the timer leaves them out anyway.
# Note that the reset bypass is then timed, so the setup arcs of rst_n and
# reg_rst_n include paths that the cluster's own constraints exclude. Each
# session writes its own copy, so that the corners can run side by side.
set copy $build/views_$corner.sdc
set in [open $build/final.sdc]
set out [open $copy w]
foreach command [split [string map [list \\\n " "] [read $in]] \n] {
    if {[string match set_driving_cell* $command]} continue
    if {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path)\M.*\s-(to|through)\s} $command]} continue
    puts $out $command
}
close $in
close $out

# The SPEF is read after the loads are set.
read_sdc $copy
read_spef $build/final.spef
write_timing_model -scene $corner -library_name l2_cluster_$corner $build/l2_cluster_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef $build/l2_cluster.lef
}
