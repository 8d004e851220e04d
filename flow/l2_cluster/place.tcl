source $::env(FLOW_DIR)/l2_cluster/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set ::scan_enable_free 1
load_stage floorplan

# The repairs' noise cures put a repeater every 20 um or so on reset nets and
# on wires into the slices, which is most of the spine, against crosstalk
# that no limit of ours asks about. They are turned off (the setting stays in
# the database for the later stages).
set_signoff_parts -noise_cures 0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * $::dbu)}] }

# SPINE
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l2_slice"} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$die yCenter]} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
}
set spine_height [expr {($spine_top - $spine_bottom) / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]

# PLACES OF THE TOP'S CELLS
# The mesh port's pin registers stand at the east end of the spine, the
# reg_clk registers of the register port and of the reset crossing at the
# west end, and every other register in the centre block: ordering point,
# crossbar, slice port registers, the clk half of the register port, the
# core reset synchronizer that roots the reset tree, and the mesh port's
# queues and credit counters, whose pop and ready signals are decided there
# within the same cycle. Gates go to the centre, but for those that drive a
# pin of an end, or only registers of one end, so that no logic is drawn out
# along the spine and no path runs to an end and back. Each region is as long as its cells
# need at the density below, at least 20 um, and spans the spine. Port
# buffers, repeaters and the clock tree stay free.
proc sequential {inst} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# Pin registers are those within two gates of a mesh pin, forwards from an
# input or backwards from an output.
set mesh_registers {}
foreach bterm [$block getBTerms] {
    if {![string match mesh_* [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$input != [$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[sequential $inst]} {
                    dict set mesh_registers $inst 1
                    continue
                }
                foreach pin [$inst getITerms] {
                    if {$input == [$pin isOutputSignal] && [$pin getNet] ne "NULL" &&
                        [[$pin getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets $next
    }
}
set reg_clock [[$block findBTerm reg_clk] getNet]
set place_of {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TIE* [$master getName]]} continue
    if {![sequential $inst]} {
        lappend gates $inst
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[dict exists $mesh_registers $inst]} {
        dict set place_of $inst east
    } elseif {$clock_pin ne "NULL" && [$clock_pin getNet] eq $reg_clock} {
        dict set place_of $inst west
    } else {
        dict set place_of $inst centre
    }
}
foreach inst $gates {
    set sides {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match mesh_* [$bterm getName]]} { dict set sides east 1 }
            if {[string match rp_* [$bterm getName]]} { dict set sides west 1 }
        }
        foreach other [$net getITerms] {
            set load [$other getInst]
            if {$load eq $inst || ![$other isInputSignal]} continue
            dict set sides [expr {[sequential $load] && [dict exists $place_of $load] ? [dict get $place_of $load] : "centre"}] 1
        }
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] { lappend pins [$bterm getName] }
        }
    }
    set sides [dict keys $sides]
    if {[lsearch -glob $pins mesh_*] >= 0} {
        dict set place_of $inst east
    } elseif {[lsearch -glob $pins rp_*] >= 0} {
        dict set place_of $inst west
    } else {
        dict set place_of $inst [expr {[llength $sides] == 1 ? [lindex $sides 0] : "centre"}]
    }
}
set members {east {} west {} centre {}}
set areas {east 0.0 west 0.0 centre 0.0}
dict for {inst place} $place_of {
    dict lappend members $place $inst
    dict set areas $place [expr {[dict get $areas $place] + [[$inst getMaster] getArea] / double($dbu) / $dbu}]
}
set region_density 0.35
set end_margin 6.0
foreach place {east west centre} {
    set length [expr {max(20.0, [dict get $areas $place] / $region_density / $spine_height)}]
    switch $place {
        east { set x0 [expr {$die_width - $end_margin - $length}]; set x1 [expr {$die_width - $end_margin}] }
        west { set x0 $end_margin; set x1 [expr {$end_margin + $length}] }
        centre { set x0 [expr {($die_width - $length) / 2}]; set x1 [expr {($die_width + $length) / 2}] }
    }
    set region [odb::dbRegion_create $block $place]
    odb::dbBox_create $region [um $x0] $spine_bottom [um $x1] $spine_top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $place]
    foreach inst [dict get $members $place] { $group addInst $inst }
    puts [format "REGION %s %d cells, %.0f um2, x %.1f to %.1f um" $place \
        [llength [dict get $members $place]] [dict get $areas $place] $x0 $x1]
}

# PORT BUFFERS
# Every cluster port gets a buffer next to its pin. buffer_ports leaves out
# the clocks, whose tree roots stand there instead, and test_mode, which is
# under case analysis, so that one is buffered by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set test_mode_net [[$block findBTerm test_mode] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$test_mode_net getName] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.4 -skip_io

# FAR LOADS
# A register at an end whose output also runs to the centre (a ready bit
# read back as status, say) drives its near loads directly and the far ones
# through a buffer of their own. Else the repeaters of the far branch sit
# between the register and its pin.
set far [um 200]
set split 0
foreach place {east west} {
    foreach inst [dict get $members $place] {
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            set near 0
            set far_pins {}
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] load_x load_y
                if {abs($load_x - $x) > $far} {
                    lappend far_pins [get_pins [$load getName]]
                } else {
                    incr near
                }
            }
            incr near [llength [$net getBTerms]]
            if {$near == 0 || [llength $far_pins] == 0} continue
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $far_pins \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name far_load_buffer -net_name far_load
            incr split
        }
    }
}
puts "FAR LOADS $split register outputs split"

# REPEATERS
estimate_parasitics -placement
repair_design

# SPARES
# A group (inverter, NAND2, NOR2, AOI22, XOR2 and a scan flop, each input on
# a tie cell of its own) at every point of a grid in the spine, no coarser
# than 28 um across and 25.5 um along it, and of a row along the middle of
# each 5.4 um strip, no coarser than 37.5 um. The flops are clocked by clk
# and shift on scan_en, and join the chains below.
#
# Groups are set firm on free sites at their points. Left movable, those in
# the centre block were moved out to its edges, because the placer keeps a
# region's sites for the members of its group. A group takes four rows: the
# XOR2 and AOI22 below its point, the flop at it, the other three above and
# the tie cells on top. Every spare then stands within 0.9 um of its point
# along the rows and 0.4 um across them, and no place in the spine or the
# strips is more than 19.7 um from a spare of each kind. Every point gets a group,
# because the repairs below add buffers where there was no cell before.
set clock [[$block findBTerm clk] getNet]
set enable [[$block findBTerm scan_en] getNet]
proc spread {low high pitch} {
    set count [expr {int(ceil(($high - $low) / double($pitch)))}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lappend places [expr {round($low + ($index + 0.5) * ($high - $low) / double($count))}]
    }
    return $places
}
set points {}
foreach y [spread $spine_bottom $spine_top [um 28]] {
    foreach x [spread [$die xMin] [$die xMax] [um 25.5]] { lappend points [list $x $y] }
}
foreach y [list [expr {[$die yMin] + [um 2.7]}] [expr {[$die yMax] - [um 2.7]}]] {
    foreach x [spread [$die xMin] [$die xMax] [um 37.5]] { lappend points [list $x $y] }
}

# Sites held by fixed cells, by row
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc sites_free {row_y left right} {
    if {![dict exists $::taken $row_y]} { return 1 }
    foreach span [dict get $::taken $row_y] {
        if {$left < [lindex $span 1] && [lindex $span 0] < $right} { return 0 }
    }
    return 1
}
set row_at {}
foreach row [$block getRows] { dict set row_at [[$row getBBox] yMin] $row }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

set kinds {inv INVx1 nand NAND2x1 nor NOR2x1 aoi AOI22x1 xor XOR2x1 flop SDFHx1}
set stack {{xor aoi} {flop} {nor inv nand} {inv_tie nand_tie nor_tie aoi_tie xor_tie flop_tie}}
set groups 0
foreach point $points {
    lassign $point px py
    set name "spare_$groups"
    set cells {}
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
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        $tie setDoNotTouch 1
        dict set cells $kind $inst
        dict set cells ${kind}_tie $tie
    }

    # each row of the stack centred on the point, or on the nearest free sites
    set row_y [expr {($py - [$die yMin]) / $row_height * $row_height + [$die yMin] - $row_height}]
    foreach line $stack {
        set row [dict get $row_at $row_y]
        set insts [lmap kind $line { dict get $cells $kind }]
        set width 0
        foreach inst $insts { incr width [[$inst getMaster] getWidth] }
        set start [expr {($px - $width / 2) / $site * $site}]
        for {set step 0} {$step < 200} {incr step} {
            set left [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
            if {[sites_free $row_y $left [expr {$left + $width}]]} break
        }
        foreach inst $insts {
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            set left [expr {$left + [[$inst getMaster] getWidth]}]
        }
        dict lappend taken $row_y [list [expr {$left - $width}] $left]
        incr row_y $row_height
    }
    incr groups
}
puts "SPARES $groups groups"
global_connect

# SCAN CHAINS
# Chains 32 to 35 take the top's clk flops and chain 36 its reg_clk flops,
# each cut into equal parts by x. A chain runs from its scan pin on the west
# edge up and down 10 um strips of its part, so that no hop jumps between the
# strips and the spine, and never ends on the first stage of a synchronizer.
proc stitch_domain {flops first_chain chains} {
    set block [ord::get_db_block]
    set strip_width [expr {10 * [$block getDefUnits]}]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$total * $chain / $chains}] [expr {$total * ($chain + 1) / $chains - 1}]]
        set groups {}
        foreach flop $members {
            dict lappend groups [expr {[lindex $flop 0] / $strip_width}] $flop
        }
        set ordered {}
        set upward 1
        foreach strip [lsort -integer [dict keys $groups]] {
            set direction [expr {$upward ? "-increasing" : "-decreasing"}]
            lappend ordered {*}[lmap flop [lsort -integer $direction -index 1 [dict get $groups $strip]] {lindex $flop 2}]
            set upward [expr {!$upward}]
        }
        if {[string match *first_stage* [[lindex $ordered end] getName]]} {
            set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
        }
        set index [expr {$first_chain + $chain}]
        set previous [port_net $block "scan_in\[$index\]"]
        foreach inst $ordered {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }
        set out [$block findBTerm "scan_out\[$index\]"]
        set old [$out getNet]
        $out disconnect
        if {$old ne "NULL"} { remove_dead_ties $old }
        $out connect $previous
        lappend lengths [llength $ordered]
    }
    return $lengths
}
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[[$inst findITerm CLK] getNet] eq $reg_clock} {
        lappend reg_flops [list $x $y $inst]
    } else {
        lappend core_flops [list $x $y $inst]
    }
}
set core_chains [stitch_domain $core_flops 32 4]
set reg_chain [stitch_domain $reg_flops 36 1]
puts "SCAN chains 32 to 35 of [join $core_chains {, }] flops, chain 36 of $reg_chain"

# REPAIR
estimate_parasitics -placement
repair_design
puts "REGIONS [join_regions] repair cells joined"
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_design
puts "REGIONS [join_regions] repair cells joined"
detailed_placement
optimize_mirroring
check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}
check_constraints $build/place_constraints.txt

# REPORTS
estimate_parasitics -placement -spef_file $build/place.spef
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/place_setup.txt
report_checks -scene fast -path_delay min -group_path_count 10 -digits 1 > $build/place_hold.txt
report_slack_summary $build/place_slack.txt
report_design_area > $build/place_area.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $build/place_limits.txt
report_failing_paths -format tsv -max_count 200 -file $build/place_failing.tsv
check_routability -report_file $build/place_congestion.rpt > $build/place_routability.txt

save_stage place
