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

# One option for each item, where an option is {cost cells} and no cell
# serves two items, so that the worst cost is as low as it can be. The bound
# on the worst cost is halved down the sorted costs, and each bound is tried
# depth first with the best options and the most constrained items first.
proc pick_disjoint {options} {
    set costs [lsort -real -unique [concat {*}[lmap item $options {lmap option $item {lindex $option 0}}]]]
    set low 0
    set high [expr {[llength $costs] - 1}]
    if {[pick_below $options [lindex $costs $high]] eq ""} { error "no choice of spares serves every item" }
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[pick_below $options [lindex $costs $middle]] ne ""} {
            set high $middle
        } else {
            set low [expr {$middle + 1}]
        }
    }
    return [pick_below $options [lindex $costs $high]]
}

proc pick_below {options bound} {
    set items {}
    set index 0
    foreach item $options {
        set allowed [lsearch -real -index 0 -sorted -increasing -bisect $item $bound]
        lappend items [list $index [expr {$allowed + 1}]]
        incr index
    }
    set order [lmap entry [lsort -integer -index 1 $items] {lindex $entry 0}]
    set picks [pick_depth $options $order $bound {} {}]
    if {$picks eq ""} { return "" }
    return [lmap index [lsort -integer [dict keys $picks]] {dict get $picks $index}]
}

proc pick_depth {options order bound picks taken} {
    if {![llength $order]} { return $picks }
    set item [lindex $order 0]
    set index 0
    foreach option [lindex $options $item] {
        lassign $option cost cells
        if {$cost > $bound} break
        set free 1
        foreach cell $cells {
            if {[dict exists $taken $cell]} { set free 0 }
        }
        if {$free} {
            set more $taken
            foreach cell $cells { dict set more $cell 1 }
            set found [pick_depth $options [lrange $order 1 end] $bound [dict replace $picks $item $index] $more]
            if {$found ne ""} { return $found }
        }
        incr index
    }
    return ""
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
# more has wires. The router also reports stepping A's own wires against
# the top's wires, which it reads as obstructions: those are listed apart,
# because stepping A's top and slice passed the deck together. A changed
# net against an obstruction is listed apart as well and counted, for the
# clearance check and the top's sign-off to judge.
proc check_changed_routes {drc_report} {
    if {![file exists $drc_report]} { error "the router wrote no report $drc_report" }
    set file [open $drc_report]
    set entries [lrange [split [string map [list "violation type:" \x01] [read $file]] \x01] 1 end]
    close $file
    set stepping_a {}
    set top_wires {}
    set own {}
    foreach entry $entries {
        set nets [regexp -all -inline {net:\S+} $entry]
        set changed 0
        foreach net $nets {
            if {[dict exists $::changed_nets [string range $net 4 end]]} { incr changed }
        }
        if {!$changed && [string match *obstruction:* $entry]} {
            lappend stepping_a "violation type:$entry"
        } elseif {[string match *obstruction:* $entry] && [llength $nets] == 1} {
            lappend top_wires "violation type:$entry"
        } else {
            lappend own "violation type:$entry"
        }
    }
    foreach {name list} [list stepping_a $stepping_a top_wires $top_wires] {
        set out [open [file rootname $drc_report]_$name.rpt w]
        puts -nonewline $out [join $list ""]
        close $out
    }
    puts "STEPPING B router: [llength $own] violations of the change, [llength $top_wires] of changed nets\
        against the top's wires, [llength $stepping_a] of stepping A's wires against them"
    if {[llength $own]} { error "the router left [llength $own] violations of the change, see $drc_report" }
    set block [ord::get_db_block]
    foreach name [dict keys $::changed_nets] {
        set net [$block findNet $name]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} { error "net $name has no wires" }
    }
}

# Every pin shape as {pin layer x1 y1 x2 y2}. A pin or shape that the change
# adds must not meet an obstruction of the top's wires.
proc pin_shapes {} {
    set shapes {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc check_new_pins {before obstructions} {
    foreach shape [pin_shapes] {
        if {$shape in $before} continue
        lassign $shape name layer x1 y1 x2 y2
        foreach obstruction $obstructions {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && $x1 < [$box xMax] && [$box xMin] < $x2
                && $y1 < [$box yMax] && [$box yMin] < $y2} {
                error "pin $name gained a shape on $layer that meets the top's wires"
            }
        }
    }
}

