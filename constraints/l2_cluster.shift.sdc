# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MARGINS
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 320 [current_design]

# MODE
# Shift mode: the reset synchronizers are bypassed. scan_en is left free so
# that its tree is timed. The tester changes it only while the clocks are
# stopped and gives the next clock edge no sooner than three shift periods
# after the period in which it changed, so it gets three cycles for setup.
# Its hold check stays at the launching edge.
set_case_analysis 1 [get_ports test_mode]
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]

# The tester holds both resets inactive while the chains shift, so the reset
# bypass times no path here.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# SCAN PORTS
# Chains 0 to 35 are clocked by clk and chain 36 by reg_clk. The tester
# drives and strobes at 40% of the shift period.
set clk_scan_in {scan_en}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 4000 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 4000 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[36]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[36]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[36]}]

# FUNCTIONAL PORTS
# The tester holds them at the same 40% while shifting.
set clk_inputs [get_ports -filter "direction == input" {core_* mesh_*}]
set clk_outputs [get_ports -filter "direction == output" {core_* mesh_*}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set rp_inputs [get_ports -filter "direction == input" rp_*]
set rp_outputs [get_ports -filter "direction == output" rp_*]
set_input_delay {*}$reg_outside -max 4000 $rp_inputs
set_input_delay {*}$reg_outside -min 0 $rp_inputs
set_output_delay {*}$reg_outside -max 4000 $rp_outputs
set_output_delay {*}$reg_outside -min 0 $rp_outputs

# CLOCK CROSSINGS
# clk and reg_clk stay asynchronous while shifting. Every chain keeps to one
# clock, so only the functional crossings of the register port remain, under
# the same bound as in functional mode and without a hold check.
set_max_delay 1350 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1350 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
