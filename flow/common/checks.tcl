# Every macro inside the die, on the manufacturing grid, fixed or firm, and
# clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "MACRO $name lies outside the die"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "MACRO $name is off the manufacturing grid"
            incr faults
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "MACRO $name is [$inst getPlacementStatus]"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "MACRO $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults} { error "$faults macro placement faults" }
}

# Every supply pin of every instance on its net, and both nets whole.
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr faults
            }
        }
    }
    if {$faults} { error "$faults unconnected supply pins" }
    foreach net $nets {
        check_power_grid -net $net
    }
}

# Every timing endpoint constrained, at every stage that checks it.
proc check_constraints {report} {
    check_setup -unconstrained_endpoints -no_clock -verbose > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} { error "constraints leave gaps, see $report" }
}

# Worst and total negative slack by scene, in ps, one line each.
proc report_slack_summary {file} {
    set out [open $file w]
    foreach {check scene side} {setup slow max hold slow min hold fast min} {
        set handle [sta::find_scene $scene]
        set worst [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]
        puts $out [format "%s %s worst %.1f total %.1f" $check $scene $worst $total]
    }
    close $out
}
