# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MARGINS
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# PORTS
# The inputs have no hold buffers, so the outside keeps 100 ps for their hold.
set_input_delay {*}$clk_outside -max 360 [get_ports {core_in[*] mesh_in}]
set_input_delay {*}$clk_outside -min 100 [get_ports {core_in[*] mesh_in}]
set_output_delay {*}$clk_outside -max 360 [get_ports {core_out[*] mesh_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {core_out[*] mesh_out[*]}]
set_input_delay {*}$reg_outside -max 4500 [get_ports rp_in]
set_input_delay {*}$reg_outside -min 100 [get_ports rp_in]
set_output_delay {*}$reg_outside -max 4500 [get_ports rp_out]
set_output_delay {*}$reg_outside -min 0 [get_ports rp_out]
