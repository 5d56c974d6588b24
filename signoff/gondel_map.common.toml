include = ["signoff/gondel_map.limits.toml", "signoff/gondel_map.shared.toml"]
# settings of the top shared by its base and its revision 2

[[macro]]
name = "map_lane"
lef = "build/map_lane/views/map_lane.lef"
gds = "build/map_lane/final/final.gds"
lib = { slow = "build/map_lane/views/map_lane_ss.lib", typical = "build/map_lane/views/map_lane_tt.lib", fast = "build/map_lane/views/map_lane_ff.lib" }

[power]
# Each partition counts at its power on its own workload with its SRAMs at the specification's
# figure, from the sign-off run of the partition that is handed off (17.987 mW, run
# repairs-03), and the top's two SRAMs at theirs, at full read rate.
macro_mw.map_lane = 17.99
macro_mw.fakeram_256x64 = 2.0
[[mode]]
name = "func"
sdc = ["constraints/gondel_map.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gondel_map.shift.sdc"]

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

# outline at RTL freeze (doc/plan.rst, Outline)
[[goal]]
figure = "die_width_um"
min = 120.52
max = 120.53

[[goal]]
figure = "die_height_um"
min = 424.40
max = 424.42
