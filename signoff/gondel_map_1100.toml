include = ["signoff/gondel_map_1100.limits.toml", "signoff/gondel_map.shared.toml"]
# gondel_map_1100: the top of speed grade 1100, laid out from revision 2's sources
# (make GRADE=1100 final views LEVEL=gondel_map) around four map_lane_1100
design = "designs/gondel_map_1100.json"

[files]
synth = "build/grade1100/gondel_map/synth/synth.v"
def = "build/grade1100/gondel_map/final/final.def"
gds = "build/grade1100/gondel_map/final/final.gds"

# the partition of the grade, judged by signoff/map_lane_1100.toml
[[macro]]
name = "map_lane"
lef = "build/grade1100/map_lane/views/map_lane.lef"
gds = "build/grade1100/map_lane/final/final.gds"
lib = { slow = "build/grade1100/map_lane/views/map_lane_ss.lib", typical = "build/grade1100/map_lane/views/map_lane_tt.lib", fast = "build/grade1100/map_lane/views/map_lane_ff.lib" }
report = "build/grade1100/signoff/map_lane/report.json"

[power]
# Each partition counts at its power on its own workload in the grade's run
# (signoff/map_lane_1100.toml: 20.621 mW, run repairs-03), and the top's two SRAMs at the
# specification's figure for full read rate at 1.1 GHz.
macro_mw.map_lane = 20.62
macro_mw.fakeram_256x64 = 2.2

[[mode]]
name = "func"
sdc = ["constraints/gondel_map_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gondel_map_1100.shift.sdc"]

# the locked budgets name the functional mode; shift mode keeps the same SDC values
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "mon_strobe*"
modes = ["shift"]
output_ns = [0.0, 0.409]

[[timing.port]]
name = "mon_sample*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.818]
output_ns = [0.0, 0.818]

# scan ports, from the chip's test controller
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.20]
