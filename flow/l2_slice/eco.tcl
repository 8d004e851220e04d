source $::env(FLOW_DIR)/l2_slice/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/hold_trim.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# START
# The routed database of the stage named by ECO_START, timed in functional
# mode with sign-off's parasitics where they are given.
set start [setting ECO_START final]
set name [setting ECO_NAME eco]
set ::clock_tree_built 1
load_stage $start
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules

# PARASITICS
# Placement estimates stand only for the nets that the edit adds. Without
# sign-off's SPEF files the start database is extracted here.
estimate_parasitics -placement
set spefs {}
foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
    set spef [setting $variable ""]
    if {$spef ne ""} { dict set spefs $corner $spef }
}
if {[dict size $spefs] == 0} {
    extract_parasitics
    write_spef $build/${name}_start.spef
    read_spef $build/${name}_start.spef
}
dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
}

# REFERENCE REGISTERS
# Sign-off's session of each corner reads the port budgets from the register
# nearest that corner's mean clock arrival, ties going by name. The port
# constraints take the same two here, SS for the late budgets and FF for the
# early ones.
proc corner_reference {latencies} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set ranked [lmap {pin time} $latencies { list [expr {abs($time - $mean)}] [get_full_name $pin] }]
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}
set sinks [::clock_arrival::sinks clk]
set ::clock_reference_pins [list [corner_reference [dict get $sinks slow]] [corner_reference [dict get $sinks fast]]]
puts "REFERENCE SS [lindex $::clock_reference_pins 0] FF [lindex $::clock_reference_pins 1]"
read_sdc $constraints/l2_slice.func.sdc
report_slack_summary $build/${name}_start_slack.txt

set block [ord::get_db_block]

# SNAPSHOT
# Master and place of every cell, and the pins of every net, before the edit.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# EDITS
# ECO_EDITS names a script of given edits (a metal-only change on spares);
# otherwise ECO_REPAIR lists the repairs to run. Hold repair pads endpoints
# that meet hold narrowly unless its margin is just below zero, so the ECO
# repairs only real misses unless ECO_HOLD_MARGIN says otherwise. The trim
# and the shrink work on ends under 40 ps of setup slack and keep 3 ps of
# hold at both corners. Against sign-off's reference registers the flow read
# the slice of 10e54ef within 1 ps of sign-off at SS and at FF.
global_route -start_incremental
set edits [setting ECO_EDITS ""]
set repairs [setting ECO_REPAIR {setup hold}]
if {$edits ne ""} {
    source $edits
}
foreach repair $repairs {
    switch $repair {
        design { repair_design }
        trim {
            set count [trim_hold_buffers [setting ECO_TRIM_SETUP_MARGIN 40] [setting ECO_TRIM_HOLD_MARGIN 3] \
                [setting ECO_TRIM_REACH 20] [setting ECO_TRIM_ROUNDS 8]]
            puts "TRIM $count buffers taken off in all"
        }
        shrink {
            set count [shrink_hold_buffers [setting ECO_TRIM_SETUP_MARGIN 40] [setting ECO_TRIM_HOLD_MARGIN 3]]
            puts "SHRINK $count buffers resized in all"
        }
        slew {}
        setup { repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 0] -hold_margin [setting ECO_TRIM_HOLD_MARGIN 3] }
        hold { repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN -0.1] }
        none {}
        default { error "unknown repair $repair" }
    }
}

# CHANGED CELLS
# Only new and resized cells may move, so every other cell is locked while
# they are legalized.
set changed_cells {}
set removed_cells 0
foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![dict exists $cells_before $cell] || [lindex [dict get $cells_before $cell] 0] ne [[$inst getMaster] getName]} {
        dict set changed_cells $cell 1
    }
}
set kept_status {}
if {[dict size $changed_cells]} {
    foreach inst [$block getInsts] {
        if {[dict exists $changed_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set kept_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {cell status} $kept_status {
        [$block findInst $cell] setPlacementStatus $status
    }
}

# CHANGED NETS
# A net whose pins changed, or that touches a changed cell, loses its wires
# and is routed anew. A net that lost every pin is deleted.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set net_name [$net getName]
    set touched [expr {![dict exists $nets_before $net_name] || [dict get $nets_before $net_name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
set listing [open $build/${name}_cells.txt w]
dict for {cell flag} $changed_cells {
    set before [expr {[dict exists $cells_before $cell] ? [lindex [dict get $cells_before $cell] 0] : "new"}]
    puts $listing "$cell $before [[[$block findInst $cell] getMaster] getName]"
}
foreach cell [dict keys $cells_before] {
    if {[$block findInst $cell] eq "NULL"} {
        puts $listing "$cell [lindex [dict get $cells_before $cell] 0] removed"
        incr removed_cells
    }
}
close $listing
puts [format "ECO %d cells added or resized, %d removed, %d nets routed anew" [dict size $changed_cells] $removed_cells $rerouted]

# ROUTING
global_route -end_incremental
detailed_route -output_drc $build/${name}_drc.rpt -droute_end_iter 64

# FILL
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
write_db $build/$name.odb
write_def $build/$name.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$name.v

# PARASITICS AND REPORTS
extract_parasitics
write_spef $build/$name.spef
read_spef $build/$name.spef

# SLEW BY THRESHOLD
# The routed stage repairs timing only. The driver of a load whose slew
# is over the limit takes the SLVT cell of its size, which keeps its
# footprint and pins, so no wire changes and the abstract keeps its metal.
if {"slew" in $repairs} {
    set swapped 0
    sta::redirect_string_begin
    report_check_types -scenes slow -max_slew -violators
    set violators [sta::redirect_string_end]
    foreach line [split $violators \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name_of_pin]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name_of_pin]] -filter "direction == output"] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
            set master [[$inst getMaster] getName]
            set faster [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]
            if {$faster eq $master} continue
            $inst swapMaster [[ord::get_db] findMaster $faster]
            puts "SLEW $name_of_pin: [$inst getName] from $master to $faster"
            incr swapped
        }
    }
    if {$swapped} {
        write_db $build/$name.odb
        write_def $build/$name.def
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$name.v
    }
}

report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/${name}_setup.txt
report_checks -scene fast -path_delay min -group_path_count 10 -digits 1 > $build/${name}_hold.txt
report_slack_summary $build/${name}_slack.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $build/${name}_limits.txt
