include = "signoff/l2_cluster.limits.toml"
design = "designs/l2_cluster.json"

[files]
synth = "build/l2_cluster/synth.v"
def = "build/l2_cluster/final.def"
gds = "build/l2_cluster/final.gds"

# MACROS
# The slice is hardened once and placed eight times. Its views come from its
# own flow, and its SRAMs are named at both levels.
[[macro]]
name = "l2_slice"
lef = "build/l2_slice/l2_slice.lef"
gds = "build/l2_slice/final.gds"
lib = { slow = "build/l2_slice/l2_slice_slow.lib", typical = "build/l2_slice/l2_slice_typical.lib", fast = "build/l2_slice/l2_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/l2_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_cluster.shift.sdc"]

# PORTS
# Scan pins take the core budget in functional mode, where only their hold
# is checked, and every port takes 4 ns of the 10 ns shift period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["mesh_in_hdr[35]", "mesh_in_hdr[36]", "mesh_in_hdr[37]", "mesh_in_hdr[38]",
         "mesh_in_hdr[39]", "mesh_in_hdr[40]", "mesh_in_hdr[41]", "mesh_in_hdr[42]",
         "mesh_in_hdr[43]", "mesh_in_hdr[44]", "mesh_in_hdr[45]", "mesh_in_hdr[46]",
         "mesh_in_hdr[47]", "mesh_in_hdr[48]", "mesh_in_hdr[49]", "mesh_in_hdr[50]",
         "mesh_in_hdr[51]", "mesh_in_hdr[52]", "mesh_in_hdr[53]", "mesh_in_hdr[60]"]
reason = "an inbound header carries the transaction or snoop id in bits 59 to 56, a fill's state in 55 and 54 and a snoop's line in 34 to 0; bits 60 and 53 to 35 belong to no field"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop after the floorplan and stitches chains 32 to 36 of the top after the first placement"

# POWER FEED
# Bump sites of the integration notes, moved with the die: a 100 um
# checkerboard centred on it, one point on the site's own M9 strap. They
# follow the die of the last floorplan (1,482.624 x 424.980 um).
[power]
sources.VDD = [
  ["M9", 40.012, 62.490], ["M9", 240.012, 62.490], ["M9", 440.012, 62.490],
  ["M9", 640.012, 62.490], ["M9", 840.012, 62.490], ["M9", 1040.012, 62.490],
  ["M9", 1240.012, 62.490], ["M9", 1440.012, 62.490], ["M9", 140.012, 162.490],
  ["M9", 340.012, 162.490], ["M9", 540.012, 162.490], ["M9", 740.012, 162.490],
  ["M9", 940.012, 162.490], ["M9", 1140.012, 162.490], ["M9", 1340.012, 162.490],
  ["M9", 40.012, 262.490], ["M9", 240.012, 262.490], ["M9", 440.012, 262.490],
  ["M9", 640.012, 262.490], ["M9", 840.012, 262.490], ["M9", 1040.012, 262.490],
  ["M9", 1240.012, 262.490], ["M9", 1440.012, 262.490], ["M9", 140.012, 362.490],
  ["M9", 340.012, 362.490], ["M9", 540.012, 362.490], ["M9", 740.012, 362.490],
  ["M9", 940.012, 362.490], ["M9", 1140.012, 362.490], ["M9", 1340.012, 362.490]
]
sources.VSS = [
  ["M9", 142.612, 62.490], ["M9", 342.612, 62.490], ["M9", 542.612, 62.490],
  ["M9", 742.612, 62.490], ["M9", 942.612, 62.490], ["M9", 1142.612, 62.490],
  ["M9", 1342.612, 62.490], ["M9", 42.612, 162.490], ["M9", 242.612, 162.490],
  ["M9", 442.612, 162.490], ["M9", 642.612, 162.490], ["M9", 842.612, 162.490],
  ["M9", 1042.612, 162.490], ["M9", 1242.612, 162.490], ["M9", 1442.612, 162.490],
  ["M9", 142.612, 262.490], ["M9", 342.612, 262.490], ["M9", 542.612, 262.490],
  ["M9", 742.612, 262.490], ["M9", 942.612, 262.490], ["M9", 1142.612, 262.490],
  ["M9", 1342.612, 262.490], ["M9", 42.612, 362.490], ["M9", 242.612, 362.490],
  ["M9", 442.612, 362.490], ["M9", 642.612, 362.490], ["M9", 842.612, 362.490],
  ["M9", 1042.612, 362.490], ["M9", 1242.612, 362.490], ["M9", 1442.612, 362.490]
]

# COVERAGE
[[coverage.exclude]]
module = "l2_lookup"
text = ["if (steal) begin"]
reason = "a guard for a returned line that leaves the receive buffer before its install. A later probe of the line is ordered only after the fill's last beat has left the top, and L0 holds a probe or snoop of a full own fill until its install starts. Lurio-L2 interfaces (section Where requests meet) states that no such case arises"

[[coverage.exclude]]
module = "cl_reg_port"
text = ["default: begin"]
reason = "both handshake state machines have three states in two bits. Reset sets the idle state and no assignment makes code 3, so no input sequence reaches the default arms"
