include = "signoff/map_lane.limits.toml"
design = "designs/map_lane.json"

[vars]
layout = "final"

[files]
synth = "build/map_lane/synth/synth.v"
def = "build/map_lane/$layout/final.def"
gds = "build/map_lane/$layout/final.gds"

# The SRAMs' views without power (written by the technology set-up), so that the power below
# stands for each SRAM alone.
[[macro]]
name = "fakeram7_256x32"
lib = "build/tech/lib/fakeram7_256x32.no_power.lib"

# the top's SRAM, simulated by the top-level testbench around the partition
[[macro]]
name = "fakeram_256x64"
lib = "build/tech/lib/fakeram_256x64.no_power.lib"

# each SRAM at the specification's figure for full read rate
[power]
macro_mw.fakeram7_256x32 = 1.2

[[mode]]
name = "func"
sdc = ["constraints/map_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_lane.shift.sdc"]

# port budgets, derived from the top's in the design plan (port budgets)
[[timing.port]]
name = "host_*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "dac_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.71]

[[timing.port]]
name = "tap_*"
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.71]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and scan_out is 0 in the RTL"

# outline at RTL freeze (doc/plan.rst, Outline)
[[goal]]
figure = "die_width_um"
min = 109.72
max = 109.73

[[goal]]
figure = "die_height_um"
min = 87.47
max = 87.49

# the monitor tap at the partition's own ports, which the top never reads back
[[extra_bench]]
top = "map_lane_tb"
files = ["tb/map_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
