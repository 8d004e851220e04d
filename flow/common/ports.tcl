# Put a buffer between each signal port and any cell on its net that is not
# a buffer, so that the port sees one buffer alone. The port moves to a new
# net with the buffer, which is placed at the pin and legalized later. Both
# are marked dont_touch, so that no repair takes the buffer out again.
proc buffer_bare_ports {buffer_cell skipped_ports} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} { error "no cell $buffer_cell" }
    set core [$block getCoreArea]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || $port in $skipped_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        set bare 0
        foreach iterm $iterms {
            if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] &&
                ![string match {HB*} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue

        # new buffer, and a new net that keeps the port's name
        set index [llength $buffered]
        set inst [odb::dbInst_create $block $master "port_buffer_$index"]
        $net rename "port_buffer_net_$index"
        set port_net [odb::dbNet_create $block $port]
        $bterm disconnect
        $bterm connect $port_net
        if {[$bterm getIoType] eq "INPUT"} {
            [$inst findITerm A] connect $port_net
            [$inst findITerm Y] connect $net
        } else {
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $port_net
        }

        # at the pin, inside the core
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        $port_net setDoNotTouch 1
        lappend buffered $port
    }
    puts "PORT BUFFERS [llength $buffered]: [join $buffered {, }]"
    return $buffered
}
