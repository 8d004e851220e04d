# SUPPLY VIA PADS ON M3
# The M3 pad of each stack from the M2 rails to the straps is 34 nm tall,
# so its ends count as line ends (36 nm or less) under M3.S.2, which asks
# 25 nm to the side of a wire. The technology LEF takes only edges under
# 25 nm for line ends, so the router puts signal wires 18 nm beside them.
# Each such pad gets a 40 nm tall patch of its own width, which makes its
# ends sides, held to 18 nm by M3.S.1.

# M3 pads of the supply vias, as {x1 y1 x2 y2}, one for each via place
proc supply_pads {} {
    set block [ord::get_db_block]
    set pads {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} continue
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M3"} continue
                    set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    if {[dict exists $pads "$x,$y"]} {
                        lassign [dict get $pads "$x,$y"] ox1 oy1 ox2 oy2
                        lassign $pad x1 y1 x2 y2
                        set pad [list [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}] [expr {max($x2, $ox2)}] [expr {max($y2, $oy2)}]]
                    }
                    dict set pads "$x,$y" [list {*}$pad $net_name]
                }
            }
        }
    }
    return [dict values $pads]
}

proc pad_height {} {
    expr {round(0.040 * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc raise_supply_pads {} {
    set block [ord::get_db_block]
    set m3 [[ord::get_db_tech] findLayer M3]
    set height [pad_height]
    set swires {}
    set raised 0
    foreach pad [supply_pads] {
        lassign $pad x1 y1 x2 y2 net_name
        if {$y2 - $y1 >= $height} continue
        if {![dict exists $swires $net_name]} { dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED] }
        set middle [expr {($y1 + $y2) / 2}]
        odb::dbSBox_create [dict get $swires $net_name] $m3 $x1 [expr {$middle - $height / 2}] $x2 [expr {$middle + $height / 2}] STRIPE
        incr raised
    }
    puts "SUPPLY PADS $raised M3 pads raised to [pad_height] database units"
}

# The raised pad brings its long edges nearer to the ends of wires above and
# below it, which M3.S.2 holds to 25 nm where the router keeps 18. While
# signal wires are routed, an obstruction 7 nm taller than the pad on each
# side keeps their ends off. It overlaps the pad, which the router allows
# but its checker lists as a short, so it is taken out after the last
# routing step.
proc pad_guards {} {
    set m3 [[ord::get_db_tech] findLayer M3]
    set margin [expr {round(0.025 * [[ord::get_db_tech] getDbUnitsPerMicron]) - [$m3 getSpacing]}]
    set guards {}
    foreach pad [supply_pads] {
        lassign $pad x1 y1 x2 y2
        set middle [expr {($y1 + $y2) / 2}]
        set reach [expr {max($y2 - $y1, [pad_height]) / 2 + $margin}]
        lappend guards [list $x1 [expr {$middle - $reach}] $x2 [expr {$middle + $reach}]]
    }
    return $guards
}

proc guard_supply_pads {} {
    set block [ord::get_db_block]
    set m3 [[ord::get_db_tech] findLayer M3]
    set guards [pad_guards]
    foreach guard $guards { odb::dbObstruction_create $block $m3 {*}$guard }
    puts "SUPPLY PADS [llength $guards] M3 guards"
}

proc release_supply_pads {} {
    set guards {}
    foreach guard [pad_guards] { dict set guards $guard 1 }
    set released 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M3"
            && [dict exists $guards [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            odb::dbObstruction_destroy $obstruction
            incr released
        }
    }
    puts "SUPPLY PADS $released M3 guards released"
}
