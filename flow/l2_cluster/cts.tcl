source $::env(FLOW_DIR)/l2_cluster/setup.tcl
source $::env(FLOW_DIR)/l2_cluster/clock_arrival.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set ::scan_enable_free 1
load_stage place
set block [ord::get_db_block]
set dbu [$block getDefUnits]


proc inst_of {sta_inst} {
    return [[ord::get_db_block] findInst [get_full_name $sta_inst]]
}

# Buffer that drives the given pins from a place of its own; returns it.
proc drive {name pins x y {cell BUFx12f_ASAP7_75t_R}} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {iterm_pin $iterm}] \
        -location [list $x $y] -buffer_name $name -net_name $name -load_pins_on_diff_nets]
    return [settle [inst_of $buffer] $x $y]
}

# A tree cell goes to the row and site at a place, or the nearest free site
# along its row, and stays there, and the placer moves any movable cell
# that it overlaps. Left to the placer, the roots at the crowded centre moved
# up to 78 um and the slice tree lost its symmetry.
proc settle {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$py < [$box yMin] || $py >= [$box yMax] || $px < [$box xMin] || $px >= [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + ($px - [$box xMin]) / $site * $site}]
        for {set step 0} {$step < 200} {incr step} {
            set left [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
            if {![taken [$box yMin] $left [expr {$left + $width}]]} break
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        dict lappend ::taken_sites [$box yMin] [list $left [expr {$left + $width}]]
        return $inst
    }
    error "no row at $x $y um"
}

# Sites of each row that fixed cells and placed tree cells hold.
set taken_sites {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$inst getBBox]
    dict lappend taken_sites [$box yMin] [list [$box xMin] [$box xMax]]
}
proc taken {row_y left right} {
    if {![dict exists $::taken_sites $row_y]} { return 0 }
    foreach span [dict get $::taken_sites $row_y] {
        if {$left < [lindex $span 1] && [lindex $span 0] < $right} { return 1 }
    }
    return 0
}

# Repeaters from a point back along the spine to a buffer's input, no more
# than 60 um apart; returns the first, which the source is to drive. At 120
# um the wire gave half of each stage's delay, which does not scale with the
# corner as the cells do, and the long branches came 70 to 110 ps late at
# the fast corner after being balanced at the slow one.
proc repeat_to {name buffer from_x y {cell BUFx12f_ASAP7_75t_R}} {
    lassign [$buffer getLocation] x
    set x [expr {$x / double($::dbu)}]
    set stages [expr {int(ceil(abs($x - $from_x) / 60.0))}]
    for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
        set buffer [drive $name [list [$buffer findITerm A]] [expr {$from_x + ($x - $from_x) * $stage / $stages}] $y $cell]
    }
    return $buffer
}

# Tree cells join no group when they are made, so legalizing keeps them out
# of the regions and leaves them at a region's edge, up to 80 um from their
# registers, which gave clock slews up to 100 ps at TT. Each clock cell
# whose loads all lie in one group therefore joins that group at the middle
# of its loads, leaves first. Returns the count.
proc join_load_groups {} {
    set block [ord::get_db_block]
    set joined 0
    for {set pass 0} {$pass < 16} {incr pass} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $master]} continue
            set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set group NULL
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[$load getGroup] eq "NULL" || ([llength $xs] && [$load getGroup] ne $group)} {
                    set group NULL
                    break
                }
                set group [$load getGroup]
                lassign [$load getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            if {$group eq "NULL"} continue
            $group addInst $inst
            $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
            incr changed
        }
        incr joined $changed
        if {!$changed} break
    }
    return $joined
}

# CLOCK GATE CLONES
# A gate that clocks registers all along the spine is reached some 350 ps
# before them, and its enable, which often comes from a far slice, loses
# that time. Each gate whose registers number more than 24 is cloned, one
# clone for each run of up to 24 registers in order of x, and the clone
# stands at the middle of its run, in its gate's group, so that it is
# clocked close to them.
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set loads {}
            break
        }
        lappend loads [list [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1] $iterm]
    }
    set count [llength $loads]
    if {$count <= 24} continue
    set runs [expr {int(ceil($count / 24.0))}]
    set loads [lsort -integer -index 0 $loads]
    for {set run 1} {$run < $runs} {incr run} {
        set members [lrange $loads [expr {$count * $run / $runs}] [expr {$count * ($run + 1) / $runs - 1}]]
        set name [$inst getName]_clone$run
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set xs {}
        set ys {}
        foreach member $members {
            lappend xs [lindex $member 0]
            lappend ys [lindex $member 1]
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
        $clone setPlacementStatus PLACED
        if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $clone }
        incr clones
    }
    set members [lrange $loads 0 [expr {$count / $runs - 1}]]
    $inst setLocation [expr {round([mean [lmap member $members {lindex $member 0}]])}] \
        [expr {round([mean [lmap member $members {lindex $member 1}]])}]
}
global_connect
detailed_placement
puts "GATE CLONES $clones"

# TRUNK
# clk enters on the south edge below the middle channel, which holds no
# rows. One BUFx12f in the south strip at the pin drives the 190 um up the
# channel to a second one 3 um below the spine's middle, where the
# slice tree takes the middle row and the east branch the row 3 um above it.
# Each insert_buffer moves all loads behind the new buffer, so the last one
# drives every sink.
set centre_box [lindex [[$block findRegion centre] getBoundaries] 0]
set centre_x [expr {([$centre_box xMin] + [$centre_box xMax]) / 2.0 / $dbu}]
set spine_y [expr {([$centre_box yMin] + [$centre_box yMax]) / 2.0 / $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk {}
foreach {x y} [list $pin_x 2.7 $centre_x [expr {$spine_y - 3}]] {
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$clock_net getName] \
        -location [list $x $y] -buffer_name clk_trunk -net_name clk_trunk]
    set buffer [settle [inst_of $buffer] $x $y]
    set clock_net [[$buffer findITerm Y] getNet]
    lappend trunk $buffer
}
puts "TRUNK [llength $trunk] buffers from the pin at x [format %.1f $pin_x] um to the spine"

# SINKS
# The sinks at the trunk's end by what they are and where they lie: the
# slices' clock pins, the clock gates and free registers of the centre
# block, the mesh port's pin registers at the east end, and the spare flops,
# which lie all over the strips and the spine.
set east_x [expr {[$centre_box xMax] + 200 * $dbu}]
set sinks {slices {} gates {} free {} east {} spares {}}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend sinks slices $iterm
    } elseif {[string match spare_*_flop [$inst getName]]} {
        dict lappend sinks spares $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend sinks gates $iterm
    } elseif {[lindex [$inst getLocation] 0] > $east_x} {
        dict lappend sinks east $iterm
    } else {
        dict lappend sinks free $iterm
    }
}
set gated {}
set branches {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gated $iterm
            dict lappend branches $inst $iterm
        }
    }
}
dict for {name iterms} $sinks { puts "SINKS $name [llength $iterms]" }
puts "SINKS gated registers [llength $gated]"

# DELAY LINE
# The slices' registers are clocked some 300 ps after their clock pins, so
# every group of sinks hangs on its own tap of a line of buffers at the
# centre, and the taps are chosen below from the measured tree.
set line {}
set line_x [expr {$centre_x + 6}]
for {set stage 1} {$stage <= 40} {incr stage} {
    set y [expr {$spine_y + ($stage - 20) * 0.27}]
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [$clock_net getName] \
        -location [list $line_x $y] -buffer_name clk_delay -net_name clk_delay]
    lappend line [settle [inst_of $buffer] $line_x $y]
}
set taps [lmap buffer $line {[$buffer findITerm A] getNet}]
lappend taps $clock_net

# SLICE TREE
# An H along the spine: a buffer between the two slices of each column
# drives both clock pins, a buffer midway between two columns drives those,
# and a root at the centre drives both halves. Every path from the root is
# the same length, so the slices are clocked together.
#
# The repeaters are BUFx6f, so that the wire takes a share of each stage's
# delay nearer that in the gated branches, which are mostly cells. At this
# stage with BUFx12f the slices' registers came 25 ps ahead of the
# reference at SS and 31 ps behind it at FF, and with BUFx6f 21 and 17 ps.
# BUFx4 took that to 9 and 11 ps but made every branch 180 ps later at SS.
set repeater BUFx6f_ASAP7_75t_R
set columns {}
foreach iterm [dict get $sinks slices] {
    set box [$iterm getBBox]
    set x [expr {round([$box xMin] / double($dbu))}]
    set y [expr {[$box yMin] / double($dbu) > $spine_y ? [$box yMin] / double($dbu) - 1.0 : [$box yMax] / double($dbu) + 1.0}]
    dict lappend columns $x [[drive clk_slice_pin [list $iterm] $x $y] findITerm A]
}
set column_buffers {}
dict for {x pins} $columns {
    lappend column_buffers [list $x [drive clk_slice_column $pins $x $spine_y]]
}
set column_buffers [lsort -real -index 0 $column_buffers]
set halves {}
foreach {left right} $column_buffers {
    set middle [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
    set firsts {}
    foreach column [list $left $right] {
        lappend firsts [[repeat_to clk_slice_arm [lindex $column 1] $middle $spine_y $repeater] findITerm A]
    }
    lappend halves [[repeat_to clk_slice_half [drive clk_slice_half $firsts $middle $spine_y] $centre_x $spine_y \
        $repeater] findITerm A]
}
set roots [dict create slices [drive clk_slice_root $halves [expr {$centre_x - 6}] $spine_y]]

# GROUP ROOTS
# The centre block's root stands at its middle, the east end's at the
# middle of its registers with repeaters back to the centre, and the spare
# flops' at the centre. The tree builder works below these roots only.
dict set roots free [drive clk_free [dict get $sinks free] $centre_x [expr {$spine_y + 10}]]
dict set roots gates [drive clk_gates [dict get $sinks gates] $centre_x [expr {$spine_y - 10}]]
set east_xs [lmap iterm [dict get $sinks east] {lindex [[$iterm getInst] getLocation] 0}]
set east_middle [expr {([tcl::mathfunc::min {*}$east_xs] + [tcl::mathfunc::max {*}$east_xs]) / 2.0 / $dbu}]
set east_y [expr {$spine_y + 3}]
set east_root [drive clk_east [dict get $sinks east] $east_middle $east_y]
set east_nets [list [[$east_root findITerm Y] getNet]]
# The east branch gets BUFx4 for the same reason. The router lays its
# 60 um stages straight on M6, with 7 to 8 fF where this stage's estimate
# has 9.6, so the routed branch scales less between corners than the
# estimate shows. At global route the mesh registers came 1 ps ahead of
# the reference at SS and 17 ps behind it at FF with BUFx6f, and 12 and
# 2 ps ahead with BUFx4.
dict set roots east [repeat_to clk_east_repeat $east_root $centre_x $east_y BUFx4_ASAP7_75t_R]
dict set roots spares [drive clk_spare [dict get $sinks spares] [expr {$centre_x - 12}] $spine_y]
detailed_placement

# TREES
# Below the roots of the free registers, the clock gates, the east end and
# the spares, behind every clock gate, and for reg_clk at the west end. The
# builder balances each tree on its own, and the delay cells and taps below
# set the groups against each other.
set tree_nets [list [[[$block findBTerm reg_clk] getNet] getName]]
foreach name {free gates spares} {
    lappend tree_nets [[[[dict get $roots $name] findITerm Y] getNet] getName]
}
lappend tree_nets [[lindex $east_nets 0] getName]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend tree_nets [$net getName] }
}
# With a skew limit, timing repair may rebuild the tree within it, and in a
# trial it spread the slices' clock pins over 85 ps and moved the east end
# 72 ps from the mean. A limit of 0 keeps the tree as built.
#
# Sign-off holds clock pins to 60 ps of slew at TT. A leaf's slew at SS is
# 1.03 (wire-bound) to 1.4 (cell-bound) times that at TT, so the same 60 ps
# as a limit at SS, of which the builder aims at 4/5, keeps TT under it.
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew 0 \
    -max_sink_slew 60
mark_clock_nets {clk reg_clk}
puts "GROUPS [join_load_groups] tree cells joined their loads' regions"
detailed_placement

# SPARES BESIDE THE REGISTERS
# A spare flop inside the centre block or the east end leaves the spares'
# tree for a BUFx4 of its own beside it, fed from the net that feeds the
# nearest leaf buffer of the registers there, so that a copy that
# stepping B makes of one of those registers is clocked like it. The
# spares' own tree spans the whole cluster, and on it the centre block's
# spares were clocked from 61 ps before to 41 ps after the top's mean at
# SS. The tree builder still gets every spare flop, because both trials
# that changed its sinks rebuilt the free registers' tree with 60 to 64 ps
# of spread at SS where it had 14 ps.
set east_box [lindex [[$block findRegion east] getBoundaries] 0]
proc inside {inst box} {
    set cell [$inst getBBox]
    return [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
                  [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
}
set joined {}
foreach {name box} [list free $centre_box east $east_box] {
    set leaves {}
    foreach register [dict get $sinks $name] {
        dict set leaves [[[$register getNet] getFirstOutput] getInst] 1
    }
    set kept {}
    foreach iterm [dict get $sinks spares] {
        set inst [$iterm getInst]
        if {![inside $inst $box]} {
            lappend kept $iterm
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        foreach buffer [dict keys $leaves] {
            lassign [$buffer getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect [[$best findITerm A] getNet]
        drive clk_spare_leaf [list $iterm] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] BUFx4_ASAP7_75t_R
        dict lappend sinks $name $iterm
        lappend joined $iterm
    }
    dict set sinks spares $kept
}
mark_clock_nets {clk reg_clk}
puts "SPARES [llength $joined] spare flops moved beside the leaves of the free and east registers"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF SLEW
# Three leaves of the spare flops, which lie up to 50 um apart in the
# strips, still reached 104 ps at TT under the builder's slew limit. A
# register whose clock slew at SS is over 55 ps gets a BUFx4 of its own
# beside it.
set far_sinks 0
foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -scenes slow -digits 1 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} continue
    if {max($rise, $fall) <= 55} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    drive clk_leaf [list [$inst findITerm CLK]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] BUFx4_ASAP7_75t_R
    incr far_sinks
}
mark_clock_nets {clk reg_clk}
estimate_parasitics -placement
puts "LEAF SLEW $far_sinks registers given their own leaf buffer"

# GATED BRANCHES
# The branches behind the clock gates differ by their size and spread, up
# to 340 ps from the earliest to the latest. A gate whose registers are
# clocked early gets BUFx2 delay cells at its clock pin, about 20 ps each,
# up to the branch at the 95th percentile.
set means {}
dict for {gate iterms} $branches {
    dict set means $gate [mean [lmap iterm $iterms {pin_arrival [iterm_pin $iterm] slow}]]
}
set sorted [lsort -real [dict values $means]]
set aim [lindex $sorted [expr {int(0.95 * [llength $sorted])}]]
set padding 0
dict for {gate time} $means {
    lassign [$gate getLocation] x y
    for {set count [expr {int(round(($aim - $time) / 20.0))}]} {$count > 0} {incr count -1} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [iterm_pin [$gate findITerm CLK]]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clk_gate_delay -net_name clk_gate_delay
        incr padding
    }
}
mark_clock_nets {clk reg_clk}
join_load_groups
detailed_placement
estimate_parasitics -placement
puts [format "GATES %d branches from %.1f to %.1f ps, %d delay cells up to %.1f ps" \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $padding $aim]

# TAPS
# Each group's own delay from its root's input to its registers is
# measured at both corners. The group with the longest own delay stays on
# the first tap, the clock gates take the tap that brings the gated
# registers nearest it, and every other group the tap nearest the gated
# registers, which are four fifths of the top's and set the mean. Nearest
# means at the corner where the two are farthest apart. Moving a root
# changes the load of its tap, so the choice is made again until it no
# longer changes, at most four times.
set groups [dict create slices [dict get $sinks slices] free [dict get $sinks free] gates $gated \
    east [dict get $sinks east] spares [dict get $sinks spares]]
set report_groups [dict replace $groups gates {} gated $gated]
dict unset report_groups gates
foreach name {free east} {
    dict set report_groups $name [lmap iterm [dict get $report_groups $name] {
        if {$iterm in $joined} continue
        set iterm
    }]
}
dict set report_groups joined $joined
set corners [list slow [slice_latency $::env(SLICE_LIB_SLOW)] fast [slice_latency $::env(SLICE_LIB_FAST)]]
# The slices take the tap after the nearest one. Their branch runs on the
# spine's wire and swings about 43 ps against the gated registers from SS to
# FF, and the nearest tap left them 26 ps early at SS, where their core
# inputs missed setup by 15.9 ps in sign-off (layout of 96752c1), while the
# core inputs held 13 ps of hold at FF and the slices' outputs 31 ps of
# setup at SS.
set slice_tap_shift 1
set chosen {}
for {set round 0} {$round < 4} {incr round} {
    set previous $chosen
    set tap_times {}
    set own {}
    dict for {scene slice_delay} $corners {
        dict set tap_times $scene [lmap net $taps {pin_arrival [iterm_pin [$net getFirstOutput]] $scene}]
        set arrivals [group_arrivals $groups $scene $slice_delay]
        dict for {name root} $roots {
            set start [pin_arrival [iterm_pin [$root findITerm A]] $scene]
            dict set own $name $scene [expr {[mean [dict get $arrivals $name]] - $start}]
        }
    }
    set longest [lindex [lsort -real -decreasing -stride 2 -index 1 [dict map {name times} $own {dict get $times slow}]] 0]
    set chosen [dict create $longest 0]
    foreach name [concat gates [dict keys $roots]] {
        if {[dict exists $chosen $name]} continue
        set anchor [expr {$name eq "gates" ? $longest : "gates"}]
        set best 0
        set best_miss 1e9
        for {set tap 0} {$tap < [llength $taps]} {incr tap} {
            set miss 0
            foreach scene [dict keys $corners] {
                set times [dict get $tap_times $scene]
                set here [expr {[lindex $times $tap] + [dict get $own $name $scene]}]
                set aim [expr {[lindex $times [dict get $chosen $anchor]] + [dict get $own $anchor $scene]}]
                set miss [expr {max($miss, abs($here - $aim))}]
            }
            if {$miss < $best_miss} {
                set best $tap
                set best_miss $miss
            }
        }
        if {$name eq "slices" && $best + $slice_tap_shift < [llength $taps]} {
            incr best $slice_tap_shift
        }
        dict set chosen $name $best
        puts [format "TAP round %d %s own delay %.1f ps slow, %.1f ps fast, tap %d, off %s by %.1f ps" $round $name \
            [dict get $own $name slow] [dict get $own $name fast] $best $anchor $best_miss]
    }
    dict for {name tap} $chosen {
        set input [[dict get $roots $name] findITerm A]
        $input disconnect
        $input connect [lindex $taps $tap]
    }
    estimate_parasitics -placement
    if {$chosen eq $previous} break
}

# The line ends at its last used tap.
for {set tap [expr {[llength $taps] - 1}]} {$tap > 0} {incr tap -1} {
    set net [lindex $taps $tap]
    if {[llength [$net getITerms]] > 1} break
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "DELAY LINE $tap buffers"
report_clock_groups $report_groups $build/cts_clock_before.txt

# SCAN ORDER
# A scan hop has no logic, so it fails hold wherever its capture flop is
# clocked more than about 15 ps after its launch flop at the fast corner,
# and the branches of a tree lie further apart than that. The chains are
# therefore stitched again by leaf: the leaves of each clock domain follow
# each other up and down 20 um strips, the flops of one leaf follow each
# other, and each domain is cut into its chains as before. Only the hops
# between leaves then need hold buffers.
proc leaf_order {flops} {
    set block [ord::get_db_block]
    set strip_width [expr {20 * [$block getDefUnits]}]
    set leaves {}
    foreach flop $flops {
        set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
        dict lappend leaves [$driver getInst] $flop
    }
    set strips {}
    dict for {leaf members} $leaves {
        lassign [$leaf getLocation] x y
        dict lappend strips [expr {$x / $strip_width}] [list $y $leaf]
    }
    set ordered {}
    set upward 1
    foreach strip [lsort -integer [dict keys $strips]] {
        set direction [expr {$upward ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $direction -index 0 [dict get $strips $strip]] {
            set members [dict get $leaves [lindex $entry 1]]
            set members [lsort -integer $direction -index 0 [lmap flop $members {list [lindex [$flop getLocation] 1] $flop}]]
            lappend ordered {*}[lmap member $members {lindex $member 1}]
        }
        set upward [expr {!$upward}]
    }
    return $ordered
}

proc stitch_chains {ordered first_chain chains} {
    set block [ord::get_db_block]
    set total [llength $ordered]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $ordered [expr {$total * $chain / $chains}] [expr {$total * ($chain + 1) / $chains - 1}]]
        if {[string match *first_stage* [[lindex $members end] getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }
        set index [expr {$first_chain + $chain}]
        set previous [port_net $block "scan_in\[$index\]"]
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set out [$block findBTerm "scan_out\[$index\]"]
        $out disconnect
        $out connect $previous
        lappend lengths [llength $members]
    }
    return $lengths
}

# The port whose tree clocks a flop, up through buffers and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_port $inst] eq "reg_clk"} {
        lappend reg_flops $inst
    } else {
        lappend core_flops $inst
    }
}
set lengths [stitch_chains [leaf_order $core_flops] 32 4]
set reg_lengths [stitch_chains [leaf_order $reg_flops] 36 1]

# Stitching joins each chain's scan pins to its end flops directly, so every
# scan pin gets its port buffer again, next to the pin. A scan output shares
# its net with the last flop's functional loads, so only the pin moves
# behind the new buffer.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
for {set index 32} {$index <= 36} {incr index} {
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        set bterm [$block findBTerm $port]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 + $dbu)}]
        set y [expr {round(([$box yMin] + [$box yMax]) / 2.0)}]
        set net [$bterm getNet]
        set buffer [odb::dbInst_create $block $port_buffer_master scan_port_buffer_$index[string index $port 5]]
        set buffered [odb::dbNet_create $block [$buffer getName]_net]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm disconnect
                $iterm connect $buffered
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
        } else {
            $bterm disconnect
            $bterm connect $buffered
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
global_connect
detailed_placement

# Buffers that only carried the old hops now drive nothing.
set removed 0
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "SCAN chains 32 to 35 of [join $lengths {, }] flops, chain 36 of $reg_lengths, $removed idle buffers removed"

# REFERENCE REGISTER
# The register nearest the mean arrival of the top's registers at both
# corners, from which the port delays count in this and the later stages.
set arrivals {}
set means {}
foreach scene {slow fast} {
    set times {}
    dict for {name iterms} $report_groups {
        if {$name eq "slices"} continue
        foreach iterm $iterms {
            set time [pin_arrival [iterm_pin $iterm] $scene]
            if {$time eq ""} continue
            dict set arrivals $iterm $scene $time
            lappend times $time
        }
    }
    dict set means $scene [mean $times]
}
set best_miss 1e9
dict for {iterm times} $arrivals {
    if {[dict size $times] < 2} continue
    set miss [expr {max(abs([dict get $times slow] - [dict get $means slow]), abs([dict get $times fast] - [dict get $means fast]))}]
    if {$miss < $best_miss} {
        set best_miss $miss
        set reference $iterm
    }
}
set ::clock_reference_pin [get_full_name [iterm_pin $reference]]
set file [open $build/clock_reference.txt w]
puts $file $::clock_reference_pin
close $file
puts [format "REFERENCE %s, %.1f ps from the mean at the farther corner" $::clock_reference_pin $best_miss]

# PORT BUDGETS
# With the tree built, the constraints are read again so that every port
# delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $constraints/l2_cluster.func.sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
# Hold is repaired with plain buffers. A hold cell gives about three times
# its fast delay at SS, plain buffers about twice, and the port paths
# that need hold buffers are the ones short of setup at SS.
repair_timing -hold -hold_margin 10
puts "REGIONS [join_regions] repair cells joined"
detailed_placement
check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}
check_constraints $build/cts_constraints.txt

# REPORTS
estimate_parasitics -placement
report_clock_groups $report_groups $build/cts_clock.txt
report_port_offsets {core clk core_* mesh clk mesh_* register reg_clk rp_* scan clk {scan_in[*] scan_out[*]}} \
    $build/cts_offsets.txt
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/cts_setup.txt
report_checks -scene fast -path_delay min -group_path_count 20 -digits 1 > $build/cts_hold.txt
report_slack_summary $build/cts_slack.txt
report_design_area > $build/cts_area.txt
report_failing_paths -format tsv -max_count 200 -file $build/cts_failing.tsv

save_stage cts
