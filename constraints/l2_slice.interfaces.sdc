# MACROS
# The SRAM views exist at the typical corner only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT GROUPS
set core_inputs   [get_ports -filter "direction == input" core_*]
set core_outputs  [get_ports -filter "direction == output" core_*]
# The slice number is tied at the top and never changes, but the slice takes
# it into a register like every spine input, so it keeps their budget and
# needs no exception.
set spine_inputs  [get_ports -filter "direction == input" {rst_n xbar_* cfg_*}]
set spine_outputs [get_ports -filter "direction == output" {xbar_* cfg_*}]
set scan_inputs   [get_ports {scan_en scan_in*}]
set scan_outputs  [get_ports scan_out*]

# DRIVERS AND LOADS
# Core ports face the top's port buffers a few microns away in the edge strip.
# Spine ports face the top's first repeater, up to 20 um of wire away.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $core_inputs $spine_inputs $scan_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_load 2 $core_outputs
set_load 5 [concat $spine_outputs $scan_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core port: the 360 ps of the cluster pin plus 45 ps for the top's port
# buffer and its strip wire, which lie between that pin and the slice.
set_input_delay {*}$outside -max 405 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 405 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Spine ports are registered on both sides, and the top's side is a whole
# cycle of repeated wire to its port registers at the spine centre. The
# farthest slice pin lies about 700 um from them. Repeated every 100 um at SS,
# that wire takes 0.49 ps/um on LVT and 0.64 ps/um on RVT, so 0.55 ps/um, 5%
# derate and a top register (clock to output 110 ps, or setup 20 ps) give
# 404 + 110 = 514 ps. The top gets 545 ps (60% of the period) and the slice
# keeps 909 - 27 - 545 = 337 ps for its own register and pin buffer.
set_input_delay {*}$outside -max 545 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 545 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan ports are chained through the top like the spine ports.
set_input_delay {*}$outside -max 545 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 545 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
