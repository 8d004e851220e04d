include = "signoff/l2_slice.limits.toml"
design = "designs/l2_slice.json"

[files]
synth = "build/l2_slice/synth.v"
def = "build/l2_slice/final.def"
gds = "build/l2_slice/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/l2_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_slice.shift.sdc"]

# PORTS
# Core ports take the cluster's 360 ps plus the top's port buffer and strip
# wire; spine ports take the partition budget of the constraints.
[[timing.port]]
name = "core_*"
modes = ["shift"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "core_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop after the floorplan and stitches the four chains after the first placement"

# POWER
# The SRAM views carry no power, so each macro counts with the estimate of
# the requirements.
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
