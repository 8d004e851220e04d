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
    lassign $place x y near
    set best ""
    set best_distance 0
    foreach inst [dict get $::free_spares $kind] {
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free spare $kind is left" }
    dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $best]
    set microns [format %.1f [expr {$best_distance / double([[ord::get_db_block] getDefUnits])}]]
    lappend ::used_spares [list [$best getName] [[$best getMaster] getName] $near $microns $use]
    return $best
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
