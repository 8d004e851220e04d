# Spare groups on a square grid. A group that would fall on a macro moves to
# the middle of the nearest pin channel at the same height. Inputs are tied
# low; the flop is clocked by the ungated clock and shifts on scan_en, and
# joins a chain when the chains are stitched.
proc insert_spare_groups {pitch clock_port enable_port channel_centres} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set clock [[$block findBTerm $clock_port] getNet]
    set enable [[$block findBTerm $enable_port] getNet]
    set kinds {inv INVx1 nand NAND2x1 nor NOR2x1 aoi AOI22x1 xor XOR2x1 flop SDFHx1}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }

    set step [expr {round($pitch * $dbu)}]
    set groups 0
    for {set y [expr {[$die yMin] + $step / 2}]} {$y < [$die yMax]} {incr y $step} {
        for {set x [expr {[$die xMin] + $step / 2}]} {$x < [$die xMax]} {incr x $step} {
            set place_x $x
            foreach box $macros {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set nearest {}
                    foreach centre $channel_centres {
                        set centre [expr {round($centre * $dbu)}]
                        lappend nearest [list [expr {abs($centre - $x)}] $centre]
                    }
                    set place_x [lindex [lsort -integer -index 0 $nearest] 0 1]
                }
            }

            # one tie cell for each spare, so that no tie net needs buffers
            set name "spare_$groups"
            foreach {kind cell} $kinds {
                set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${name}_$kind]
                set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_${kind}_tie]
                set low [odb::dbNet_create $block ${name}_${kind}_low]
                [$tie findITerm L] connect $low
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect $clock }
                        SE { $iterm connect $enable }
                        default { $iterm connect $low }
                    }
                }
                foreach cell_inst [list $inst $tie] {
                    $cell_inst setLocation $place_x $y
                    $cell_inst setPlacementStatus PLACED
                }
                if {$kind ne "flop"} { $inst setDoNotTouch 1 }
                $tie setDoNotTouch 1
            }
            incr groups
        }
    }
    puts "SPARES $groups groups at a $pitch um pitch"
    return $groups
}
