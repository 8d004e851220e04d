source $::env(FLOW_DIR)/l2_cluster/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/l2_cluster/clock_arrival.tcl
source $::env(FLOW_DIR)/stepping_b.tcl

# START
# Stepping A's final database, fill included, with the port reference
# register of its last timing stage. Nothing is placed, moved or resized
# here, and the clock tree is left alone.
set ::clock_tree_built 1
set file [open $::env(CLOCK_REFERENCE)]
set ::clock_reference_pin [string trim [read $file]]
close $file
read_db $::env(STEPPING_A_DB)
source $::env(FLOW_DIR)/common/supply_pads.tcl
guard_supply_pads
read_sdc $constraints/l2_cluster.func.sdc
set_layers
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# The clock tree and every wire that the edits keep stay as in A.
gather_spares
global_route -start_incremental

# RETURN PRIORITY
# Each output arbiter's return_turn is the turn register's QN through an
# inverter of A. In stepping B a spare NAND2 of that QN and bit 1 of the
# slice's fill-credit counter drives return_turn instead, and A's inverter
# turns it into the arbiter's inverse for the pins that read the QN. Bit 1
# comes through a spare inverter from the counter's QN, or from the QN of a
# spare flop that copies it from the counter's own D net. An AOI22 with
# both pairs on the same two nets serves as the NAND2 and a NOR2 with its
# inputs joined as the inverter, so that a group can serve two slices.
set arbiters {}
set counters {}
for {set slice 0} {$slice < 8} {incr slice} {
    set turn [logic_cell "u_xbar.g_destination\\\[$slice\\\].u_arbiter.turn\$*"]
    set return_turn [logic_net "u_xbar.g_destination\[$slice\].u_arbiter.return_turn"]
    set turn_buffer [driver_of $return_turn INV*]
    if {[pin_net $turn_buffer A] ne [pin_net $turn QN]} { error "return_turn of slice $slice is not the turn register inverted" }
    lappend arbiters $turn_buffer
    lappend counters [logic_cell "u_xbar.fill_count\\\[[expr {2 * $slice + 1}]\\\]\$*"]
}

# The layout's repair rebuilt some grant logic to read the turn register's
# QN, which in A is the inverse of return_turn. An inverter among them gave
# return_turn itself, so its loads move to the NAND2, which keeps those
# paths one gate deep as in A. The other pins move to A's inverter. The
# scan input stays.
proc turn_readers {turn_buffer} {
    set readers {}
    foreach iterm [[pin_net $turn_buffer A] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $turn_buffer || [[$iterm getMTerm] getName] eq "SI"} continue
        lappend readers [list $inst [[$iterm getMTerm] getName]]
    }
    return $readers
}

proc inverter_loads {readers} {
    set loads {}
    foreach reader $readers {
        set inst [lindex $reader 0]
        if {![string match INV* [[$inst getMaster] getName]]} continue
        foreach iterm [[pin_net $inst Y] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

proc join_inputs {inst pins net} {
    foreach pin $pins { hook $inst $pin $net }
}

# The copy's scan hop moves behind the XOR2 of the copy's own group, whose
# other input stays tied low, so the chain keeps its order and polarity. The
# copy's QN then drives only the NOR and the XOR2 beside it. With the hop on
# its QN, slice 4's copy drove 12.2 fF and missed setup by 26.8 ps at SS.
proc chain_isolator {copy} {
    return [[ord::get_db_block] findInst [regsub {_flop$} [$copy getName] _xor]]
}

proc chain_loads {copy} {
    set loads {}
    set qn [pin_net $copy QN]
    if {[llength [$qn getBTerms]]} { error "[$copy getName] drives a scan output directly" }
    foreach iterm [$qn getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $qn] }
    }
    return $loads
}

proc isolate_chain {slice copy} {
    set isolator [chain_isolator $copy]
    set hop [new_net scan_hop_$slice]
    foreach load [chain_loads $copy] {
        hook [lindex $load 0] [lindex $load 1] $hop
    }
    hook $isolator A [pin_net $copy QN]
    hook $isolator Y $hop
}

# Without a copy the inverter reads the counter's own QN.
proc hook_priority {slice gate inverter copy} {
    set turn_buffer [lindex $::arbiters $slice]
    set counter [lindex $::counters $slice]
    set turn_n [pin_net $turn_buffer A]
    set return_turn [pin_net $turn_buffer Y]
    set readers [turn_readers $turn_buffer]
    set moved [inverter_loads $readers]
    if {$copy eq ""} {
        set bit_n [pin_net $counter QN]
    } else {
        hook $copy D [pin_net $counter D]
        isolate_chain $slice $copy
        set bit_n [pin_net $copy QN]
    }
    join_inputs $inverter [expr {[string match *_nor [$inverter getName]] ? {A B} : {A}}] $bit_n
    hook $inverter Y [new_net bit_$slice]
    hook $turn_buffer Y [new_net return_turn_n_$slice]
    if {[string match *_aoi [$gate getName]]} {
        join_inputs $gate {A1 B1} $turn_n
        join_inputs $gate {A2 B2} [pin_net $inverter Y]
    } else {
        hook $gate A $turn_n
        hook $gate B [pin_net $inverter Y]
    }
    hook $gate Y $return_turn
    hook $turn_buffer A $return_turn
    foreach reader $readers {
        if {[string match INV* [[[lindex $reader 0] getMaster] getName]]} continue
        hook [lindex $reader 0] [lindex $reader 1] [pin_net $turn_buffer Y]
    }
    foreach load $moved {
        hook [lindex $load 0] [lindex $load 1] $return_turn
    }
}

# A trial edit is taken back pin by pin, and its new nets go.
proc pin_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            lappend nets [list $inst [[$iterm getMTerm] getName] [$iterm getNet]]
        }
    }
    return $nets
}

proc unhook_priority {saved} {
    set created {}
    foreach connection $saved {
        lassign $connection inst pin net
        set now [[$inst findITerm $pin] getNet]
        if {$now ne "NULL" && [dict exists $::trial_nets [$now getName]]} { dict set created [$now getName] $now }
        hook $inst $pin $net
    }
    foreach net [dict values $created] { odb::dbNet_destroy $net }
}

# CHOICE OF SPARES
# Every NAND2 or AOI22 within 40 um of the arbiter's inverter, with the
# inverter or NOR2 of its own group, is tried with the counter's own QN
# and with every free flop within 60 um of the counter's D driver whose
# group still has its XOR2. A try is scored by the worst setup slack at
# the gate, the inverter, the copy's D and the counter's D, on placement
# estimates that foretell the extraction. A copy loads the counter's D
# driver with its wire: on the layout of cluster-stepb-9 a copy 34 um from
# an AO32x1 took the counter's D from +62.6 to -8.4 ps and its own D to
# -15.2 ps at SS, while each counter's QN had about 500 ps to spare. On the cluster of run
# cluster-stepb-2 these came within -9 to +18 ps of the routed figures,
# and the plain wire estimate missed wires over 45 um by up to 48 ps. The
# eight slices then take the choice whose worst score is best.
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement
set options {}
foreach slice {0 1 2 3 4 5 6 7} turn_buffer $arbiters counter $counters {
    set driver [driver_of [pin_net $counter D] *]
    set gates {}
    foreach {kind partner} {nand inv aoi nor} {
        foreach gate [dict get $::free_spares $kind] {
            if {[distance_to $gate [cell_place $turn_buffer]] > [$block micronsToDbu 40]} continue
            set inverter [$block findInst [regsub {_[a-z]+$} [$gate getName] _$partner]]
            if {$inverter in [dict get $::free_spares $partner]} { lappend gates [list $gate $inverter] }
        }
    }
    set copies [lsearch -all -inline -exact -not [lmap copy [dict get $::free_spares flop] {
        expr {[distance_to $copy [cell_place $driver]] <= [$block micronsToDbu 60]
              && [chain_isolator $copy] in [dict get $::free_spares xor] ? $copy : ""}
    }] ""]
    set tries {}
    foreach pair $gates {
        lassign $pair gate inverter
        foreach copy [concat [list ""] $copies] {
            set cells [concat $gate $inverter [expr {$copy eq "" ? {} : [list $copy [chain_isolator $copy]]}]]
            set readers [turn_readers $turn_buffer]
            set saved [concat [expr {$copy eq "" ? {} : [chain_loads $copy]}] [pin_nets [concat $cells \
                [lindex $arbiters $slice] [lmap reader $readers {lindex $reader 0}] \
                [lmap load [inverter_loads $readers] {lindex $load 0}]]]]
            set changed $::changed_nets
            set ::trial_nets [dict create bit_$slice 1 return_turn_n_$slice 1 scan_hop_$slice 1]
            hook_priority $slice $gate $inverter $copy
            estimate_parasitics -placement
            set pins [list [$gate getName]/Y [$inverter getName]/Y [$counter getName]/D]
            if {$copy ne ""} { lappend pins [$copy getName]/D }
            set score [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] slack_max }]]
            unhook_priority $saved
            set ::changed_nets $changed
            lappend tries [list [expr {-$score}] [lrange $cells 0 2]]
        }
    }
    if {![llength $tries]} { error "slice $slice has no spares within reach" }
    lappend options [lsort -real -index 0 $tries]
    puts [format "STEPPING B slice %d: %d tries, best %.1f ps" $slice [llength $tries] [expr {-[lindex $options end 0 0]}]]
}
set picks [pick_disjoint $options]

# EDITS
foreach slice {0 1 2 3 4 5 6 7} pick $picks option $options counter $counters {
    lassign [lindex $option $pick] cost cells
    lassign $cells gate inverter copy
    set turn_buffer [lindex $arbiters $slice]
    puts [format "STEPPING B slice %d: %s, %s and %s, estimated %.1f ps" $slice [$gate getName] [$inverter getName] \
        [expr {$copy eq "" ? "the counter's own QN" : [$copy getName]}] [expr {-$cost}]]
    claim_spare [lindex [split [$gate getName] _] end] $gate [cell_place $turn_buffer] "slice $slice return_turn"
    claim_spare [lindex [split [$inverter getName] _] end] $inverter [cell_place $turn_buffer] "slice $slice fill credit bit 1"
    if {$copy ne ""} {
        claim_spare flop $copy [cell_place $counter] "slice $slice fill credit bit 1 copy"
        claim_spare xor [chain_isolator $copy] [cell_place $copy] "slice $slice scan hop of the copy"
    }
    hook_priority $slice $gate $inverter $copy
}

# TOP NETS BESIDE THE SLICE'S NEW METAL
# Stepping A's top routed these nets where the slice's change now has metal
# in some placement, so they are routed again with the change. Connecting a
# pin again marks a net for the incremental router. The clock tree and the
# supplies keep their wires.
set rerouted {}
set file [open $::env(TOP_REROUTE)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [lindex $line 0] in $rerouted} continue
    set net [logic_net [lindex $line 0]]
    if {[$net getSigType] ne "SIGNAL"} { error "[$net getName] is a [$net getSigType] net beside the slice's new metal" }
    set iterm [lindex [$net getITerms] 0]
    hook [$iterm getInst] [[$iterm getMTerm] getName] $net
    lappend rerouted [lindex $line 0]
}
close $file
puts "STEPPING B [llength $rerouted] nets of the top routed again beside the slice's new metal: $rerouted"

write_spare_listing $build/spares_used.txt
puts "STEPPING B [llength $::used_spares] spares taken, [clear_changed_wires] nets to route"

# SLICE PIN ENDS
# The router takes up stepping A's pin-end mend on nets that it routes near
# the slices' M5 pins, so the final stage's mend is done again on each such
# net whose wire the routing changed. Its procs are read from the final
# stage's script, which would rebuild stepping A if they moved out of it.
proc source_procs {path} {
    set file [open $path]
    set command ""
    foreach line [split [read $file] \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*proc\s} $command]} { uplevel #0 $command }
        set command ""
    }
    close $file
}
source_procs $::env(FLOW_DIR)/l2_cluster/final.tcl

set pin_ends {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [covered_pins [$inst getMaster]] {
        set net [[$inst findITerm [lindex $pin 0]] getNet]
        if {$net eq "NULL"} continue
        lappend pin_ends [list $inst $pin [expr {[$net getWire] eq "NULL" ? "" : [wire_paths $net]}]]
    }
}

# ROUTING
# Only the changed nets are routed again. Cells and fill stay as in A.
global_route -end_incremental
detailed_route -output_drc $build/final_drc.rpt -droute_end_iter 64 -verbose 0
release_supply_pads
check_changed_routes $build/final_drc.rpt

set mended {}
foreach entry $pin_ends {
    lassign $entry inst pin before
    set net [[$inst findITerm [lindex $pin 0]] getNet]
    if {[$net getWire] eq "NULL" || [wire_paths $net] eq $before} continue
    set how [mend_pin $inst {*}$pin]
    lappend mended "[$inst getName]/[lindex $pin 0] ([$net getName], $how)"
}
puts "PIN ENDS [llength $pin_ends] covered pins, [llength $mended] mended again: [join $mended {, }]"
check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}

# DATABASE, NETLIST AND SDC
save_stage final
write_sdc -digits 3 $build/final.sdc

# PARASITICS AND REPORTS
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/final_setup.txt
report_checks -scene fast -path_delay min -group_path_count 20 -digits 1 > $build/final_hold.txt
report_slack_summary $build/final_slack.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.txt
report_design_area > $build/final_area.txt
set spare_outputs [get_pins -of_objects [get_cells [lmap row $::used_spares {lindex $row 0}]] -filter "direction == output"]
report_checks -scene slow -path_delay max -through $spare_outputs -group_path_count 20 -digits 1 > $build/spares_setup.txt
report_checks -scene fast -path_delay min -through $spare_outputs -group_path_count 20 -digits 1 > $build/spares_hold.txt
