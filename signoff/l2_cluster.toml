include = "signoff/l2_cluster.limits.toml"
design = "designs/l2_cluster.json"
# The timing audit of the flat top (eight slice views, 96,000 cells) ran
# past 60 minutes beside other jobs in run cluster-signoff-2.
patience = 8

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

[[allow]]
what = "constant_output"
names = ["mesh_out_hdr[35]", "mesh_out_hdr[36]", "mesh_out_hdr[37]", "mesh_out_hdr[38]", "mesh_out_hdr[39]",
         "mesh_out_hdr[40]", "mesh_out_hdr[41]", "mesh_out_hdr[42]", "mesh_out_hdr[43]", "mesh_out_hdr[44]",
         "mesh_out_hdr[45]", "mesh_out_hdr[46]", "mesh_out_hdr[47]", "mesh_out_hdr[48]", "mesh_out_hdr[49]",
         "mesh_out_hdr[50]", "mesh_out_hdr[51]", "mesh_out_hdr[52]", "mesh_out_hdr[53]", "mesh_out_hdr[60]"]
reason = "bits 60 and 53 to 35 of an outbound header belong to no field and are driven 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop after the floorplan and stitches chains 32 to 36 of the top after the first placement"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level"]
reason = "the register port's request and acknowledge levels, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "held on the reg_clk side from the request level's rise until the acknowledge returns; the clk side reads them only after the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.response_data"]
reason = "held on the clk side from the acknowledge level's rise until the request level falls; the reg_clk side loads rp_rdata only after the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["u_xbar.*", "u_order.*", "u_mesh_port.*", "u_reg_port.*", "cfg_valid", "slice_ready", "slice_rst_n"]
reason = "the registers of each domain take their reset synchronously from the second stage of that domain's synchronizer; the pin reaches them only through that stage's asynchronous clear, so reset is asserted at once and released on a clock edge, and a register that samples the assertion late takes it one cycle later while reset is still held"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "u_reset.u_core_reset_sync.second_stage", "u_reset.u_reg_reset_sync.second_stage"]
reason = "each reset pin clears the two-stage synchronizers of both clocks; each domain's synchronized reset enters the other domain through a synchronizer of its own"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "the scan inputs are timed in the shift mode; in functional mode scan_en is 0 and the slices' scan muxes do not select them"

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
