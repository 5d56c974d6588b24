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
