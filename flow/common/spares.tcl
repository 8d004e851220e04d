# Spare groups on a grid no coarser than the reach allows and fine enough
# for the share of cell area that spares must have. Grid rows that cross the
# macro row put their groups in the middle of each pin channel instead.
# Inputs are tied low; the flop is clocked by the ungated clock and shifts on
# scan_en, and joins a chain when the chains are stitched.
proc insert_spare_groups {share reach clock_port enable_port channel_centres} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set clock [[$block findBTerm $clock_port] getNet]
    set enable [[$block findBTerm $enable_port] getNet]
    set kinds {inv INVx1 nand NAND2x1 nor NOR2x1 aoi AOI22x1 xor XOR2x1 flop SDFHx1}

    # group size and count: the spare cells alone, since the check counts
    # their tie cells apart
    set group_area 0.0
    foreach {kind cell} $kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set cell_area 0.0
    set row_low 1e12
    set row_high -1e12
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set row_low [expr {min($row_low, [[$inst getBBox] yMin])}]
            set row_high [expr {max($row_high, [[$inst getBBox] yMax])}]
        } elseif {![string match TAPCELL* [$master getName]]} {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
    }
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set wanted [expr {$share * $cell_area / $group_area}]
    # A square grid of pitch p reaches p / sqrt(2) from its points. Rows that
    # cross the macro row hold fewer groups, so the pitch shrinks until the
    # grid holds the wanted count.
    set pitch [expr {min($reach * sqrt(2.0), sqrt($width * $height / $wanted))}]
    while 1 {
        set columns [expr {int(ceil($width / $pitch))}]
        set rows [expr {int(ceil($height / $pitch))}]
        set count 0
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {round(([$die yMin] / double($dbu) + ($row + 0.5) * $height / $rows) * $dbu)}]
            incr count [expr {$y > $row_low && $y < $row_high ? [llength $channel_centres] : $columns}]
        }
        if {$count >= $wanted} break
        set pitch [expr {$pitch * 0.95}]
    }

    set groups 0
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {round(([$die yMin] / double($dbu) + ($row + 0.5) * $height / $rows) * $dbu)}]
        if {$y > $row_low && $y < $row_high} {
            set places [lmap centre $channel_centres {expr {round($centre * $dbu)}}]
        } else {
            set places {}
            for {set column 0} {$column < $columns} {incr column} {
                lappend places [expr {round(([$die xMin] / double($dbu) + ($column + 0.5) * $width / $columns) * $dbu)}]
            }
        }
        foreach place_x $places {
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
    puts [format "SPARES %d groups of %.2f um2, grid %d x %d at %.1f um" $groups $group_area $columns $rows $pitch]
    return $groups
}
