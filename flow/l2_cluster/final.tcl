source $::env(FLOW_DIR)/l2_cluster/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# The hand-off is timed in functional mode, with scan_en held at 0.
set ::clock_tree_built 1
set start [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "route"}]
set file [open $build/${start}_reference.txt]
set ::clock_reference_pin [string trim [read $file]]
close $file
load_stage $start
source $::env(FLOW_DIR)/common/supply_pads.tcl
release_supply_pads
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# FILL
# Each threshold's cells need fill of the same implant beside them.
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# SLICE PIN ENDS
# A few of the slice's M5 pins carry an obstruction of the pin's own width,
# which is the slice's wire into the pin. The router's checker in sign-off
# reads every routed corner within 48 nm of that obstruction's ends as a
# breach of the M5 end-of-line keep-out, though the router here takes it as
# legal. Routing repairs drop wire that is added before them, so these pins
# are mended here, after the last routing step. A pin whose wire does not
# match what the mend expects stops the run.
proc wire_paths {net} {
    set names {}
    foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
        dict set names [set ::odb::dbWireDecoder_$name] $name
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths {}
    while {[set op [dict get $names [$decoder next]]] ne "END_DECODE"} {
        switch $op {
            PATH {
                if {[info exists path]} { lappend paths $path }
                set path [dict create layer [$decoder getLayer] type [$decoder getWireType] rule {} items {}]
            }
            RULE { dict set path rule [$decoder getRule] }
            POINT { dict lappend path items [list point {*}[$decoder getPoint]] }
            POINT_EXT { dict lappend path items [list point {*}[$decoder getPoint_ext]] }
            TECH_VIA { dict lappend path items [list tech_via [$decoder getTechVia]] }
            VIA { dict lappend path items [list via [$decoder getVia]] }
            RECT { dict lappend path items [list rect {*}[$decoder getRect]] }
            ITERM { dict lappend path items [list iterm [$decoder getITerm]] }
            BTERM { dict lappend path items [list bterm [$decoder getBTerm]] }
            default { error "[$net getName]: wire with a $op, which the pin mend does not copy" }
        }
    }
    if {[info exists path]} { lappend paths $path }
    odb::delete_dbWireDecoder $decoder
    return $paths
}

proc write_wire_paths {net paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach path $paths {
        if {[dict get $path rule] ne ""} {
            $encoder newPath [dict get $path layer] [dict get $path type] [dict get $path rule]
        } else {
            $encoder newPath [dict get $path layer] [dict get $path type]
        }
        foreach item [dict get $path items] {
            set values [lassign $item kind]
            switch $kind {
                point { $encoder addPoint {*}$values }
                tech_via { $encoder addTechVia {*}$values }
                via { $encoder addVia {*}$values }
                rect { $encoder addRect {*}$values }
                iterm { $encoder addITerm {*}$values }
                bterm { $encoder addBTerm {*}$values }
            }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

proc path_points {path} {
    lmap item [dict get $path items] { if {[lindex $item 0] ne "point"} continue; lrange $item 1 2 }
}

proc path_via {path} {
    foreach item [dict get $path items] {
        if {[lindex $item 0] eq "tech_via"} { return [[lindex $item 1] getName] }
    }
    return ""
}

proc layer_name {path} { [dict get $path layer] getName }

# Master box to die box, for the orientations that the slices take.
proc placed_box {inst box} {
    set bounds [$inst getBBox]
    set x1 [expr {[$bounds xMin] + [$box xMin]}]
    set x2 [expr {[$bounds xMin] + [$box xMax]}]
    switch [$inst getOrient] {
        R0 { return [list $x1 [expr {[$bounds yMin] + [$box yMin]}] $x2 [expr {[$bounds yMin] + [$box yMax]}]] }
        MX { return [list $x1 [expr {[$bounds yMax] - [$box yMax]}] $x2 [expr {[$bounds yMax] - [$box yMin]}]] }
        default { error "[$inst getName]: orientation [$inst getOrient] is not handled by the pin mend" }
    }
}

# Pins of a block on M5 with an obstruction of the same width over them.
proc covered_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
                foreach obstruction [$master getObstructions] {
                    if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne "M5"} continue
                    if {[$obstruction xMin] == [$box xMin] && [$obstruction xMax] == [$box xMax]
                        && [$obstruction yMin] < [$box yMax] && [$obstruction yMax] > [$box yMin]} {
                        lappend pins [list [$mterm getName] $box $obstruction]
                    }
                }
            }
        }
    }
    return $pins
}

# An M3 column lifted into the slice's outline must keep clear of the
# slice's own M3 there by the technology's end-of-line keep-out (31 nm ahead
# of the line end, 12.5 nm aside) and its spacing.
proc column_blocked {inst column lifted out} {
    set tech [ord::get_db_tech]
    set micron [$tech getDbUnitsPerMicron]
    set m3 [$tech findLayer M3]
    foreach box [[$tech findVia VIA34] getBoxes] {
        if {[[$box getTechLayer] getName] eq "M3"} { set pad [$box yMax] }
    }
    set ahead [expr {round(0.031 * $micron)}]
    set aside [expr {max(round(0.0125 * $micron), [$m3 getSpacing]) + [$m3 getWidth] / 2}]
    set bounds [$inst getBBox]
    set outer [expr {$out > 0 ? [$bounds yMax] : [$bounds yMin]}]
    set end [expr {$lifted - $out * ($pad + $ahead)}]
    set y1 [expr {min($outer, $end)}]
    set y2 [expr {max($outer, $end)}]
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne "M3"} continue
        lassign [placed_box $inst $obstruction] ox1 oy1 ox2 oy2
        if {$ox2 > $column - $aside && $ox1 < $column + $aside && $oy2 > $y1 && $oy1 < $y2} { return 1 }
    }
    return 0
}

# Top metal that a mend puts inside a slice must keep the technology's
# spacing from the slice's own metal on M4 and M5: 24 nm side to side, or
# 72 nm where either shape is wider than 24 nm, 48 nm ahead of a line end
# (its keep-out reaches 24.25 nm aside) and 40 nm corner to corner. Shapes
# that lie wholly inside a box in skip (the pin itself), or with touching
# set that touch it, are passed over. Returns the first shape that comes too
# near, or nothing.
proc too_near {inst layer_name box along {skip {}} {touching 0}} {
    set tech [ord::get_db_tech]
    set micron [$tech getDbUnitsPerMicron]
    set width [[$tech findLayer $layer_name] getWidth]
    set ahead [expr {round(0.048 * $micron)}]
    set aside [expr {round(0.02425 * $micron)}]
    set corner [expr {round(0.040 * $micron)}]
    lassign $box x1 y1 x2 y2
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne $layer_name} continue
        lassign [placed_box $inst $obstruction] ox1 oy1 ox2 oy2
        set passed 0
        foreach other $skip {
            lassign $other sx1 sy1 sx2 sy2
            if {$ox1 >= $sx1 && $ox2 <= $sx2 && $oy1 >= $sy1 && $oy2 <= $sy2} { set passed 1 }
            if {$touching && $ox1 <= $sx2 && $sx1 <= $ox2 && $oy1 <= $sy2 && $sy1 <= $oy2} { set passed 1 }
        }
        if {$passed} continue
        set wide [expr {min($ox2 - $ox1, $oy2 - $oy1) > $width}]
        set spacing [expr {round(($wide ? 0.072 : 0.024) * $micron)}]
        set gap_x [expr {max($ox1 - $x2, $x1 - $ox2)}]
        set gap_y [expr {max($oy1 - $y2, $y1 - $oy2)}]
        lassign [expr {$along eq "x" ? [list $gap_x $gap_y] : [list $gap_y $gap_x]}] end side
        if {$end < 0 && $side < 0} {
            set clear 0
        } elseif {$end < 0} {
            set clear [expr {$side >= $spacing}]
        } elseif {$side < 0} {
            set clear [expr {$end >= max($spacing, $ahead)}]
        } else {
            set distance [expr {hypot($end, $side)}]
            set clear [expr {($end >= $ahead || $side > $aside) && $distance >= max($spacing, $corner)}]
        }
        if {!$clear} { return [list $ox1 $oy1 $ox2 $oy2] }
    }
    return ""
}

proc check_clear {inst pin_name layer_name box along {skip {}} {touching 0}} {
    set near [too_near $inst $layer_name $box $along $skip $touching]
    if {$near ne ""} {
        error "[$inst getName]/$pin_name: top $layer_name ($box) too near the slice's $layer_name ($near)"
    }
}

# The M4 of a via in a pin: the jog from the pin's via to the M3 column,
# with the pads of both vias.
proc check_jog {inst pin_name xs lifted} {
    set tech [ord::get_db_tech]
    set reach 0
    foreach via {VIA34 VIA45} {
        foreach box [[$tech findVia $via] getBoxes] {
            if {[[$box getTechLayer] getName] eq "M4"} { set reach [expr {max($reach, -[$box xMin])}] }
        }
    }
    set half [expr {[[$tech findLayer M4] getWidth] / 2}]
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {$lifted - $half}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {$lifted + $half}]]
    check_clear $inst $pin_name M4 $box x
}

# A blocked column moves to the nearest clear M3 track under the M4 jog, so
# that the jog keeps its shape and only its via to M3 moves.
proc clear_column {inst pin_x column lifted out} {
    if {![column_blocked $inst $column $lifted $out]} { return $column }
    set pitch [[[ord::get_db_tech] findLayer M3] getPitch]
    set step [expr {$pin_x < $column ? -$pitch : $pitch}]
    for {set candidate [expr {$column + $step}]} {($candidate - $pin_x) * $step < 0} {incr candidate $step} {
        if {![column_blocked $inst $candidate $lifted $out]} { return $candidate }
    }

    # A jog too short for a clear track is lengthened away from the pin, by
    # at most four tracks.
    for {set tracks 1} {$tracks <= 4} {incr tracks} {
        set candidate [expr {$column - $tracks * $step}]
        if {![column_blocked $inst $candidate $lifted $out]} { return $candidate }
    }
    error "[$inst getName]: no clear M3 track under the M4 jog from $pin_x to $column or four tracks beyond"
}

# Moves the lifted column and its vias to another track under the jog, with
# the end of the horizontal wire that meets its far end. The jog keeps a
# patch of the old via's M4 pad at its end, for the minimum area of M4.
# Where the new track lies along that far wire, the wire keeps its old end
# too, as a piece from the new via to the old place with the old via's pad
# on it, so that its metal only grows: a far wire on M2 that ended at the
# new via instead came within 19.7 nm of another net's corner there (M2
# corner spacing, 20 nm).
proc move_column {paths column new_column lifted} {
    foreach box [[[ord::get_db_tech] findVia VIA34] getBoxes] {
        if {[[$box getTechLayer] getName] eq "M4"} { set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    set far ""
    foreach path $paths {
        set points [path_points $path]
        if {[layer_name $path] eq "M3" && [llength $points] == 2 && [list $column $lifted] in $points
            && [lindex $points 0 0] == $column && [lindex $points 1 0] == $column} {
            set far [lindex [lsearch -all -inline -not -exact $points [list $column $lifted]] 0 1]
        }
    }
    if {$far eq ""} { error "no M3 wire from the lifted via at ($column, $lifted)" }
    set stubs {}
    set paths [lmap path $paths {
        set layer [layer_name $path]
        set points [path_points $path]
        if {$layer eq "M3" && [llength $points] && [llength [lsearch -all -not -index 0 -exact $points $column]] == 0} {
            set moved [lmap point $points { list $column [lindex $point 1] }]
        } elseif {$layer eq "M4" && $points eq [list [list $column $lifted]]} {
            # the router's patch for M4 area at the old via
            set moved $points
        } elseif {$layer eq "M4" && [list $column $lifted] in $points} {
            if {[llength $points] != 2 || [llength [dict get $path items]] != 2 || [path_via $path] ne ""} {
                error "M4 jog at ($column, $lifted) that is not a plain wire"
            }
            set ends $points
            if {[lindex $ends 0 0] == $column} { set ends [lreverse $ends] }
            set near [lindex $ends 0 0]
            if {($new_column - $near) * ($column - $near) > 0 && abs($new_column - $near) > abs($column - $near)} {
                set ends [lreplace $ends 1 1 [list $new_column [lindex $ends 1 1]]]
            }
            dict set path items [list [list point {*}[lindex $ends 0]] [list point {*}[lindex $ends 1]] [list rect {*}$pad]]
            set moved {}
        } elseif {[list $column $far] in $points} {
            if {$layer ni {M2 M4}} { error "$layer wire at the far end ($column, $far) of the M3 column" }
            set moved [list [list $column $far]]
            set others [lmap point $points { if {[lindex $point 0] == $column} continue; lindex $point 0 }]
            if {[llength [lmap other $others { if {($other - $column) * ($new_column - $column) > 0} { set other } else continue }]]} {
                lappend stubs [list $path $layer]
            }
        } else {
            set moved {}
        }
        if {[llength $moved]} {
            dict set path items [lmap item [dict get $path items] {
                if {[lindex $item 0] eq "point" && [lrange $item 1 2] in $moved} { lreplace $item 1 1 $new_column } else { set item }
            }]
        }
        set path
    }]

    # The old end of each far wire that the new via shortened
    foreach stub $stubs {
        lassign $stub path layer
        set via [dict get {M2 VIA23 M4 VIA34} $layer]
        set vias [lmap other $paths { if {[path_via $other] eq ""} continue; path_via $other }]
        if {$via ni $vias} { error "far end ($column, $far) of the M3 column on $layer without a $via" }
        foreach box [[[ord::get_db_tech] findVia $via] getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer} { set far_pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        lappend paths [dict create layer [dict get $path layer] type [dict get $path type] rule [dict get $path rule] \
            items [list [list point $new_column $far] [list point $column $far] [list rect {*}$far_pad]]]
    }
    return $paths
}

# A pin that the net reaches by a via inside it, with no M5 wire, has the
# pin as the net's only M5 there and needs no mend: a via from M6 that the
# router put there, or a via in the pin that an earlier mend made. The M4 of
# such a via and the jog from it are checked again.
proc via_inside {inst pin_name paths pin} {
    lassign $pin x1 y1 x2 y2
    set tech [ord::get_db_tech]
    set inside 0
    foreach path $paths {
        set via [path_via $path]
        if {$via eq "" || [layer_name $path] ni {M4 M5}} continue
        lassign [lindex [path_points $path] end] vx vy
        foreach box [[$tech findVia $via] getBoxes] {
            if {[[$box getTechLayer] getName] ne "M5"} continue
            if {$vx + [$box xMin] >= $x1 && $vx + [$box xMax] <= $x2
                && $vy + [$box yMin] >= min($y1, $y2) && $vy + [$box yMax] <= max($y1, $y2)} {
                set inside 1
                if {$via eq "VIA45"} {
                    set xs [list $vx]
                    foreach other $paths {
                        if {[layer_name $other] ne "M4"} continue
                        set points [path_points $other]
                        if {[llength $points] && [lsearch -exact -index 1 $points $vy] >= 0 && [lsearch -exact -index 0 $points $vx] >= 0} {
                            lappend xs {*}[lmap point $points { lindex $point 0 }]
                        }
                    }
                    check_jog $inst $pin_name $xs $vy
                }
            }
        }
    }
    return $inside
}

proc mend_pin {inst pin_name pin_box obstruction} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} return
    lassign [placed_box $inst $pin_box] x1 y1 x2 y2
    lassign [placed_box $inst $obstruction] ox1 oy1 ox2 oy2
    set x [expr {($x1 + $x2) / 2}]
    # Outer end on the slice's edge, and the direction out of the slice.
    if {$y2 == [[$inst getBBox] yMax]} {
        lassign [list $y2 $y1 1] outer inner out
    } elseif {$y1 == [[$inst getBBox] yMin]} {
        lassign [list $y1 $y2 -1] outer inner out
    } else {
        error "[$inst getName]/$pin_name: not on the slice's upper or lower edge"
    }
    set keep_out 60
    set paths [wire_paths $net]

    if {($out > 0 && $oy1 >= $inner) || ($out < 0 && $oy2 <= $inner)} {
        # The obstruction ends in the pin. The wire is carried on through the
        # pin and 60 nm past both of its ends, each piece from an end of the
        # wire there, since the wiring check takes overlapping pieces for an
        # open. Where the slice's metal beyond the pin's inner end leaves no
        # room for that piece, the wire ends exactly at the pin's inner end,
        # so that its metal there is the pin's own.
        set layer [[ord::get_db_tech] findLayer M5]
        set reach [expr {$keep_out - [$layer getWidth] / 2}]
        set ys {}
        foreach path $paths {
            set points [path_points $path]
            if {[layer_name $path] eq "M5" && [path_via $path] eq "" && [llength $points] == 2
                && [lindex $points 0 0] == $x && [lindex $points 1 0] == $x} {
                set span [lmap point $points { lindex $point 1 }]
                if {[tcl::mathfunc::min {*}$span] <= max($y1, $y2) && [tcl::mathfunc::max {*}$span] >= min($y1, $y2)} {
                    lappend ys {*}$span
                }
            }
        }
        if {$ys eq ""} {
            if {[via_inside $inst $pin_name $paths [list $x1 $y1 $x2 $y2]]} { return "" }
            error "[$inst getName]/$pin_name: no M5 wire joins the pin"
        }
        set low [tcl::mathfunc::min {*}$ys]
        set high [tcl::mathfunc::max {*}$ys]
        set pin [list $x1 [expr {min($y1, $y2)}] $x2 [expr {max($y1, $y2)}]]
        set reach_low $reach
        set reach_high $reach
        set how "through"
        if {$out > 0} {
            set piece [list $x1 [expr {$inner - $keep_out}] $x2 $inner]
        } else {
            set piece [list $x1 $inner $x2 [expr {$inner + $keep_out}]]
        }
        if {[too_near $inst M5 $piece y [list $pin]] ne ""} {
            if {$out > 0} { set reach_low [expr {-[$layer getWidth] / 2}] } else { set reach_high [expr {-[$layer getWidth] / 2}] }
            set how "through to the pin's inner end"
        } else {
            check_clear $inst $pin_name M5 $piece y [list $pin]
        }
        # Outside the slice, the slice's shapes that reach the pin are the
        # pin's own concern.
        if {$out > 0} {
            check_clear $inst $pin_name M5 [list $x1 $outer $x2 [expr {$outer + $keep_out}]] y [list $pin] 1
        } else {
            check_clear $inst $pin_name M5 [list $x1 [expr {$outer - $keep_out}] $x2 $outer] y [list $pin] 1
        }
        if {$low > min($y1, $y2) - $reach_low} {
            lappend paths [dict create layer $layer type ROUTED rule {} items [list \
                [list point $x $low] [list point $x [expr {min($y1, $y2) - $reach_low}]]]]
        }
        if {$high < max($y1, $y2) + $reach_high} {
            lappend paths [dict create layer $layer type ROUTED rule {} items [list \
                [list point $x $high] [list point $x [expr {max($y1, $y2) + $reach_high}]]]]
        }
        write_wire_paths $net $paths
        return $how
    }

    # The obstruction runs on past the pin's inner end, so no M5 wire can
    # join the pin. The via from M4 is moved into the pin, with its M5 pad
    # 1 nm inside the pin's outer end, and the M4 jog and the M3 under it
    # follow.
    foreach box [[[ord::get_db_tech] findVia VIA45] getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5"} { set via_reach [expr {-[$box yMin]}] }
    }
    set lifted [expr {$outer - $out * ($via_reach + 1)}]
    set kept {}
    set foot {}
    foreach path $paths {
        set points [path_points $path]
        if {[layer_name $path] eq "M5" && [path_via $path] eq "" && [llength $points] == 2
            && [lindex $points 0 0] == $x && [lindex $points 1 0] == $x} {
            set ys [lmap point $points { lindex $point 1 }]
            if {[tcl::mathfunc::min {*}$ys] <= max($y1, $y2) && [tcl::mathfunc::max {*}$ys] >= min($y1, $y2)} {
                foreach y $ys {
                    if {$out * ($y - $outer) > 0} { lappend foot $y }
                }
                continue
            }
        }
        lappend kept $path
    }
    if {[llength $foot] == 0 && [via_inside $inst $pin_name $paths [list $x1 $y1 $x2 $y2]]} { return "" }
    if {[llength $foot] != 1} {
        error "[$inst getName]/$pin_name: [llength $foot] M5 wires from outside join the pin, where one is expected"
    }
    set level [lindex $foot 0]

    # M3 column under the M4 jog
    set column $x
    foreach path $kept {
        set points [path_points $path]
        if {[layer_name $path] eq "M4" && [llength $points] == 2 && [path_via $path] eq ""
            && [lindex $points 0 1] == $level && [lindex $points 1 1] == $level} {
            set ends [lmap point $points { lindex $point 0 }]
            if {$x in $ends} { set column [lindex [lsearch -all -inline -not $ends $x] 0] }
        }
    }

    set paths {}
    set vias 0
    foreach path $kept {
        set layer [layer_name $path]
        set points [path_points $path]
        set ends [lmap point $points { lindex $point 0 }]
        set on_level [expr {[llength $points] > 0 && [lsearch -exact -index 1 $points $level] == 0}]
        if {$layer eq "M4" && $on_level && ($x in $ends || $column in $ends)} {
            if {[llength [lsearch -all -inline -not -regexp $ends "^($x|$column)\$"]]} {
                error "[$inst getName]/$pin_name: M4 wire at the pin's foot runs on past its via"
            }
            set lift all
            incr vias [expr {[path_via $path] eq "VIA45"}]
        } elseif {$layer eq "M3" && $on_level && $ends eq [list $column] && [path_via $path] eq "VIA34"} {
            set lift all
        } elseif {$layer eq "M3" && [path_via $path] eq "" && [list $column $level] in $points} {
            set lift end
        } else {
            lappend paths $path
            continue
        }
        dict set path items [lmap item [dict get $path items] {
            if {[lindex $item 0] eq "point" && ($lift eq "all" || [lrange $item 1 2] eq [list $column $level])} {
                lreplace $item 2 2 $lifted
            } else {
                set item
            }
        }]
        lappend paths $path
    }
    if {$vias != 1} {
        error "[$inst getName]/$pin_name: $vias VIA45 at the foot ($x, $level) of the pin's wire, where one is expected"
    }

    # M3 COLUMN
    # On the layout of 6d8537c the lifted column of u_slice1/core_wdata[124]
    # ended 23 nm from a piece of the slice's M3 on the same track, which
    # sign-off's routing check marks, so such a column moves to a clear track.
    set how "via in pin"
    if {$column == $x} {
        if {[column_blocked $inst $column $lifted $out]} {
            error "[$inst getName]/$pin_name: the M3 under the pin's via comes too near the slice's own M3"
        }
    } else {
        set new_column [clear_column $inst $x $column $lifted $out]
        if {$new_column != $column} {
            set paths [move_column $paths $column $new_column $lifted]
            set how "via in pin, M3 from $column to $new_column"
            lappend column $new_column
        }
    }
    check_jog $inst $pin_name [list $x {*}$column] $lifted
    write_wire_paths $net $paths
    return $how
}

set mended {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [covered_pins [$inst getMaster]] {
        set how [mend_pin $inst {*}$pin]
        if {$how ne ""} { lappend mended "[$inst getName]/[lindex $pin 0] ($how)" }
    }
}
puts "PIN ENDS [llength $mended] mended: [join $mended {, }]"

# CHECKS
check_macros
check_supplies {VDD VSS}

# DATABASE AND NETLIST
# The placement regions served the placer alone. The hand-off goes without
# them, and the placement checker of an older OpenROAD stops on them.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
save_stage final
write_sdc -digits 3 $build/final.sdc

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef

# REPORTS
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/final_setup.txt
report_checks -scene fast -path_delay min -group_path_count 20 -digits 1 > $build/final_hold.txt
report_slack_summary $build/final_slack.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.txt
report_design_area > $build/final_area.txt
report_failing_paths -format tsv -max_count 200 -file $build/final_failing.tsv
