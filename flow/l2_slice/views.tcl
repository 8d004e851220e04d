source $::env(FLOW_DIR)/l2_slice/setup.tcl

# One corner a session (CORNERS), from the stage named by VIEW_STAGE.
set stage $::env(VIEW_STAGE)
set corner $::env(CORNERS)
read_db $build/$stage.odb
configure_layout

# The constraints without their driving cells, which a timing model would
# otherwise count into every arc.
set copy $build/views_sdc
file mkdir $copy
foreach name {l2_slice.func.sdc l2_slice.interfaces.sdc} {
    set in [open $constraints/$name]
    set out [open $copy/$name w]
    foreach line [split [read $in] \n] {
        if {![string match set_driving_cell* $line]} { puts $out $line }
    }
    close $in
    close $out
}
# A routed stage is timed from sign-off's parasitics of its corner (VIEW_SPEF)
# or its own SPEF, with propagated clocks, an earlier one from placement
# estimates. The SPEF is read after the loads are set.
# The layout tool's extraction reads wire capacitance about 15% above
# sign-off's, which put the slice's clock late in the views, so that they
# read the core inputs' setup about 11 ps more kindly than flat timing.
set spef [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" ? $::env(VIEW_SPEF) : "$build/$stage.spef"}]
if {[file exists $spef]} {
    set ::clock_tree_built 1
}
read_sdc $copy/l2_slice.func.sdc
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set view_dir [expr {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne "" ? $::env(VIEW_DIR) : $build}]
file mkdir $view_dir
write_timing_model -scene $corner -library_name l2_slice_$corner $view_dir/l2_slice_$corner.lib

# EXACT M4 AT PINS
# The abstract grows and merges the slice's metal, so the M4 pad of the
# slice's own via at the inner end of a pin becomes part of a block wider
# than 24 nm, which asks 72 nm of spacing. Where the slice's M5 runs on past
# a pin's inner end, the top must join the pin by a via inside it, whose M4
# pad then lies 36 nm from that block, while the real pad is 24 nm tall and
# asks 24 nm. Near each such pin the abstract's M4 is replaced by the
# slice's exact M4, in a window 0.5 um to each side of the pin and 0.3 um
# into the slice.
proc exact_m4_at_pins {lef} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set side [expr {round(0.5 * $micron)}]
    set depth [expr {round(0.3 * $micron)}]
    set in [open $lef]
    set lines [split [string trimright [read $in] \n] \n]
    close $in

    # Pins on M5 at the upper and lower edges, and M5 obstructions
    set pins {}
    set obstructions {}
    set section ""
    set layer ""
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> name]} { set section pin }
        if {[regexp {^  OBS} $line]} { set section obs }
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
        if {$layer eq "M5" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }]
            if {$section eq "pin"} { lappend pins $box } elseif {$section eq "obs"} { lappend obstructions $box }
        }
    }
    set windows {}
    foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        foreach obstruction $obstructions {
            lassign $obstruction ox1 oy1 ox2 oy2
            if {$ox1 != $x1 || $ox2 != $x2} continue
            if {$y2 == [$die yMax] && $oy1 < $y1 && $oy2 > $y1} {
                lappend windows [list [expr {$x1 - $side}] [expr {$y2 - $depth}] [expr {$x2 + $side}] [expr {$y2 + $depth}]]
            } elseif {$y1 == [$die yMin] && $oy2 > $y2 && $oy1 < $y2} {
                lappend windows [list [expr {$x1 - $side}] [expr {$y1 - $depth}] [expr {$x2 + $side}] [expr {$y1 + $depth}]]
            }
        }
    }
    if {![llength $windows]} {
        puts "EXACT M4 no pin with M5 past its inner end"
        return
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach window $windows {
            if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]} {
                error "macro [$inst getName] inside the exact M4 window $window"
            }
        }
    }

    # Exact M4 of wires, vias and supply shapes in the windows
    set exact {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
                            lappend exact [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                } elseif {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M4"} {
                    lappend exact [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    lassign [$sbox getViaXY] x y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
                            lappend exact [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                } elseif {[[$sbox getTechLayer] getName] eq "M4"} {
                    lappend exact [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    set clipped {}
    foreach box $exact {
        foreach window $windows {
            if {[overlap $box $window]} { lappend clipped [clip $box $window] }
        }
    }

    # Rewrite: the abstract's M4 leaves the windows, the exact M4 fills them
    set out [open $lef w]
    set section ""
    set layer ""
    set replaced 0
    foreach line $lines {
        if {[regexp {^  OBS} $line]} { set section obs }
        if {$section eq "obs" && [regexp {^  END} $line]} {
            puts $out "    LAYER M4 ;"
            foreach box $clipped { puts $out "     RECT  [microns $box $micron] ;" }
            set section ""
        }
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            puts $out $line
            continue
        }
        if {$section eq "obs" && $layer eq "M4" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            set pieces [list [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }]]
            foreach window $windows {
                set pieces [concat {*}[lmap piece $pieces { subtract $piece $window }]]
            }
            if {[llength $pieces] == 1 && [lindex $pieces 0] eq [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }]} {
                puts $out $line
                continue
            }
            incr replaced
            foreach piece $pieces { puts $out "     RECT  [microns $piece $micron] ;" }
            continue
        }
        puts $out $line
    }
    close $out
    puts "EXACT M4 [llength $windows] windows, $replaced abstract rectangles cut, [llength $clipped] exact rectangles"
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc clip {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]
}

# Parts of a outside b, as up to four rectangles
proc subtract {a b} {
    if {![overlap $a $b]} { return [list $a] }
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set pieces {}
    if {$ax1 < $bx1} { lappend pieces [list $ax1 $ay1 $bx1 $ay2] }
    if {$ax2 > $bx2} { lappend pieces [list $bx2 $ay1 $ax2 $ay2] }
    set mx1 [expr {max($ax1, $bx1)}]
    set mx2 [expr {min($ax2, $bx2)}]
    if {$ay1 < $by1} { lappend pieces [list $mx1 $ay1 $mx2 $by1] }
    if {$ay2 > $by2} { lappend pieces [list $mx1 $by2 $mx2 $ay2] }
    return $pieces
}

proc microns {box micron} {
    join [lmap value $box { format %.3f [expr {$value / double($micron)}] }] " "
}

# The abstract is written once, from the slow session of the flow's own
# views. Its M6 bands must show free, so the routing blockages that kept the
# slice out of them go first.
if {$corner eq "slow" && $view_dir eq $build} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $build/l2_slice.lef
    exact_m4_at_pins $build/l2_slice.lef
}
