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
# Bumps on M9 at a 50 um pitch, VDD and VSS in turn along every row and column, each on a strap of its own net.
# The power grid stage writes these sites to its report bumps.toml; they follow the die outline.
sources.VDD = [
  ["M9", 31.080, 25.000], ["M9", 131.080, 25.000], ["M9", 231.080, 25.000], ["M9", 331.080, 25.000],
  ["M9", 431.080, 25.000], ["M9", 531.080, 25.000], ["M9", 81.080, 75.000], ["M9", 181.080, 75.000],
  ["M9", 281.080, 75.000], ["M9", 381.080, 75.000], ["M9", 481.080, 75.000], ["M9", 31.080, 125.000],
  ["M9", 131.080, 125.000], ["M9", 231.080, 125.000], ["M9", 331.080, 125.000], ["M9", 431.080, 125.000],
  ["M9", 531.080, 125.000], ["M9", 81.080, 175.000], ["M9", 181.080, 175.000], ["M9", 281.080, 175.000],
  ["M9", 381.080, 175.000], ["M9", 481.080, 175.000], ["M9", 31.080, 225.000], ["M9", 131.080, 225.000],
  ["M9", 231.080, 225.000], ["M9", 331.080, 225.000], ["M9", 431.080, 225.000], ["M9", 531.080, 225.000],
  ["M9", 81.080, 275.000], ["M9", 181.080, 275.000], ["M9", 281.080, 275.000], ["M9", 381.080, 275.000],
  ["M9", 481.080, 275.000], ["M9", 31.080, 325.000], ["M9", 131.080, 325.000], ["M9", 231.080, 325.000],
  ["M9", 331.080, 325.000], ["M9", 431.080, 325.000], ["M9", 531.080, 325.000],
]
sources.VSS = [
  ["M9", 76.080, 25.000], ["M9", 176.080, 25.000], ["M9", 276.080, 25.000], ["M9", 376.080, 25.000],
  ["M9", 476.080, 25.000], ["M9", 26.080, 75.000], ["M9", 126.080, 75.000], ["M9", 226.080, 75.000],
  ["M9", 326.080, 75.000], ["M9", 426.080, 75.000], ["M9", 526.080, 75.000], ["M9", 76.080, 125.000],
  ["M9", 176.080, 125.000], ["M9", 276.080, 125.000], ["M9", 376.080, 125.000], ["M9", 476.080, 125.000],
  ["M9", 26.080, 175.000], ["M9", 126.080, 175.000], ["M9", 226.080, 175.000], ["M9", 326.080, 175.000],
  ["M9", 426.080, 175.000], ["M9", 526.080, 175.000], ["M9", 76.080, 225.000], ["M9", 176.080, 225.000],
  ["M9", 276.080, 225.000], ["M9", 376.080, 225.000], ["M9", 476.080, 225.000], ["M9", 26.080, 275.000],
  ["M9", 126.080, 275.000], ["M9", 226.080, 275.000], ["M9", 326.080, 275.000], ["M9", 426.080, 275.000],
  ["M9", 526.080, 275.000], ["M9", 76.080, 325.000], ["M9", 176.080, 325.000], ["M9", 276.080, 325.000],
  ["M9", 376.080, 325.000], ["M9", 476.080, 325.000],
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
