include = "signoff/tde_slice.limits.toml"
design = "designs/tde_slice.json"

[files]
synth = "build/flow_tde_slice/synth/netlist.v"
def = "build/flow_tde_slice/6_final.def"
gds = "build/flow_tde_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tde_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tde_slice.shift.sdc"]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Full load is the workload's steady span at line rate, over which the bench measures its egress rate
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# Clock-domain crossings of the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge_core", "u_ring.holding"]
reason = "request and acknowledge of the ring node's four-phase handshake, and its holding level, each a single flop into a tde_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_addr", "u_ring.held_write", "u_ring.held_data"]
to = ["u_ring.reg_addr", "u_ring.reg_write", "u_ring.reg_wdata"]
reason = "held stable in the ring domain while the request is high; the core copies them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.result_data", "u_ring.result_miss"]
to = ["u_ring.ring_out_data"]
reason = "held stable in the core domain while the acknowledge is high; the ring side sends them after the synchronized acknowledge rises"
