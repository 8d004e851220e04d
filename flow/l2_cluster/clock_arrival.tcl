# CLOCK ARRIVALS
# Rising clock arrival at a pin in one scene, in ps, midway between the
# early and the late path, or an empty string where the clock does not
# reach it.
proc pin_arrival {pin scene {clock clk}} {
    sta::redirect_string_begin
    report_arrival -scene $scene $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK NETS
# The nets that insert_buffer makes in a tree stay signal nets, and the
# parasitics estimate times them as such. On the routed cluster of run
# cluster-signoff-2 the estimate put the slices' clock pins at 766 ps at SS
# against 558 ps extracted, and at 600 ps once those nets were clock nets,
# so every net from a clock port through buffers, inverters and clock gates
# is marked before the tree is measured.
proc mark_clock_nets {ports} {
    set block [ord::get_db_block]
    set pending [lmap port $ports {[$block findBTerm $port] getNet}]
    set seen {}
    set marked 0
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[$net getSigType] ne "CLOCK"} {
            $net setSigType CLOCK
            incr marked
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    puts "CLOCK NETS [dict size $seen] in the trees, $marked marked"
}

# REFERENCE REGISTER
# Of the top's registers on clk, the one nearest their mean arrival at both
# corners, as a pin name.
proc reference_register {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { lappend pins [iterm_pin $clock] }
    }
    set arrivals {}
    foreach scene {slow fast} {
        set times {}
        foreach pin $pins {
            set time [pin_arrival $pin $scene]
            if {$time eq ""} continue
            dict set arrivals $pin $scene $time
            lappend times $time
        }
        dict set means $scene [mean $times]
    }
    set best_miss 1e9
    dict for {pin times} $arrivals {
        if {[dict size $times] < 2} continue
        set miss [expr {max(abs([dict get $times slow] - [dict get $means slow]), abs([dict get $times fast] - [dict get $means fast]))}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set reference $pin
        }
    }
    puts [format "REFERENCE %s of %d registers, means %.1f and %.1f ps, %.1f ps from them at the farther corner" \
        [get_full_name $reference] [dict size $arrivals] [dict get $means slow] [dict get $means fast] $best_miss]
    return [get_full_name $reference]
}

# SLICE INSERTION DELAY
# A slice's registers are clocked this long after its clk pin: the middle of
# the clock tree path arcs of its timing view at the sharpest input edge.
proc slice_latency {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\([^)]*\)\s*.\s*values\("([0-9.]+)}]
        if {![regexp $pattern $text -> value]} {
            error "no $kind arc in $liberty"
        }
        lappend found $value
    }
    return [mean $found]
}

# GROUP ARRIVALS
# groups is a dict of name to ITerms. Slice clock pins count with the
# slices' own insertion delay, so that every group is compared at registers.
proc group_arrivals {groups scene slice_delay} {
    set result {}
    dict for {name iterms} $groups {
        set times {}
        foreach iterm $iterms {
            set time [pin_arrival [iterm_pin $iterm] $scene]
            if {$time eq ""} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set time [expr {$time + $slice_delay}]
            }
            lappend times $time
        }
        if {[llength $times]} { dict set result $name $times }
    }
    return $result
}

# CLOCK REPORT
# Each group's count and arrivals, the mean over the top's registers as the
# port budgets count it, and each group's offset from that mean.
proc report_clock_groups {groups file} {
    set out [open $file w]
    foreach {scene liberty} [list slow $::env(SLICE_LIB_SLOW) fast $::env(SLICE_LIB_FAST)] {
        set slice_delay [slice_latency $liberty]
        set arrivals [group_arrivals $groups $scene $slice_delay]
        set registers {}
        dict for {name times} $arrivals {
            if {$name ne "slices"} { lappend registers {*}$times }
        }
        set register_mean [mean $registers]
        puts $out [format "%s: slice insertion %.1f ps, top registers %d, mean %.1f, %.1f to %.1f ps, skew %.1f ps" \
            $scene $slice_delay [llength $registers] $register_mean [tcl::mathfunc::min {*}$registers] \
            [tcl::mathfunc::max {*}$registers] [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
        puts $out [format "  %-10s %6s %8s %8s %8s %9s %9s" group sinks min mean max skew "from mean"]
        dict for {name times} $arrivals {
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $out [format "  %-10s %6d %8.1f %8.1f %8.1f %9.1f %9.1f" $name [llength $times] $low [mean $times] \
                $high [expr {$high - $low}] [expr {max(abs($low - $register_mean), abs($high - $register_mean))}]]
        }
    }
    close $out
}

# PORT GROUP OFFSETS
# The registers behind each group of ports, and each slice, against the
# reference register of clk at both corners, or the mean of reg_clk's
# registers for the register port. A slice counts at its clock pin plus its
# own insertion delay. groups is a list of name, clock and port pattern.
proc port_clock_pins {ports} {
    set block [ord::get_db_block]
    set found {}
    set pins [concat [get_fanout -from $ports -endpoints_only] [get_fanin -to $ports -startpoints_only]]
    foreach pin [get_pins -quiet $pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} continue
        foreach name {CLK clk} {
            set clock [$inst findITerm $name]
            if {$clock ne "NULL"} {
                dict set found [$inst getName] $clock
                break
            }
        }
    }
    return [dict values $found]
}

proc report_port_offsets {groups file} {
    set block [ord::get_db_block]
    set scenes [list slow [slice_latency $::env(SLICE_LIB_SLOW)] fast [slice_latency $::env(SLICE_LIB_FAST)]]
    set rows {}
    foreach {name clock pattern} $groups {
        lappend rows $name $clock [port_clock_pins [get_ports $pattern]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend rows [$inst getName] clk [list [$inst findITerm clk]]
        }
    }
    set out [open $file w]
    puts $out [format "%-10s %-8s %6s  %8s %8s %8s  %8s %8s %8s  %8s" group clock sinks \
        "SS mean" "SS min" "SS max" "FF mean" "FF min" "FF max" "SS-FF"]
    set reference {}
    dict for {scene slice_delay} $scenes {
        dict set reference clk $scene [pin_arrival [get_pins $::clock_reference_pin] $scene]
        dict set reference reg_clk $scene [mean [lmap pin [get_pins [all_registers -clock reg_clk -clock_pins]] \
            {pin_arrival $pin $scene reg_clk}]]
    }
    foreach {name clock iterms} $rows {
        set line [format "%-10s %-8s %6d" $name $clock [llength $iterms]]
        set means {}
        dict for {scene slice_delay} $scenes {
            set offsets {}
            foreach iterm $iterms {
                set time [pin_arrival [iterm_pin $iterm] $scene $clock]
                if {$time eq ""} continue
                if {[[[$iterm getInst] getMaster] isBlock]} { set time [expr {$time + $slice_delay}] }
                lappend offsets [expr {$time - [dict get $reference $clock $scene]}]
            }
            if {![llength $offsets]} {
                error "no clock arrival at the registers of $name at $scene"
            }
            lappend means [mean $offsets]
            append line [format "  %8.1f %8.1f %8.1f" [mean $offsets] [tcl::mathfunc::min {*}$offsets] \
                [tcl::mathfunc::max {*}$offsets]]
        }
        puts $out [format "%s  %8.1f" $line [expr {[lindex $means 0] - [lindex $means 1]}]]
    }
    puts $out [format "Offsets in ps from %s (clk) at %.1f ps SS and %.1f ps FF, and from the mean of reg_clk's registers." \
        $::clock_reference_pin [dict get $reference clk slow] [dict get $reference clk fast]]
    close $out
}
