source $::env(FLOW_DIR)/l2_cluster/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/l2_cluster/clock_arrival.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# START
set start [setting ECO_START route]
set name [setting ECO_NAME eco]
set setup_margin [setting ECO_SETUP_MARGIN 10]
# On its own extraction the stage read hold at FF 13 ps better than sign-off
# did on the mesh inputs of the layout of 453ad9c, so it keeps that much
# more hold margin unless sign-off's parasitics are given.
set own_extraction [expr {[setting ECO_SPEF_SLOW ""] eq "" && [setting ECO_SPEF_FAST ""] eq ""}]
set hold_margin [setting ECO_HOLD_MARGIN [expr {$own_extraction ? 15 : 2}]]
set repair_hold_margin [setting ECO_REPAIR_HOLD_MARGIN [expr {$own_extraction ? 15 : 2}]]
set ::clock_tree_built 1
set file [open $build/route_reference.txt]
set ::clock_reference_pin [string trim [read $file]]
close $file
load_stage $start
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
# The platform's estimate for signal wire (32 ohm and 0.17 fF a micron) is
# below what the routed spine repeaters read once extracted (44 ohm and
# 0.21 fF a micron, layout of 96752c1), so new repeaters were spaced 154 um
# apart and their inputs came out at up to 401 ps of slew.
set_wire_rc -signal -resistance 4.4E-02 -capacitance 2.1E-01
set_extraction_rules_file $platform/rcx_patterns.rules

# PARASITICS
# Placement estimates stand only for the nets that the edit changes. Without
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

# REFERENCE REGISTER
# Chosen again on the parasitics read, as the routing stage does.
set ::clock_reference_pin [reference_register]
set file [open $build/${name}_reference.txt w]
puts $file $::clock_reference_pin
close $file
read_sdc $constraints/l2_cluster.func.sdc
set_propagated_clock [all_clocks]
report_slack_summary $build/${name}_start_slack.txt

set block [ord::get_db_block]

# SNAPSHOT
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

source $::env(FLOW_DIR)/common/hold_trim.tcl

# CLOCK GATES ON LATE ENABLES
# Repair leaves clock gates alone, since they belong to the tree. A gate whose
# enable misses setup tries each variant of the same footprint, and keeps
# the one that gains most total setup slack without taking hold below the
# margin, because a quicker gate also clocks its registers earlier.
proc faster_clock_gates {setup_margin hold_margin} {
    set ends [find_timing_paths -path_delay max -scene slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $setup_margin]
    set gates {}
    foreach path $ends {
        set endpoint [get_property $path endpoint]
        if {[$endpoint is_top_level_port]} continue
        set cell [$endpoint instance]
        if {![get_property [get_lib_cells -of_objects $cell] is_clock_gate] || $cell in $gates} continue
        lappend gates $cell
    }
    set kept 0
    foreach cell $gates {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        set best $master
        set best_total [sta::total_negative_slack_cmd max]
        set hold_floor [expr {min([sta::worst_slack_cmd min], $hold_margin)}]
        foreach variant [sta::find_equiv_cells [get_lib_cells -of_objects $cell]] {
            set other [[ord::get_db] findMaster [get_name $variant]]
            if {$other eq "NULL" || $other eq $master || [$other getWidth] != [$master getWidth] ||
                [get_property $variant dont_use]} continue
            $inst swapMaster $other
            if {[sta::total_negative_slack_cmd max] > $best_total && [sta::worst_slack_cmd min] >= $hold_floor} {
                set best $other
                set best_total [sta::total_negative_slack_cmd max]
            }
            $inst swapMaster $best
        }
        if {$best ne $master} {
            puts "GATE [get_full_name $cell] [$master getName] to [$best getName]"
            incr kept
        }
    }
    return $kept
}

# EDITS
# The margins are in ps of the constraints. ECO_EDITS names a script of given
# edits, and ECO_REPAIR lists the repairs that follow it. The trim goes ahead
# of setup repair, which takes itself back when its worst end ends worse
# than it began, so that the mesh inputs it can't mend don't set that end.
# The nets that the ECO routes anew are read by sign-off only afterwards,
# so design repair keeps 25% of the slew limit and setup repair 10 ps in
# hand: with 10% and 5 ps, a trimmed net came out at 392.6 ps of slew in
# sign-off and a mesh input at -1.2 ps (layout of 89a2f9f).
# Hold repair comes last, since the stage's own extraction read the mesh
# inputs' hold at FF 12 ps better than sign-off did (layout of 96752c1,
# -1.3 ps in sign-off). On the layout of run cluster-route-4, where the mesh
# inputs missed setup too, it cost 10 ps of setup and 1,076 buffers. Design repair
# runs ahead of setup repair, because the routed repair of the layout of
# 453ad9c left 193 pins over the slew limit in the flow's report, most of
# them inputs of repeaters that drive 150 um or more of the spine.
global_route -start_incremental
set edits [setting ECO_EDITS ""]
if {$edits ne ""} {
    source $edits
}
foreach repair [setting ECO_REPAIR {trim gates design setup hold}] {
    switch $repair {
        trim {
            set count [trim_hold_buffers $setup_margin $hold_margin [setting ECO_TRIM_REACH 20] [setting ECO_TRIM_ROUNDS 8]]
            puts "TRIM $count buffers taken off in all"
        }
        gates { puts "GATES [faster_clock_gates $setup_margin $hold_margin] changed" }
        design {
            # Nets held constant by test_mode's case analysis carry no
            # slew in the layout tool, so repair passed over one that
            # sign-off read at 392.6 ps (layout of dc6782a). Design repair
            # runs with the case lifted.
            unset_case_analysis [get_ports test_mode]
            repair_design -slew_margin 25 -cap_margin 10
            set_case_analysis 0 [get_ports test_mode]
        }
        setup { repair_timing -setup -setup_margin $setup_margin -hold_margin $repair_hold_margin }
        hold { repair_timing -hold -hold_margin $repair_hold_margin }
        none {}
        default { error "unknown repair $repair" }
    }
}
report_slack_summary $build/${name}_edited_slack.txt

# CHANGED CELLS
# Only new and resized cells may move, so every other cell is locked while
# they are legalized.
set changed_cells {}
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
    puts "REGIONS [join_regions] repair cells joined"
    detailed_placement
    dict for {cell status} $kept_status {
        [$block findInst $cell] setPlacementStatus $status
    }
}

# CHANGED NETS
# A net whose pins changed, or that touches a changed cell, loses its wires
# and is routed anew.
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
set removed_cells 0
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
detailed_route -output_drc $build/${name}_drc.rpt -droute_end_iter 64 -verbose 0
check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}
check_constraints $build/${name}_constraints.txt

# The database is written ahead of extraction, which drops the router's
# patches from it.
save_stage $name

# REPORTS
extract_parasitics
write_spef $build/$name.spef
read_spef $build/$name.spef
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/${name}_setup.txt
report_checks -scene fast -path_delay min -group_path_count 20 -digits 1 > $build/${name}_hold.txt
report_slack_summary $build/${name}_slack.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $build/${name}_limits.txt
report_design_area > $build/${name}_area.txt
