# sta -no_init -exit scripts/flat_timing.tcl, with PLATFORM_DIR, CORNER (SS or FF), TOP_NETLIST,
# TOP_SPEF, SLICE_NETLIST, SLICE_SPEF, SDC and REPORT from the environment.

proc fail {message} {
    puts stderr "FLAT TIMING FAILED: $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc need_file {name} {
    set path [need $name]
    if {![file readable $path]} { fail "$name names $path, which cannot be read" }
    return $path
}

proc step {name} {
    puts "FLAT TIMING [clock format [clock seconds] -format %H:%M:%S] $name"
}

set platform [need PLATFORM_DIR]
set corner [need CORNER]
set top_netlist [need_file TOP_NETLIST]
set top_spef [need_file TOP_SPEF]
set slice_netlist [need_file SLICE_NETLIST]
set slice_spef [need_file SLICE_SPEF]
set sdc [need_file SDC]
set report [need REPORT]
if {$corner ni {SS FF}} { fail "CORNER must be SS or FF, not $corner" }

# LIBRARIES
set libs $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $libs/asap7sc7p5t_$group
    }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram_256x64.lib

# NETLISTS
step netlists
# The top names l2_slice eight times and the slice netlist defines it, so the
# linked design is the whole cluster, every slice cell included.
if {[catch {read_verilog $slice_netlist} message]} { fail "slice netlist: $message" }
if {[catch {read_verilog $top_netlist} message]} { fail "top netlist: $message" }
if {[catch {link_design l2_cluster} message]} { fail "link: $message" }
set slices [get_cells -filter "ref_name == l2_slice" *]
if {[llength $slices] != 8} { fail "expected 8 instances of l2_slice, found [llength $slices]" }
foreach slice $slices {
    if {[get_property $slice is_hierarchical] != 1} {
        fail "[get_full_name $slice] is a leaf cell, so the slice netlist did not define l2_slice"
    }
}

# PARASITICS
# The top's own nets, then each slice's nets under its instance path. A
# parasitics file that names pins, nets or instances that the netlist lacks
# belongs to another netlist, and the run stops there.
proc read_parasitics {label args} {
    # the captured command runs in the global scope
    set ::spef_arguments $args
    if {[catch {with_output_to_variable log { read_spef {*}$::spef_arguments }} message]} {
        fail "$label: $message"
    }
    set unmatched [regexp -all {Warning 16[0-9][0-9]: [^\n]* not found} $log]
    if {$unmatched} {
        fail "$label: $unmatched names of the parasitics are not in the netlist, such as\n[lindex [split [string trim $log] \n] 0]"
    }
}
step parasitics
read_parasitics "top parasitics" $top_spef
foreach slice $slices {
    read_parasitics "parasitics of [get_full_name $slice]" -path [get_full_name $slice] $slice_spef
}

# CONSTRAINTS
step constraints
if {[catch {read_sdc $sdc} message]} { fail "constraints: $message" }

# COVERAGE
# Every net that carries a changing signal from a driver to a load must have
# parasitics, or the run times wires as ideal and says nothing. Tie cells,
# constants under case analysis and pins without loads carry none. So do the
# clock nets of a layout without a clock tree, whose clocks then stay ideal.
step coverage
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
if {![regexp {Found\s+(\d+)\s+unannotated} $listing]} {
    fail "the parasitic annotation report could not be read:\n$listing"
}
set missing {}
set clock_nets 0
foreach name [lrange [split $listing "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} { fail "unannotated driver $name cannot be found" }
        set pin [sta::get_port_pin $port]
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    if {[sta::is_clock $pin]} {
        incr clock_nets
        continue
    }
    lappend missing $name
}
if {[llength $missing]} {
    fail "[llength $missing] nets have no parasitics, such as [lrange $missing 0 9]"
}
if {$clock_nets == 0} {
    set_propagated_clock [all_clocks]
}
set clocks [expr {$clock_nets ? "ideal, $clock_nets clock nets without parasitics" : "propagated"}]

# REPORT
step report
set side [expr {$corner eq "SS" ? "max" : "min"}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set out [open $report w]
puts $out [format "corner %s %s worst %.1f ps total %.1f ps, clocks %s" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $clocks]
close $out
report_checks -path_delay $side -group_path_count 20 -format end >> $report
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
puts [format "FLAT TIMING %s worst %.1f ps total %.1f ps, clocks %s" $corner $worst $total $clocks]
