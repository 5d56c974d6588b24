include = "signoff/gondel_map.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/gondel_map/synth/synth.v"
def = "build/gondel_map/final/final.def"
gds = "build/gondel_map/final/final.gds"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "map_lane"

[[mode]]
name = "func"
sdc = ["constraints/gondel_map.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gondel_map.shift.sdc"]


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and the top's scan_out bits are 0 in the RTL"

# the locked budgets name the functional mode; shift mode keeps the same SDC values
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "mon_strobe*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mon_sample*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# scan ports, from the chip's test controller
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.20]
