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
