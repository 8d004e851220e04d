source $::env(FLOW_DIR)/l2_slice/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/stepping_b.tcl

# START
# Stepping A's final database, fill included. Nothing is placed, moved or
# resized here, and the clock tree is left alone.
set ::clock_tree_built 1
read_db $::env(STEPPING_A_DB)
source $::env(FLOW_DIR)/common/supply_pads.tcl
guard_supply_pads
configure_layout
read_sdc $constraints/l2_slice.func.sdc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# TOP WIRES
# Stepping A's top routes through tracks that the slice leaves free, so the
# top's wires and vias inside the eight outlines, with their clearance, are
# routing obstructions while the change is routed. They go again before the
# database is written, because the abstract carries every obstruction of
# the block.
set top_wires {}
set file [open $::env(TOP_WIRES)]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line layer x1 y1 x2 y2
    lappend top_wires [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
}
close $file
puts "STEPPING B [llength $top_wires] obstructions from the top's wires"

# PIN ACCESS
# Stepping A leaves cfg_wdata[1] without a load, and the top's wires can box
# the pin in, so that the router reaches it only from outside the die. The
# obstructions within 0.5 um of the pin go. The top then routes again those
# of its nets that come too near the new metal, as for any other new wire.
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set pin_box [[$block findBTerm {cfg_wdata[1]}] getBBox]
set kept {}
set released 0
foreach obstruction $top_wires {
    set box [$obstruction getBBox]
    if {[$box xMin] < [$pin_box xMax] + $reach && [$pin_box xMin] - $reach < [$box xMax]
        && [$box yMin] < [$pin_box yMax] + $reach && [$pin_box yMin] - $reach < [$box yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr released
    } else {
        lappend kept $obstruction
    }
}
set top_wires $kept
puts "STEPPING B $released obstructions released around cfg_wdata\[1\]"
set pins_of_a [pin_shapes]

gather_spares
global_route -start_incremental

# NETS OF STEPPING A
# CTRL is written through the spill enable's load mux, which already has the
# write strobe in both polarities. The read of CTRL and STATUS, the policy's
# mode and the reset come from the registers that use them.
set spill_enable [logic_cell {u_regs.spill_en$*}]
set spill_next [driver_of [pin_net $spill_enable D] AO221*]
set write_ctrl_n [pin_net $spill_next A2]
set write_ctrl [pin_net $spill_next B2]

# A read's enable is the request's valid bit, from an inverter that the
# read logic already has on its register's QN. The response's reset NOR
# clears it in reset.
set write_n [pin_net [logic_cell {u_regs.request_write$*}] QN]
set address_bit1_n [pin_net [logic_cell {u_regs.request_addr\[1\]$*}] QN]
set valid_n [pin_net [logic_cell {u_regs.request_valid$*}] QN]
set read_enable ""
foreach iterm [$valid_n getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
        set read_enable [pin_net $inst Y]
        break
    }
}
if {$read_enable eq ""} { error "no inverter takes the request's valid bit" }
set read_bit1 [logic_cell {u_regs.cfg_rdata\[1\]$*}]
set read_status [pin_net $read_bit1 D]
set address_bit0_n [pin_net [logic_cell {u_regs.request_addr\[0\]$*}] QN]

set mode_bit0 [logic_cell {xbar_rx_mode\[0\]$*}]
set mode_bit1 [logic_cell {xbar_rx_mode\[1\]$*}]
set counter_top [pin_net [driver_of [pin_net $mode_bit0 D] AND2*] A]

# rst_n comes late, 545 ps into the cycle, so it enters each new function
# at its last gate. xbar_rx_mode[1] loads the running state (rst_n) through
# a chain of buffers and inverters, and the nearest net of that chain with
# the opposite polarity is high in reset.
set running [pin_net $mode_bit1 D]
set reset $running
set inverted 0
while {!$inverted} {
    set stage [driver_of $reset *]
    set master [[$stage getMaster] getName]
    if {[string match INV* $master]} {
        set inverted 1
    } elseif {![string match BUF* $master]} {
        error "the running state passes through $master"
    }
    set reset [pin_net $stage A]
}

# In stepping A the response's bit 1 is the policy counter's bit 1 on a
# read of STATUS, gated by the running state. Where the timing repair left
# that cone ending in a NOR2 with the reset on one input, the CTRL read
# joins the STATUS term at the NOR2's other input, so the reset keeps its
# single gate. Otherwise the cone's output enters both inputs of one AND of
# an AOI22, and a NOR adds the reset.
proc from_reset_port {net} {
    for {set stage 0} {$stage < 16} {incr stage} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] rst_n] >= 0} { return 1 }
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
        if {[llength $drivers] != 1} { return 0 }
        set driver [lindex $drivers 0]
        if {![string match {BUF*} [[$driver getMaster] getName]] && ![string match {INV*} [[$driver getMaster] getName]]} { return 0 }
        set net [pin_net $driver A]
    }
    return 0
}
set status_gate [driver_of $read_status *]
set reset_input ""
if {[string match NOR2* [[$status_gate getMaster] getName]]} {
    foreach pin {A B} {
        if {[from_reset_port [pin_net $status_gate $pin]]} { set reset_input $pin }
    }
}

# RESPONSE BIT 1 GATES
# The STATUS read's term carries the reset, which comes 545 ps into the
# cycle, so the response's last two gates take the spares nearest the
# register before any other function chooses. An AOI22x1 a group away
# from the NOR missed setup by 34 ps at SS in the layout tool.
if {$reset_input ne ""} {
    set status_input [expr {$reset_input eq "A" ? "B" : "A"}]
    set merge [take_spare aoi [cell_place $read_bit1] {response bit 1}]
    set status_term [take_spare inv [cell_place $read_bit1] {response bit 1 STATUS term}]
} else {
    set response [take_spare nor [cell_place $read_bit1] {response bit 1 reset}]
    set merge [take_spare aoi [cell_place $read_bit1] {response bit 1}]
}

# WRITE DATA BIT 1
# A spare flop beside the pin captures cfg_wdata[1] with the request. The
# pin's inverter is its port buffer. The input delay is 0 ps for hold and
# the flop's clock comes about 20 ps after the mean, so the bit passes a NOR
# and an XOR with their other inputs tied low. An XOR so held is a slow
# buffer at FF (about 19 ps). In the layout tool the gates that took the
# XOR's place before missed hold at FF by 0.9 to 3.1 ps.
set pin [pin_place {cfg_wdata[1]}]
set bit [$block findNet {cfg_wdata[1]}]
set step 0
foreach {kind use} {inv {pin buffer} nor {hold delay} xor {hold delay}} {
    set gate [take_spare $kind $pin "cfg_wdata\[1\] $use"]
    hook $gate A $bit
    set bit [new_net request_rx_disable_[incr step]]
    hook $gate Y $bit
}
set request_bit1 [take_spare flop $pin {request register of cfg_wdata[1]}]
hook $request_bit1 D $bit
set request_bit1_n [pin_net $request_bit1 QN]

# CTRL BIT 1
# The bit loads on a CTRL write and clears in reset. Both flops give only
# QN, so the load mux takes the complements and gives the next value.
set place [cell_place $spill_enable]
set disable [take_spare flop $place {CTRL bit 1, receive disable}]
set disable_n [pin_net $disable QN]
set load [take_spare aoi $place {CTRL bit 1 load mux}]
hook $load A1 $disable_n
hook $load A2 $write_ctrl_n
hook $load B1 $request_bit1_n
hook $load B2 $write_ctrl
hook $load Y [new_net rx_disable_load]
set load_n [take_spare inv $place {CTRL bit 1 load mux}]
hook $load_n A [pin_net $load Y]
hook $load_n Y [new_net rx_disable_load_n]
set clear [take_spare nor $place {CTRL bit 1 reset}]
hook $clear A $reset
hook $clear B [pin_net $load_n Y]
hook $clear Y [new_net rx_disable_next]
hook $disable D [pin_net $clear Y]
set disabled [take_spare inv $place {CTRL bit 1 true}]
hook $disabled A $disable_n
hook $disabled Y [new_net rx_disable]

# RECEIVE MODE
# Both bits of xbar_rx_mode clear while the bit is set. Bit 1 took the
# running state alone, bit 0 that and the policy counter's top bit.
set allow_all [take_spare nor [cell_place $mode_bit1] {xbar_rx_mode[1] next}]
hook $allow_all A $reset
hook $allow_all B [pin_net $disabled Y]
hook $allow_all Y [new_net leader_receive]
hook $mode_bit1 D [pin_net $allow_all Y]
set place [cell_place $mode_bit0]
set follow [take_spare nand $place {xbar_rx_mode[0] next}]
hook $follow A $disable_n
hook $follow B $counter_top
hook $follow Y [new_net follower_receive_n]
set allow_follow [take_spare nor $place {xbar_rx_mode[0] next}]
hook $allow_follow A $reset
hook $allow_follow B [pin_net $follow Y]
hook $allow_follow Y [new_net follower_receive]
hook $mode_bit0 D [pin_net $allow_follow Y]

# READ-BACK
# Bit 1 of the response takes CTRL bit 1 on a read of CTRL, beside the
# policy counter's bit 1 on a read of STATUS. The registered terms of the
# CTRL read are combined first, so that the late read enable passes only
# the AOI22 and the reset's NOR.
set place [cell_place $read_bit1]
set ctrl_select [take_spare nand $place {CTRL read}]
hook $ctrl_select A $write_n
hook $ctrl_select B $address_bit1_n
hook $ctrl_select Y [new_net ctrl_select_n]
set ctrl_value [take_spare nand $place {CTRL read}]
hook $ctrl_value A $address_bit0_n
hook $ctrl_value B [pin_net $disabled Y]
hook $ctrl_value Y [new_net ctrl_value_n]
set ctrl_ready [take_spare nor $place {CTRL read}]
hook $ctrl_ready A [pin_net $ctrl_select Y]
hook $ctrl_ready B [pin_net $ctrl_value Y]
hook $ctrl_ready Y [new_net read_ctrl_ready]
if {$reset_input ne ""} {
    hook $status_term A [pin_net $status_gate $status_input]
    hook $status_term Y [new_net read_status_term]
    set status [pin_net $status_term Y]
} else {
    set status $read_status
}
hook $merge A1 $status
hook $merge A2 $status
hook $merge B1 $read_enable
hook $merge B2 [pin_net $ctrl_ready Y]
hook $merge Y [new_net response_bit1_n]
if {$reset_input ne ""} {
    hook $status_gate $status_input [pin_net $merge Y]
} else {
    hook $response A $reset
    hook $response B [pin_net $merge Y]
    hook $response Y [new_net response_bit1]
    hook $read_bit1 D [pin_net $response Y]
}

write_spare_listing $build/spares_used.txt
puts "STEPPING B [llength $::used_spares] spares taken, [clear_changed_wires] nets to route"

# ROUTING
# Only the changed nets are routed again. Cells and fill stay as in A.
global_route -end_incremental
detailed_route -output_drc $build/final_drc.rpt -droute_end_iter 64 -verbose 0
release_supply_pads
check_changed_routes $build/final_drc.rpt
check_placement
check_new_pins $pins_of_a $top_wires
foreach obstruction $top_wires { odb::dbObstruction_destroy $obstruction }

# CHECKS
check_macros
check_supplies {VDD VSS}

# DATABASE, NETLIST AND SDC
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_sdc -digits 3 $build/final.sdc

# PARASITICS AND REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef
report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/final_setup.txt
report_checks -scene fast -path_delay min -group_path_count 10 -digits 1 > $build/final_hold.txt
report_slack_summary $build/final_slack.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.txt
report_design_area > $build/final_area.txt
set spare_outputs [get_pins -of_objects [get_cells [lmap row $::used_spares {lindex $row 0}]] -filter "direction == output"]
report_checks -scene slow -path_delay max -through $spare_outputs -group_path_count 20 -digits 1 > $build/spares_setup.txt
report_checks -scene fast -path_delay min -through $spare_outputs -group_path_count 20 -digits 1 > $build/spares_hold.txt
