include = "signoff/map_lane_1100.limits.toml"
# map_lane_1100: the partition of speed grade 1100, the released RTL laid out anew at 0.909 ns
# (make GRADE=1100 final views LEVEL=map_lane)
design = "designs/map_lane_1100.json"

[vars]
layout = "final"

[files]
synth = "build/grade1100/map_lane/synth/synth.v"
def = "build/grade1100/map_lane/$layout/final.def"
gds = "build/grade1100/map_lane/$layout/final.gds"

# The SRAMs' views without power (written by the technology set-up), so that the power below
# stands for each SRAM alone.
[[macro]]
name = "fakeram7_256x32"
lib = "build/tech/lib/fakeram7_256x32.no_power.lib"

# the top's SRAM, simulated by the top-level testbench around the partition
[[macro]]
name = "fakeram_256x64"
lib = "build/tech/lib/fakeram_256x64.no_power.lib"

# each SRAM at the specification's figure for full read rate at 1.1 GHz
[power]
macro_mw.fakeram7_256x32 = 1.32

[[mode]]
name = "func"
sdc = ["constraints/map_lane_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_lane_1100.shift.sdc"]

# port budgets, derived from the top's in the design plan (Speed grade 1100)
[[timing.port]]
name = "host_*"
input_ns = [0.0, 0.459]
output_ns = [0.0, 0.459]

[[timing.port]]
name = "dac_*"
output_ns = [0.0, 0.505]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.71]

[[timing.port]]
name = "tap_*"
input_ns = [0.0, 0.68]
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

# the monitor tap at the partition's own ports, which the top never reads back
[[extra_bench]]
top = "map_lane_tb"
files = ["tb/map_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
