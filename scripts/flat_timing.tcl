proc fail {message} {
    puts stderr "FLAT TIMING FAILED: $message"
    if {[info exists ::summary]} {
        set file [open $::summary.new w]
        puts $file "FAIL $::run: $message"
        close $file
        file rename -force $::summary.new $::summary
    }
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

proc ps {value} {
    return [format %+.1f $value]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SETTINGS
set mode [need MODE]
set corner [need CORNER]
set out [need OUT]
if {$corner ni {SS FF}} { fail "CORNER must be SS or FF, not $corner" }
set run "$mode $corner"
file mkdir $out
set report $out/${mode}_$corner.txt
set summary $out/${mode}_$corner.summary
file delete -force $report $summary
set platform [need PLATFORM_DIR]
set sdc [need_file SDC]
set top_netlist [need_file TOP_NETLIST]
set top_spef [need_file TOP_SPEF]
set slice_netlist [need_file SLICE_NETLIST]
set slice_spef [need_file SLICE_SPEF]
set clocking [expr {[info exists ::env(TOP_CLOCKS)] && $::env(TOP_CLOCKS) ne "" ? $::env(TOP_CLOCKS) : "propagated"}]
if {$clocking ni {propagated ideal}} { fail "TOP_CLOCKS must be propagated or ideal, not $clocking" }

# LIBRARIES
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1,
# because the condition of its falling-only arc then shuts off the default
# arc. Shift mode holds SE at 1, so every gated register would go untimed.
# The sequential libraries are therefore read from copies without that
# condition.
step libraries
set libs $platform/lib/NLDM
file mkdir $out/liberty
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        if {[catch {read_liberty $libs/asap7sc7p5t_$group} message]} { fail "liberty: $message" }
    }
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {[catch {set file [open $libs/$name]} message]} { fail "liberty: $message" }
    set text [read $file]
    close $file
    set gate_arcs [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$gate_arcs == 0} { fail "$name has no conditional clock gate arc to mend" }
    set file [open $out/liberty/$name w]
    puts -nonewline $file $text
    close $file
    if {[catch {read_liberty $out/liberty/$name} message]} { fail "liberty: $message" }
}
foreach name {fakeram_256x128 fakeram_256x64} {
    if {[catch {read_liberty $libs/$name.lib} message]} { fail "liberty: $message" }
}

# NETLISTS
# The top names l2_slice eight times and the slice netlist defines it, so the
# linked design is the whole cluster, every slice cell included.
step netlists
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
set slice_names [lsort [lmap slice $slices { get_full_name $slice }]]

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
    set pattern {Warning 16[0-9][0-9]: [^\n]* not found}
    set unmatched [regexp -all $pattern $log]
    if {$unmatched} {
        regexp $pattern $log first
        fail "$label: $unmatched names of the parasitics are not in the netlist, such as\n$first"
    }
}
step parasitics
read_parasitics "top parasitics" $top_spef
foreach name $slice_names {
    read_parasitics "parasitics of $name" -path $name $slice_spef
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the slices are macros. Each
# slice's clock is held at 0 at its root while the constraints measure that
# mean, and released after.
step constraints
if {$clocking eq "propagated"} {
    set roots {}
    foreach name $slice_names {
        set net [get_nets -quiet $name/clk]
        if {$net eq ""} { fail "$name has no clk net" }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} { lappend roots $pin }
        }
    }
    if {[llength $roots] < 8} { fail "found [llength $roots] clock root pins in the eight slices" }
    set ::clock_tree_built 1
    set_case_analysis 0 $roots
}
if {[catch {read_sdc $sdc} message]} { fail "constraints: $message" }
if {$clocking eq "propagated"} {
    unset_case_analysis $roots
    set_propagated_clock [all_clocks]
}

# The slices' SRAM views are typical only, so their delays carry 10% instead
# of 5%, as in the slice's own constraints.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}

# COVERAGE
# Every net that carries a changing signal from a driver to a load must have
# parasitics, or the run times wires as ideal and says nothing. Tie cells,
# constants under case analysis and pins without loads carry none. With
# TOP_CLOCKS=ideal, for a top that has no clock tree yet, the clock nets are
# ideal and need none either.
step coverage
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
if {![regexp {Found\s+(\d+)\s+unannotated} $listing]} {
    fail "the parasitic annotation report could not be read:\n$listing"
}
set missing {}
set clock_nets {}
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
    # An unread input port has no net, which the query gives as NULL.
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                             [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    if {[sta::is_clock $pin]} {
        lappend clock_nets $name
    } else {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] nets have no parasitics, such as [lrange $missing 0 9]"
}
if {$clocking eq "propagated" && [llength $clock_nets]} {
    fail "[llength $clock_nets] clock nets have no parasitics, such as [lrange $clock_nets 0 9]; a top without a clock tree needs TOP_CLOCKS=ideal"
}

# SLACK
step timing
set slack {}
foreach side {max min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1.0} { fail "no [expr {$side eq "max" ? "setup" : "hold"}] path is timed" }
    dict set slack $side worst [sta::time_sta_ui $worst]
    dict set slack $side total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    dict set slack $side failing [sta::endpoint_violation_count $side]
}
set verdict [expr {[dict get $slack max worst] < 0 || [dict get $slack min worst] < 0 ? "FAIL" : "PASS"}]

set file [open $report w]
puts $file "$mode mode at $corner, clocks $clocking"
puts $file "top: $top_netlist, $top_spef"
puts $file "slices: $slice_netlist, $slice_spef"
puts $file "constraints: $sdc"
foreach side {max min} word {setup hold} {
    puts $file [format "%s worst %s ps, total %s ps, %d endpoints failing" $word \
        [ps [dict get $slack $side worst]] [ps [dict get $slack $side total]] [dict get $slack $side failing]]
}
puts $file ""
close $file
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 50 -sort_by_slack -format end -digits 1 >> $report
}
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
}

# The worst ends of each side across every path group, for the summary.
set worst_paths {}
foreach side {max min} {
    set lines {}
    foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
        lappend lines [format "    %8s  %s  from %s" [ps [get_property $end slack]] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
    dict set worst_paths $side $lines
}

# CLOCK ARRIVALS
# The rising source edge at every register and SRAM clock pin of the cluster,
# midway between early and late, as the port budgets count it, grouped by
# the top and each slice instance.
step clocks
set arrivals {}
set latency {}
set register_of {}
set unclocked {}
set shared 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} { incr shared }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e6 || abs($late) > 1e6} {
        lappend unclocked $name
        continue
    }
    set cell [get_cells -of_objects $pin]
    set group [lindex [split $name /] 0]
    if {$group ni $slice_names} { set group top }
    if {[get_property $cell is_memory]} { append group " SRAM" }
    foreach clock $clocks {
        set time [expr {($early + $late) / 2.0 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
        dict lappend arrivals [list [get_name $clock] $group] $time
        dict set latency [get_name $clock] $name $time
    }
    dict set register_of [get_full_name $cell] $name
}
if {[llength $unclocked]} {
    fail "no rising clock edge reaches [llength $unclocked] register clock pins, such as [lrange $unclocked 0 4]"
}
if {![dict size $arrivals]} { fail "no clock reaches a register" }

# PORT REGISTERS
# Registers that take data from a port of the cluster or drive one. Core
# ports lead straight to registers inside the slices.
set data_inputs [get_ports -quiet -filter "direction == input" {core_* mesh_* rp_* scan_in*}]
set data_outputs [get_ports -quiet -filter "direction == output" {core_* mesh_* rp_* scan_out*}]
set at_ports {}
if {[llength $data_inputs]} {
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_of $cell]} { dict set at_ports [dict get $register_of $cell] 1 }
    }
}
if {[llength $data_outputs]} {
    foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $register_of [get_full_name [get_cells -of_objects $pin]]]} { dict set at_ports $name 1 }
    }
}

# A port register is held within 5% of its clock's period, or 30 ps if that
# is more, of the mean arrival at the top's registers: the sign-off bar for
# ASAP7, which there counts the top's registers alone.
set clock_lines {}
set far_lines {}
if {$clocking eq "ideal"} {
    lappend clock_lines "  clocks ideal: the top has no clock tree, so no arrival is measured"
} else {
    foreach clock [lsort -unique [lmap key [dict keys $arrivals] { lindex $key 0 }]] {
        set groups {}
        dict for {key times} $arrivals {
            if {[lindex $key 0] eq $clock} { dict set groups [lindex $key 1] $times }
        }
        set everything [concat {*}[dict values $groups]]
        set reference [expr {[dict exists $groups top] ? [mean [dict get $groups top]] : [mean $everything]}]
        lappend clock_lines "  clock $clock: latency in ps from the clock source, midway between early and late"
        lappend clock_lines [format "    %-16s %6s %8s %8s %8s %8s %10s" group sinks min mean max spread "from top"]
        foreach group [concat top [lsort [lsearch -all -inline -not -exact [dict keys $groups] top]]] {
            if {![dict exists $groups $group]} continue
            set times [dict get $groups $group]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            lappend clock_lines [format "    %-16s %6d %8.1f %8.1f %8.1f %8.1f %10s" $group [llength $times] \
                $low [mean $times] $high [expr {$high - $low}] [ps [expr {[mean $times] - $reference}]]]
        }
        set low [tcl::mathfunc::min {*}$everything]
        set high [tcl::mathfunc::max {*}$everything]
        lappend clock_lines [format "    %-16s %6d %8.1f %8.1f %8.1f %8.1f %10s" cluster [llength $everything] \
            $low [mean $everything] $high [expr {$high - $low}] [ps [expr {[mean $everything] - $reference}]]]

        set period [get_property [get_clocks $clock] period]
        set bound [expr {max(0.05 * $period, 30.0)}]
        set offsets {}
        dict for {name time} [dict get $latency $clock] {
            if {[dict exists $at_ports $name]} { lappend offsets [list [expr {abs($time - $reference)}] $name $time] }
        }
        if {[llength $offsets]} {
            set offsets [lsort -real -decreasing -index 0 $offsets]
            lassign [lindex $offsets 0] worst name time
            set over 0
            foreach entry $offsets {
                lassign $entry offset register arrival
                if {$offset <= $bound} break
                incr over
                if {$over <= 100} { lappend far_lines [format "  %-8s %8.1f %8.1f  %s" $clock $arrival $offset $register] }
            }
            lappend clock_lines [format "    port registers %d, worst %.1f ps from the top's mean (%s at %.1f), bound %.1f ps, %d over" \
                [llength $offsets] $worst $name $time $bound $over]
        } else {
            lappend clock_lines "    port registers: none on $clock"
        }
    }
}
if {$shared} { lappend clock_lines "  $shared clock pins are reached by more than one clock and count under each" }

set file [open $report a]
puts $file "\nCLOCK ARRIVALS"
puts $file [join $clock_lines \n]
if {[llength $far_lines]} {
    puts $file "\nPort registers beyond the bound, farthest first (up to 100 a clock)"
    puts $file [format "  %-8s %8s %8s  %s" clock arrival offset register]
    puts $file [join $far_lines \n]
}
close $file

# SUMMARY
# Written last, so that a run that stops early leaves none.
set file [open $report]
set written [read $file]
close $file
if {[regexp -all {slack \((MET|VIOLATED)\)} $written] < 2 || ![string match "*CLOCK ARRIVALS*" $written]} {
    fail "the report $report is incomplete"
}
set file [open $summary.new w]
puts $file [format "%s %s: setup %s ps, hold %s ps, %d and %d endpoints failing, clocks %s" $verdict $run \
    [ps [dict get $slack max worst]] [ps [dict get $slack min worst]] \
    [dict get $slack max failing] [dict get $slack min failing] $clocking]
foreach side {max min} word {setup hold} {
    puts $file "  worst $word ends, total [ps [dict get $slack $side total]] ps"
    puts $file [join [dict get $worst_paths $side] \n]
}
puts $file [join $clock_lines \n]
close $file
file rename -force $summary.new $summary
puts [format "FLAT TIMING %s %s: setup %s ps, hold %s ps" $verdict $run [ps [dict get $slack max worst]] [ps [dict get $slack min worst]]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
