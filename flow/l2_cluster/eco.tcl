source $::env(FLOW_DIR)/l2_cluster/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/l2_cluster/clock_arrival.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# START
set start [setting ECO_START route]
set name [setting ECO_NAME eco]
set setup_margin [setting ECO_SETUP_MARGIN 10]
# On its own extraction the stage read hold at FF 13 ps better than sign-off
# did on the mesh inputs of the layout of 453ad9c, so it keeps that much
# more hold margin unless sign-off's parasitics are given.
set own_extraction [expr {[setting ECO_SPEF_SLOW ""] eq "" && [setting ECO_SPEF_FAST ""] eq ""}]
set hold_margin [setting ECO_HOLD_MARGIN [expr {$own_extraction ? 15 : 2}]]
set repair_hold_margin [setting ECO_REPAIR_HOLD_MARGIN [expr {$own_extraction ? 15 : 2}]]
set ::clock_tree_built 1
set file [open $build/route_reference.txt]
set ::clock_reference_pin [string trim [read $file]]
close $file
load_stage $start
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
# The platform's estimate for signal wire (32 ohm and 0.17 fF a micron) is
# below what the routed spine repeaters read once extracted (44 ohm and
# 0.21 fF a micron, layout of 96752c1), so new repeaters were spaced 154 um
# apart and their inputs came out at up to 401 ps of slew.
set_wire_rc -signal -resistance 4.4E-02 -capacitance 2.1E-01
set_extraction_rules_file $platform/rcx_patterns.rules

# PARASITICS
# Placement estimates stand only for the nets that the edit changes. Without
# sign-off's SPEF files the start database is extracted here.
estimate_parasitics -placement
set spefs {}
foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
    set spef [setting $variable ""]
    if {$spef ne ""} { dict set spefs $corner $spef }
}
if {[dict size $spefs] == 0} {
    extract_parasitics
    write_spef $build/${name}_start.spef
    read_spef $build/${name}_start.spef
}
dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
}

# REFERENCE REGISTER
# Chosen again on the parasitics read, as the routing stage does.
set ::clock_reference_pin [reference_register]
set file [open $build/${name}_reference.txt w]
puts $file $::clock_reference_pin
close $file
read_sdc $constraints/l2_cluster.func.sdc
set_propagated_clock [all_clocks]
report_slack_summary $build/${name}_start_slack.txt

set block [ord::get_db_block]

# SNAPSHOT
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

source $::env(FLOW_DIR)/common/hold_trim.tcl

# CLOCK GATES ON LATE ENABLES
# Repair leaves clock gates alone, since they belong to the tree. A gate whose
# enable misses setup tries each variant of the same footprint, and keeps
# the one that gains most total setup slack without taking hold below the
# margin, because a quicker gate also clocks its registers earlier.
proc faster_clock_gates {setup_margin hold_margin} {
    set ends [find_timing_paths -path_delay max -scene slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $setup_margin]
    set gates {}
    foreach path $ends {
        set endpoint [get_property $path endpoint]
        if {[$endpoint is_top_level_port]} continue
        set cell [$endpoint instance]
        if {![get_property [get_lib_cells -of_objects $cell] is_clock_gate] || $cell in $gates} continue
        lappend gates $cell
    }
    set kept 0
    foreach cell $gates {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        set best $master
        set best_total [sta::total_negative_slack_cmd max]
        set hold_floor [expr {min([sta::worst_slack_cmd min], $hold_margin)}]
        foreach variant [sta::find_equiv_cells [get_lib_cells -of_objects $cell]] {
            set other [[ord::get_db] findMaster [get_name $variant]]
            if {$other eq "NULL" || $other eq $master || [$other getWidth] != [$master getWidth] ||
                [get_property $variant dont_use]} continue
            $inst swapMaster $other
            if {[sta::total_negative_slack_cmd max] > $best_total && [sta::worst_slack_cmd min] >= $hold_floor} {
                set best $other
                set best_total [sta::total_negative_slack_cmd max]
            }
            $inst swapMaster $best
        }
        if {$best ne $master} {
            puts "GATE [get_full_name $cell] [$master getName] to [$best getName]"
            incr kept
        }
    }
    return $kept
}

# SLVT HOLD BUFFERS
# Only the mesh inputs' chains, since the top's 15,000 hold buffers in SLVT
# would take it over the specification's 32% of SLVT cells.
proc slvt_hold_buffers {} {
    set count 0
    set inputs [get_ports -filter "direction == input" mesh_*]
    foreach cell [get_fanout -from $inputs -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![string match hold* [$inst getName]]} continue
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUF\S+_ASAP7_75t)_(R|L)$} $name -> stem]} continue
        $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
        incr count
    }
    return $count
}

# EDITS
# The margins are in ps of the constraints. ECO_EDITS names a script of given
# edits, and ECO_REPAIR lists the repairs that follow it. The trim goes ahead
# of setup repair, which takes itself back when its worst end ends worse
# than it began, so that the mesh inputs it can't mend don't set that end.
# The nets that the ECO routes anew are read by sign-off only afterwards,
# so design repair keeps 25% of the slew limit and setup repair 10 ps in
# hand: with 10% and 5 ps, a trimmed net came out at 392.6 ps of slew in
# sign-off and a mesh input at -1.2 ps (layout of 89a2f9f).
# Hold repair comes last, since the stage's own extraction read the mesh
# inputs' hold at FF 12 ps better than sign-off did (layout of 96752c1,
# -1.3 ps in sign-off). On the layout of run cluster-route-4, where the mesh
# inputs missed setup too, it cost 10 ps of setup and 1,076 buffers. Design repair
# runs ahead of setup repair, because the routed repair of the layout of
# 453ad9c left 193 pins over the slew limit in the flow's report, most of
# them inputs of repeaters that drive 150 um or more of the spine.
# Hold buffers are SLVT. The mesh inputs' window between hold at FF and
# setup at SS is narrow, because their registers and the reference share
# only the trunk and the clock's 5% derates take some 100 ps at SS and 50
# at FF. An RVT buffer of a hold chain costs 2.5 times its FF delay at SS
# and an SLVT one about 2.1, and with RVT chains the inputs missed setup by
# 14.4 ps in sign-off once the east end was clocked at the mean (layout of
# 3fcb465 with the east tap moved).
global_route -start_incremental

# EAST TAP ON EXTRACTED WIRE
# The tree stage hangs the east end's root on the delay line's tap that it
# reckons nearest the gated registers, on placement estimates of the
# branch's eleven 60 um stages. Routed on M6 with fewer neighbours than the
# estimate assumes, each stage reads 4.7 to 11 fF in sign-off's extraction
# where the estimate has 10, and is about 10 ps quicker at SS, so the mesh
# port's registers came 96 ps before the mean clock arrival at SS, 62 ps at
# TT and 41 ps at FF (layout of 3fcb465), where sign-off holds port
# registers within 5% of the period (45.5 ps). The root therefore takes the
# tap again here, where each corner reads sign-off's parasitics: the one
# that brings the mesh port's registers nearest the mean at the farther of
# the two corners. ECO_EAST_TAP=keep leaves the tap alone.
#
# A buffer at the line drives the 54 um to the branch's first repeater.
# Hung on the line itself, that wire slowed the tap's buffer by 20 ps and
# every group behind it, which took the mean 12 ps later against the slices
# and cost their core inputs 26 ps of setup (layout of 3fcb465).
proc delay_line_taps {} {
    set block [ord::get_db_block]
    set net NULL
    foreach inst [$block getInsts] {
        if {![string match clk_trunk* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [string match clk_delay* [[$iterm getInst] getName]]} { set net $output }
        }
    }
    if {$net eq "NULL"} { error "no delay line behind the clock trunk" }
    set taps [list $net]
    while 1 {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clk_delay* [[$iterm getInst] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq "NULL"} break
        set net $next
        lappend taps $net
    }
    return $taps
}

proc tap_time {net scene} {
    return [pin_arrival [iterm_pin [$net getFirstOutput]] $scene]
}

# A pin joins a tap through a fresh net that takes over the tap's pins,
# since the timer does not let a pin join a net whose parasitics were read
# without it. The ECO routes the fresh net anew, as every net it edits.
proc join_tap {taps tap iterm} {
    set block [ord::get_db_block]
    set net [lindex $taps $tap]
    set fresh [odb::dbNet_create $block clk_tap_[$net getId]]
    $fresh setSigType CLOCK
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $fresh
    }
    odb::dbNet_destroy $net
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $fresh
    return [lreplace $taps $tap $tap $fresh]
}

proc slice_pin_mean {scene} {
    set block [ord::get_db_block]
    set times {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend times [pin_arrival [iterm_pin [$inst findITerm clk]] $scene] }
    }
    return [mean $times]
}

proc choose_east_tap {} {
    set block [ord::get_db_block]
    set taps [delay_line_taps]
    set root NULL
    set current -1
    for {set tap 0} {$tap < [llength $taps]} {incr tap} {
        foreach iterm [[lindex $taps $tap] getITerms] {
            if {[$iterm isInputSignal] && [string match clk_east* [[$iterm getInst] getName]]} {
                set root [$iterm getInst]
                set current $tap
            }
        }
    }
    if {$root eq "NULL"} { error "the east end's root is on no tap of the delay line" }
    set before {}
    foreach scene {slow fast} {
        dict set before $scene [list [mean_clock_arrival clk $scene] [slice_pin_mean $scene]]
    }

    # TAP BUFFER
    set driver [[lindex $taps $current] getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] clk_east_tap_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    set wire [odb::dbNet_create $block clk_east_tap_wire]
    $wire setSigType CLOCK
    set input [$root findITerm A]
    $input disconnect
    $input connect $wire
    [$buffer findITerm Y] connect $wire
    set taps [join_tap $taps $current [$buffer findITerm A]]

    # CHOICE
    set registers [port_clock_pins [get_ports mesh_*]]
    set share [expr {[llength $registers] / double([llength [all_registers -clock clk -clock_pins]])}]
    set best $current
    set best_miss 1e9
    for {set tap 0} {$tap < [llength $taps]} {incr tap} {
        set miss 0
        set line [format "EAST TAP %2d" $tap]
        foreach scene {slow fast} {
            set shift [expr {[tap_time [lindex $taps $tap] $scene] - [tap_time [lindex $taps $current] $scene]}]
            set mean [expr {[mean_clock_arrival clk $scene] + $shift * $share}]
            set offsets [lmap iterm $registers {expr {[pin_arrival [iterm_pin $iterm] $scene] + $shift - $mean}}]
            set low [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            set miss [expr {max($miss, abs($low), abs($high))}]
            append line [format "  %s %+6.1f to %+6.1f ps" $scene $low $high]
        }
        puts [format "%s  farthest %.1f ps%s" $line $miss [expr {$tap == $current ? ", tree stage's" : ""}]]
        if {$miss < $best_miss} {
            set best $tap
            set best_miss $miss
        }
    }
    if {$best != $current} {
        set driver [[lindex $taps $best] getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        set taps [join_tap $taps $best [$buffer findITerm A]]
    }
    puts [format "EAST TAP %d for %s through %s, %d of the tree stage, %d mesh port registers within %.1f ps of the mean" \
        $best [$root getName] [$buffer getName] $current [llength $registers] $best_miss]

    # SLICES FOLLOW THE MEAN
    # The east end's move takes the mean later by its share of the top's
    # registers, about 3.5 ps at SS, and the slices' core inputs have under
    # 1 ps in hand (layout of 3fcb465). The slices' root takes the largest
    # buffer that moves the slices' clock pins at least as far as the mean
    # at both corners, since lagging costs their outputs, which keep 18 ps,
    # less than leading costs those inputs.
    set slice_root NULL
    foreach inst [$block getInsts] {
        if {[string match clk_slice_root* [$inst getName]]} { set slice_root $inst }
    }
    set original [$slice_root getMaster]
    set chosen $original
    set chosen_lag ""
    foreach name {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4} {
        set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
        if {$master eq "NULL"} continue
        $slice_root swapMaster $master
        set lag 1e9
        set line [format "SLICE ROOT %-8s" $name]
        foreach scene {slow fast} {
            lassign [dict get $before $scene] mean_before pins_before
            set off [expr {([slice_pin_mean $scene] - $pins_before) - ([mean_clock_arrival clk $scene] - $mean_before)}]
            set lag [expr {min($lag, $off)}]
            append line [format "  %s %+5.1f ps" $scene $off]
        }
        puts $line
        if {$chosen_lag eq "" && $lag >= 0} {
            set chosen $master
            set chosen_lag $lag
        }
    }
    if {$chosen_lag eq ""} { error "no size of the slices' root keeps the slices' clock pins behind the mean" }
    $slice_root swapMaster $chosen
    puts [format "SLICE ROOT %s, %s before, the slices' pins %.1f ps or more behind the mean's move" [$chosen getName] \
        [$original getName] $chosen_lag]
}
if {[setting ECO_EAST_TAP choose] eq "choose"} { choose_east_tap }

set edits [setting ECO_EDITS ""]
if {$edits ne ""} {
    source $edits
}
foreach repair [setting ECO_REPAIR {trim gates design setup hold}] {
    switch $repair {
        trim {
            set count [trim_hold_buffers $setup_margin $hold_margin [setting ECO_TRIM_REACH 20] [setting ECO_TRIM_ROUNDS 8]]
            puts "TRIM $count buffers taken off in all"
        }
        gates { puts "GATES [faster_clock_gates $setup_margin $hold_margin] changed" }
        design {
            # Nets held constant by test_mode's case analysis carry no
            # slew in the layout tool, so repair passed over one that
            # sign-off read at 392.6 ps (layout of dc6782a). Design repair
            # runs with the case lifted.
            unset_case_analysis [get_ports test_mode]
            repair_design -slew_margin 25 -cap_margin 10
            set_case_analysis 0 [get_ports test_mode]
        }
        setup { repair_timing -setup -setup_margin $setup_margin -hold_margin $repair_hold_margin }
        hold {
            puts "HOLD BUFFERS [slvt_hold_buffers] made SLVT"
            set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
            repair_timing -hold -hold_margin $repair_hold_margin
            unset_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
        }
        none {}
        default { error "unknown repair $repair" }
    }
}
report_slack_summary $build/${name}_edited_slack.txt

# CHANGED CELLS
# Only new and resized cells may move, so every other cell is locked while
# they are legalized.
set changed_cells {}
foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![dict exists $cells_before $cell] || [lindex [dict get $cells_before $cell] 0] ne [[$inst getMaster] getName]} {
        dict set changed_cells $cell 1
    }
}
set kept_status {}
if {[dict size $changed_cells]} {
    foreach inst [$block getInsts] {
        if {[dict exists $changed_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set kept_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    puts "REGIONS [join_regions] repair cells joined"
    detailed_placement
    dict for {cell status} $kept_status {
        [$block findInst $cell] setPlacementStatus $status
    }
}

# CHANGED NETS
# A net whose pins changed, or that touches a changed cell, loses its wires
# and is routed anew.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set net_name [$net getName]
    set touched [expr {![dict exists $nets_before $net_name] || [dict get $nets_before $net_name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
set removed_cells 0
set listing [open $build/${name}_cells.txt w]
dict for {cell flag} $changed_cells {
    set before [expr {[dict exists $cells_before $cell] ? [lindex [dict get $cells_before $cell] 0] : "new"}]
    puts $listing "$cell $before [[[$block findInst $cell] getMaster] getName]"
}
foreach cell [dict keys $cells_before] {
    if {[$block findInst $cell] eq "NULL"} {
        puts $listing "$cell [lindex [dict get $cells_before $cell] 0] removed"
        incr removed_cells
    }
}
close $listing
puts [format "ECO %d cells added or resized, %d removed, %d nets routed anew" [dict size $changed_cells] $removed_cells $rerouted]

# ROUTING
global_route -end_incremental
detailed_route -output_drc $build/${name}_drc.rpt -droute_end_iter 64 -verbose 0
check_placement

# CHECKS
check_macros
check_supplies {VDD VSS}
check_constraints $build/${name}_constraints.txt

# The database is written ahead of extraction, which drops the router's
# patches from it.
save_stage $name

# REPORTS
extract_parasitics
write_spef $build/$name.spef
read_spef $build/$name.spef
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/${name}_setup.txt
report_checks -scene fast -path_delay min -group_path_count 20 -digits 1 > $build/${name}_hold.txt
report_slack_summary $build/${name}_slack.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $build/${name}_limits.txt
report_design_area > $build/${name}_area.txt
report_port_offsets {core clk core_* mesh clk mesh_* register reg_clk rp_* scan clk {scan_in[*] scan_out[*]}} \
    $build/${name}_offsets.txt
