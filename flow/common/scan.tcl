proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replace each plain flop by the scan flop of the same drive and threshold.
# Both have only QN, so the stored value and the outputs stay as they were.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $block $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
        set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
        if {$scan_master eq "NULL"} { error "no scan flop for [$master getName]" }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            set iterm [$inst findITerm $pin]
            dict set nets $pin [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    puts "SCAN swapped $count flops"
}

# Stitch every scan flop into chains of equal length by location. The die is
# cut into vertical slices of equal flop count, one a chain, and each chain
# runs up and down strips of its slice from its scan input to its scan output,
# both on the south edge. A chain never ends on the first stage of a
# synchronizer, which would make that stage a crossing.
proc stitch_scan_chains {chains strip_width first_stage_pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$total * $chain / $chains}]
        set last [expr {$total * ($chain + 1) / $chains - 1}]
        set members [lrange $flops $first $last]

        # strips of the chain's width, an even number so that it ends south
        set x0 [lindex $members 0 0]
        set span [expr {[lindex $members end 0] - $x0 + 1}]
        set strips [expr {max(2, 2 * int(ceil($span / ($strip_width * $dbu) / 2.0)))}]
        set groups [dict create]
        foreach flop $members {
            set strip [expr {min($strips - 1, int(([lindex $flop 0] - $x0) * $strips / $span))}]
            dict lappend groups $strip $flop
        }
        set ordered {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            if {![dict exists $groups $strip]} continue
            set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
            lappend ordered {*}[lsort -integer $direction -index 1 [dict get $groups $strip]]
        }
        set ordered [lmap flop $ordered {lindex $flop 2}]
        if {[string match $first_stage_pattern [[lindex $ordered end] getName]]} {
            set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
        }

        # scan input, flop to flop, scan output
        set previous [port_net $block "scan_in\[$chain\]"]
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
        set out [$block findBTerm "scan_out\[$chain\]"]
        set old [$out getNet]
        $out disconnect
        if {$old ne "NULL"} { remove_dead_ties $old }
        $out connect $previous
        lappend lengths [llength $ordered]
    }
    puts "SCAN chains of [join $lengths {, }] flops"
    return $lengths
}

# A tie cell left without loads once an output port is moved goes with its net.
proc remove_dead_ties {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
    }
    if {$loads > 0} return
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}
