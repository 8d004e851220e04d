# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MARGINS
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 320 [current_design]

# MODE
# Scan shift is off in functional operation. The flow sets scan_enable_free so
# that its repairs also see the shift paths, which need hold buffers.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# The reset bypass is off, so rst_n reaches only the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# In the layout tool the helper sees the arrivals of the slow corner only,
# and its register lies up to 90 ps before the mean at the fast one, which
# made hold repair buffer every port input. The layout flow therefore names
# the register nearest the mean at both corners, as it measures them, once
# the tree is built.
if {[info exists ::clock_reference_pin] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set clk_outside [list -clock clk -reference_pin [get_pins $::clock_reference_pin]]
}
set reg_outside [at_mean_arrival reg_clk]

# CORE PORTS
set core_inputs [get_ports {core_req_valid[*] core_req[*] core_wdata[*]}]
set core_outputs [get_ports {core_ready[*] core_req_credit[*] core_rsp_valid[*] core_rsp[*] core_rdata[*]}]
set_input_delay {*}$clk_outside -max 360 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 360 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# MESH PORT
# Bits 60 and 53 to 35 of the inbound header belong to no field and reach
# no register, so they get no delay. With one, they would count as
# unconstrained endpoints once the delay refers to a pin of the built tree.
set mesh_unread [get_ports {mesh_in_hdr[60] mesh_in_hdr[53] mesh_in_hdr[52] mesh_in_hdr[51] mesh_in_hdr[50]
  mesh_in_hdr[49] mesh_in_hdr[48] mesh_in_hdr[47] mesh_in_hdr[46] mesh_in_hdr[45] mesh_in_hdr[44]
  mesh_in_hdr[43] mesh_in_hdr[42] mesh_in_hdr[41] mesh_in_hdr[40] mesh_in_hdr[39] mesh_in_hdr[38]
  mesh_in_hdr[37] mesh_in_hdr[36] mesh_in_hdr[35]}]
set mesh_inputs {}
foreach port [get_ports -filter "direction == input" mesh_*] {
  if {$port ni $mesh_unread} { lappend mesh_inputs $port }
}
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$clk_outside -max 500 $mesh_inputs
set_input_delay {*}$clk_outside -min 0 $mesh_inputs
set_output_delay {*}$clk_outside -max 500 $mesh_outputs
set_output_delay {*}$clk_outside -min 0 $mesh_outputs

# REGISTER PORT
set rp_inputs [get_ports -filter "direction == input" rp_*]
set rp_outputs [get_ports -filter "direction == output" rp_*]
set_input_delay {*}$reg_outside -max 4500 $rp_inputs
set_input_delay {*}$reg_outside -min 0 $rp_inputs
set_output_delay {*}$reg_outside -max 4500 $rp_outputs
set_output_delay {*}$reg_outside -min 0 $rp_outputs

# SCAN PORTS
# Chains 0 to 35 are clocked by clk and chain 36 by reg_clk.
set clk_scan_in {scan_en}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 360 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 360 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$reg_outside -max 4500 [get_ports {scan_in[36]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$reg_outside -max 4500 [get_ports {scan_out[36]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[36]}]

# Scan pins move only while the chains shift, which the shift mode times at
# 10 ns, so their setup is not checked at the functional clock. Here scan_en
# is held at 0 and the scan inputs reach only unselected scan mux legs. The
# flow frees scan_en, and these keep it from being built for 1.1 GHz. Hold
# stays checked.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# SLICE WRITE DATA BIT 1
# Stepping B's slice reads cfg_wdata[1], which stepping A's slice leaves
# unconnected, so A's slice view has no check on that pin and its wire would
# be laid out untimed for B to reuse. A data check against each slice's
# clock pin gives the pin the specification's budget for the slice's cfg_*
# inputs in both steppings, and in B the slice view's own check comes on
# top. The slice's mean register clock lies 293 ps after its clock pin at
# SS and 165 ps after it at FF. Setup: at SS the bit must reach the pin
# within 645 ps of that clock, 29 ps after the next edge at the pin, and
# the check also takes off its 27 ps of uncertainty, so the margin is
# -56 ps (-55 ps is used). Hold: at FF, where hold binds, the bit must not
# come before that clock, which the check's 8 ps of uncertainty and a
# margin of 160 ps cover. A data check compares with the edge that
# launched the data, so both margins carry one period. In flat timing the
# slice's own registers check the pin.
set period [get_property [get_clocks clk] period]
for {set slice 0} {$slice < 8} {incr slice} {
  if {[get_property [get_cells u_slice$slice] is_hierarchical]} continue
  set slice_clock [get_pins u_slice$slice/clk]
  set bit [get_pins "u_slice$slice/cfg_wdata\[1\]"]
  set_data_check -rise_from $slice_clock -to $bit -setup [expr {-$period - 55}]
  set_data_check -rise_from $slice_clock -to $bit -hold [expr {$period + 160}]
}

# RESETS
# Both resets are asynchronous at the pins. The bound keeps the wires to the
# clear pins within the one and a half core cycles of the crossings below,
# and removal is not checked because each synchronizer takes the release
# apart from its clock.
set_max_delay 1350 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The pins also reach the registers through the test bypass mux of each
# synchronizer. Synthesis builds that mux with a consensus term (pin | stage),
# so test_mode at 0 leaves the pin's arc enabled, although the output then
# follows the stage alone. The leg acts only in scan test, where the tester
# holds the resets still, and is false here. It is named by the outputs of
# the cells that the pins' nets reach through buffers and inverters, clear
# pins aside, which are the bypass muxes. Scan insertion and repair keep
# these cells, whereas a list of register pins went stale at the flop swap.
# The clear pins of the synchronizers that carry each reset into the other
# domain keep the 1350 ps bound of the crossings below, from the clock of the
# first synchronizer. Synthesis reads this before it has cells and drops the
# exception, so there the leg keeps the bound above.
set clear_pins [all_registers -async_pins]
set bypass_outputs {}
set nets [get_nets {rst_n reg_rst_n}]
while {[llength $nets] > 0} {
  set next_nets {}
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    if {$pin in $clear_pins} continue
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend next_nets {*}[get_nets -of_objects $outputs]
    } else {
      lappend bypass_outputs {*}$outputs
    }
  }
  set nets $next_nets
}
set_false_path -from [get_ports {rst_n reg_rst_n}] -through [lsort -unique $bypass_outputs]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. The register port crosses by a
# synchronized handshake: the held address, data and read-back are launched
# with the request or acknowledge level, and the far side reads them no
# earlier than two of its cycles after its first synchronizer stage sees
# that level. Each crossing is therefore bounded to one and a half core
# cycles, which leaves half a cycle for skew and the last register's setup,
# and hold across it is not checked.
set_max_delay 1350 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1350 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
