# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MARGINS
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 320 [current_design]

# MODE
if {![info exists ::scan_enable_free]} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The layout flow leaves scan_en free so that its repairs also fix hold on
    # the shift paths. scan_en itself only changes between shift and capture,
    # with 10 ns cycles around it, so it gets ten cycles for setup.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # The hold check stays at the launching edge.
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

source [file join [file dirname [info script]] l2_slice.interfaces.sdc]
