# SPARES
# The flow names each spare spare_<group>_<kind> and ties its inputs to
# spare_<group>_<kind>_low. A spare is free while its function inputs sit
# on that tie net and a gate's output drives nothing. The spares are
# gathered once, because a search of the cluster's cells for each one is slow.
proc gather_spares {} {
    set ::free_spares {}
    set ::used_spares {}
    set ::changed_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+_([a-z]+)$} [$inst getName] -> kind]} continue
        if {[spare_is_free $inst]} {
            dict lappend ::free_spares $kind $inst
        }
    }
}

proc spare_is_free {inst} {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin in {CLK SE SI QN} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || [$net getName] ne "${name}_low"} {
            return 0
        }
    }
    return 1
}

# The free spare of a kind nearest to a place, given as {x y name} by
# cell_place or pin_place. USE goes into the listing of the spares taken.
proc take_spare {kind place use} {
    set best ""
    set best_distance 0
    foreach inst [dict get $::free_spares $kind] {
        set distance [distance_to $inst $place]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free spare $kind is left" }
    claim_spare $kind $best $place $use
    return $best
}

# Free spares of one kind for several places at once, one each, so that the
# worst of them is as good as it can be. A spare's cost is its distance from
# its place, less the allowance of that place (all 0 unless given), both in
# database units. Each place looks at its nearest few, which keeps the search
# short.
proc take_spares_together {kind places uses {allowances {}}} {
    set choices {}
    foreach place $places allowance $allowances {
        if {$allowance eq ""} { set allowance 0 }
        set nearest [lsort -integer -index 1 [lmap inst [dict get $::free_spares $kind] {
            list $inst [expr {[distance_to $inst $place] - $allowance}]
        }]]
        lappend choices [lrange $nearest 0 6]
    }
    set ::best_pick {}
    set ::best_cost {}
    pick_apart $choices {} -1e12 0
    if {$::best_pick eq ""} { error "too few free spares $kind" }
    foreach inst $::best_pick place $places use $uses {
        claim_spare $kind $inst $place $use
    }
    return $::best_pick
}

proc pick_apart {choices picked worst total} {
    if {$::best_cost ne "" && ($worst > [lindex $::best_cost 0] ||
                               ($worst == [lindex $::best_cost 0] && $total >= [lindex $::best_cost 1]))} {
        return
    }
    if {[llength $picked] == [llength $choices]} {
        set ::best_pick $picked
        set ::best_cost [list $worst $total]
        return
    }
    foreach choice [lindex $choices [llength $picked]] {
        lassign $choice inst cost
        if {$inst in $picked} continue
        pick_apart $choices [concat $picked [list $inst]] [expr {max($worst, $cost)}] [expr {$total + $cost}]
    }
}

proc distance_to {inst place} {
    lassign $place x y
    set box [$inst getBBox]
    return [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
}

proc claim_spare {kind inst place use} {
    dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $inst]
    set microns [format %.1f [expr {[distance_to $inst $place] / double([[ord::get_db_block] getDefUnits])}]]
    lappend ::used_spares [list [$inst getName] [[$inst getMaster] getName] [lindex $place 2] $microns $use]
}

proc cell_place {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter] [$inst getName]]
}

proc pin_place {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [$box xCenter] [$box yCenter] $name]
}

# QUERIES
# One cell of the logic, by the pattern of its name, and the net on one of
# its pins. A query that finds none or several stops the run.
proc logic_cell {pattern} {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} { error "$pattern names [llength $cells] cells" }
    return [[ord::get_db_block] findInst [get_full_name [lindex $cells 0]]]
}

# A net by its name, as written or with its brackets escaped as the
# database keeps the names that synthesis gave.
proc logic_net {name} {
    set block [ord::get_db_block]
    foreach written [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $written]
        if {$net ne "NULL"} { return $net }
    }
    error "there is no net $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# The cell that drives a net, which must be of the master given by pattern.
proc driver_of {net pattern} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match $pattern [[$inst getMaster] getName]]} {
                error "[$net getName] is driven by [[$inst getMaster] getName], not $pattern"
            }
            return $inst
        }
    }
    error "[$net getName] has no driving cell"
}

# EDITS
# Each net that gains or loses a pin is noted, so that its wires go.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    return $net
}

# Spare gates are kept from the repairs by dont_touch, which also bars
# these edits, so it is lifted for each edit and set again after it.
proc hook {inst pin net} {
    set guarded [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set ::changed_nets [$net getName] 1
    }
    $inst setDoNotTouch $guarded
}

proc unhook {inst pin} {
    hook $inst $pin NULL
}

# The changed nets lose their wires. A tie net left with its driver alone
# needs no new wire.
proc clear_changed_wires {} {
    set block [ord::get_db_block]
    foreach name [dict keys $::changed_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $::changed_nets]
}

proc write_spare_listing {file} {
    set out [open $file w]
    puts $out "spare master near manhattan_um use"
    foreach row $::used_spares {
        puts $out [join $row " "]
    }
    close $out
}

# The router's own check is clean, and every changed net with two pins or
# more has wires.
proc check_changed_routes {drc_report} {
    if {![file exists $drc_report]} { error "the router wrote no report $drc_report" }
    if {[file size $drc_report] > 0} { error "the router left violations, see $drc_report" }
    set block [ord::get_db_block]
    foreach name [dict keys $::changed_nets] {
        set net [$block findNet $name]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} { error "net $name has no wires" }
    }
}
