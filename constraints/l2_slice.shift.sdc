# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MARGINS
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 320 [current_design]

# MODE
# Every flop shifts its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] l2_slice.interfaces.sdc]
