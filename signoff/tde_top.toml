include = "signoff/tde_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow_tde_top/synth/netlist.v"
def = "build/flow_tde_top/6_final.def"
gds = "build/flow_tde_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tde_top.shift.sdc"]

[power]
# Full load is the workload's steady span at line rate, over which the bench measures its egress rate. The opening
# burst, the ramp before completions count and the final drain lie outside it.
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Bumps on M9 at a 50 um pitch, VDD and VSS in turn along every row and column. Each point is a top strap of the
# bump's own net under its 16 um pad; the power grid stage writes them to its report bumps.toml, from the die outline.
sources.VDD = [
  ["M9", 18.580, 25.000], ["M9", 28.580, 25.000], ["M9", 118.580, 25.000], ["M9", 128.580, 25.000],
  ["M9", 218.580, 25.000], ["M9", 228.580, 25.000], ["M9", 318.580, 25.000], ["M9", 328.580, 25.000],
  ["M9", 418.580, 25.000], ["M9", 428.580, 25.000], ["M9", 518.580, 25.000], ["M9", 528.580, 25.000],
  ["M9", 68.580, 75.000], ["M9", 78.580, 75.000], ["M9", 168.580, 75.000], ["M9", 178.580, 75.000],
  ["M9", 268.580, 75.000], ["M9", 278.580, 75.000], ["M9", 368.580, 75.000], ["M9", 378.580, 75.000],
  ["M9", 468.580, 75.000], ["M9", 478.580, 75.000], ["M9", 18.580, 125.000], ["M9", 28.580, 125.000],
  ["M9", 118.580, 125.000], ["M9", 128.580, 125.000], ["M9", 218.580, 125.000], ["M9", 228.580, 125.000],
  ["M9", 318.580, 125.000], ["M9", 328.580, 125.000], ["M9", 418.580, 125.000], ["M9", 428.580, 125.000],
  ["M9", 518.580, 125.000], ["M9", 528.580, 125.000], ["M9", 68.580, 175.000], ["M9", 78.580, 175.000],
  ["M9", 168.580, 175.000], ["M9", 178.580, 175.000], ["M9", 268.580, 175.000], ["M9", 278.580, 175.000],
  ["M9", 368.580, 175.000], ["M9", 378.580, 175.000], ["M9", 468.580, 175.000], ["M9", 478.580, 175.000],
  ["M9", 18.580, 225.000], ["M9", 28.580, 225.000], ["M9", 118.580, 225.000], ["M9", 128.580, 225.000],
  ["M9", 218.580, 225.000], ["M9", 228.580, 225.000], ["M9", 318.580, 225.000], ["M9", 328.580, 225.000],
  ["M9", 418.580, 225.000], ["M9", 428.580, 225.000], ["M9", 518.580, 225.000], ["M9", 528.580, 225.000],
  ["M9", 68.580, 275.000], ["M9", 78.580, 275.000], ["M9", 168.580, 275.000], ["M9", 178.580, 275.000],
  ["M9", 268.580, 275.000], ["M9", 278.580, 275.000], ["M9", 368.580, 275.000], ["M9", 378.580, 275.000],
  ["M9", 468.580, 275.000], ["M9", 478.580, 275.000], ["M9", 18.580, 325.000], ["M9", 28.580, 325.000],
  ["M9", 118.580, 325.000], ["M9", 128.580, 325.000], ["M9", 218.580, 325.000], ["M9", 228.580, 325.000],
  ["M9", 318.580, 325.000], ["M9", 328.580, 325.000], ["M9", 418.580, 325.000], ["M9", 428.580, 325.000],
  ["M9", 518.580, 325.000], ["M9", 528.580, 325.000],
]
sources.VSS = [
  ["M9", 73.580, 25.000], ["M9", 83.580, 25.000], ["M9", 173.580, 25.000], ["M9", 183.580, 25.000],
  ["M9", 273.580, 25.000], ["M9", 283.580, 25.000], ["M9", 373.580, 25.000], ["M9", 383.580, 25.000],
  ["M9", 473.580, 25.000], ["M9", 483.580, 25.000], ["M9", 23.580, 75.000], ["M9", 33.580, 75.000],
  ["M9", 123.580, 75.000], ["M9", 133.580, 75.000], ["M9", 223.580, 75.000], ["M9", 233.580, 75.000],
  ["M9", 323.580, 75.000], ["M9", 333.580, 75.000], ["M9", 423.580, 75.000], ["M9", 433.580, 75.000],
  ["M9", 523.580, 75.000], ["M9", 533.580, 75.000], ["M9", 73.580, 125.000], ["M9", 83.580, 125.000],
  ["M9", 173.580, 125.000], ["M9", 183.580, 125.000], ["M9", 273.580, 125.000], ["M9", 283.580, 125.000],
  ["M9", 373.580, 125.000], ["M9", 383.580, 125.000], ["M9", 473.580, 125.000], ["M9", 483.580, 125.000],
  ["M9", 23.580, 175.000], ["M9", 33.580, 175.000], ["M9", 123.580, 175.000], ["M9", 133.580, 175.000],
  ["M9", 223.580, 175.000], ["M9", 233.580, 175.000], ["M9", 323.580, 175.000], ["M9", 333.580, 175.000],
  ["M9", 423.580, 175.000], ["M9", 433.580, 175.000], ["M9", 523.580, 175.000], ["M9", 533.580, 175.000],
  ["M9", 73.580, 225.000], ["M9", 83.580, 225.000], ["M9", 173.580, 225.000], ["M9", 183.580, 225.000],
  ["M9", 273.580, 225.000], ["M9", 283.580, 225.000], ["M9", 373.580, 225.000], ["M9", 383.580, 225.000],
  ["M9", 473.580, 225.000], ["M9", 483.580, 225.000], ["M9", 23.580, 275.000], ["M9", 33.580, 275.000],
  ["M9", 123.580, 275.000], ["M9", 133.580, 275.000], ["M9", 223.580, 275.000], ["M9", 233.580, 275.000],
  ["M9", 323.580, 275.000], ["M9", 333.580, 275.000], ["M9", 423.580, 275.000], ["M9", 433.580, 275.000],
  ["M9", 523.580, 275.000], ["M9", 533.580, 275.000], ["M9", 73.580, 325.000], ["M9", 83.580, 325.000],
  ["M9", 173.580, 325.000], ["M9", 183.580, 325.000], ["M9", 273.580, 325.000], ["M9", 283.580, 325.000],
  ["M9", 373.580, 325.000], ["M9", 383.580, 325.000], ["M9", 473.580, 325.000], ["M9", 483.580, 325.000],
]

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "tde_slice"
lef = "build/flow_tde_slice/views/tde_slice.lef"
gds = "build/flow_tde_slice/6_final.gds"
lib = { slow = "build/flow_tde_slice/views/tde_slice.slow.lib", typical = "build/flow_tde_slice/views/tde_slice.typical.lib", fast = "build/flow_tde_slice/views/tde_slice.fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# Clock-domain crossings of the ring node, the slice wake-up and the configuration reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge_core", "u_slice_clock_control.ring_target"]
reason = "request and acknowledge of the ring node's four-phase handshake, and the wake-up of a slice addressed by the ring, each a single flop into a tde_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.u_ring_sync.q"]
reason = "the ring domain's synchronized reset enters the core domain through a tde_sync of its own and releases the configuration reset there"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_addr", "u_ring_node.held_write", "u_ring_node.held_data"]
to = ["u_ring_node.reg_addr", "u_ring_node.reg_write", "u_ring_node.reg_wdata"]
reason = "held stable in the ring domain while the request is high; the core copies them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.result_data", "u_ring_node.result_miss"]
to = ["u_ring_node.ring_out_data"]
reason = "held stable in the core domain while the acknowledge is high; the ring side sends them after the synchronized acknowledge rises"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["work_tkeep"]
reason = "the work stream's byte counts come from the WR header, so work_tkeep is ignored, as the interface states"
