# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MARGINS
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 320 [current_design]

# MODE
# scan_en is left free here so that its tree is timed. The tester changes it
# only while the clocks are stopped and gives the next clock edge no sooner
# than three shift periods after the period in which it changed, so it gets
# three cycles for setup. Its hold check stays at the launching edge.
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]

source [file join [file dirname [info script]] l2_slice.interfaces.sdc]
