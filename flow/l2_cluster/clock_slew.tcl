source $::env(FLOW_DIR)/l2_cluster/setup.tcl

# CLOCK SLEW AT TT
# Sign-off holds every register clock pin to 60 ps of slew at TT, a corner
# that the flow's own sessions never load. This session times one saved
# stage at TT alone (CORNERS=typical), on the placement estimate or on the
# SPEF that SLEW_SPEF names.
set stage $::env(SLEW_STAGE)
set limit 60
load_stage $stage
set_propagated_clock [all_clocks]
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
    read_spef $::env(SLEW_SPEF)
    set parasitics "SPEF $::env(SLEW_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set slews {}
foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -scenes typical -digits 2 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "no slew at [get_full_name $pin]"
    }
    lappend slews [list [expr {max($rise, $fall)}] $pin]
}
if {![llength $slews]} {
    error "no register clock pins to time"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $limit} { incr over }
}

# REPORT
# The summary line first, then the 40 slowest pins with their drivers.
lassign [lindex $slews 0] worst worst_pin
set summary [format "%s: %d of %d clock pins over %d ps at TT, worst %.1f ps at %s (%s)" $stage $over \
    [llength $slews] $limit $worst [get_full_name $worst_pin] $parasitics]
set out [open $build/${stage}_clock_slew.txt w]
puts $out $summary
puts $out [format "%8s  %-60s %s" slew pin driver]
foreach entry [lrange $slews 0 39] {
    lassign $entry slew pin
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set cell [get_cells -of_objects $driver]
    puts $out [format "%8.1f  %-60s %s (%s)" $slew [get_full_name $pin] [get_full_name $cell] [get_property $cell ref_name]]
}
close $out
puts "CLOCK SLEW $summary"
