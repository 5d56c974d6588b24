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
lef = "build/map_lane/views/map_lane.lef"
gds = "build/map_lane/final/final.gds"
lib = { slow = "build/map_lane/views/map_lane_ss.lib", typical = "build/map_lane/views/map_lane_tt.lib", fast = "build/map_lane/views/map_lane_ff.lib" }

# bump feed points on the M9 straps, as the top's floorplan places them
[power]
sources.VDD = [["M9", 16.912, 13.775], ["M9", 16.912, 17.775], ["M9", 16.912, 21.775], ["M9", 16.912, 25.775], ["M9", 24.912, 13.775], ["M9", 24.912, 17.775], ["M9", 24.912, 21.775], ["M9", 24.912, 25.775], ["M9", 16.912, 53.775], ["M9", 16.912, 57.775], ["M9", 16.912, 61.775], ["M9", 16.912, 65.775], ["M9", 24.912, 53.775], ["M9", 24.912, 57.775], ["M9", 24.912, 61.775], ["M9", 24.912, 65.775], ["M9", 16.912, 93.775], ["M9", 16.912, 97.775], ["M9", 16.912, 101.775], ["M9", 16.912, 105.775], ["M9", 24.912, 93.775], ["M9", 24.912, 97.775], ["M9", 24.912, 101.775], ["M9", 24.912, 105.775], ["M9", 16.912, 133.775], ["M9", 16.912, 137.775], ["M9", 16.912, 141.775], ["M9", 16.912, 145.775], ["M9", 24.912, 133.775], ["M9", 24.912, 137.775], ["M9", 24.912, 141.775], ["M9", 24.912, 145.775], ["M9", 16.912, 173.775], ["M9", 16.912, 177.775], ["M9", 16.912, 181.775], ["M9", 16.912, 185.775], ["M9", 24.912, 173.775], ["M9", 24.912, 177.775], ["M9", 24.912, 181.775], ["M9", 24.912, 185.775], ["M9", 16.912, 213.775], ["M9", 16.912, 217.775], ["M9", 16.912, 221.775], ["M9", 16.912, 225.775], ["M9", 24.912, 213.775], ["M9", 24.912, 217.775], ["M9", 24.912, 221.775], ["M9", 24.912, 225.775], ["M9", 16.912, 253.775], ["M9", 16.912, 257.775], ["M9", 16.912, 261.775], ["M9", 16.912, 265.775], ["M9", 24.912, 253.775], ["M9", 24.912, 257.775], ["M9", 24.912, 261.775], ["M9", 24.912, 265.775], ["M9", 16.912, 293.775], ["M9", 16.912, 297.775], ["M9", 16.912, 301.775], ["M9", 16.912, 305.775], ["M9", 24.912, 293.775], ["M9", 24.912, 297.775], ["M9", 24.912, 301.775], ["M9", 24.912, 305.775], ["M9", 16.912, 333.775], ["M9", 16.912, 337.775], ["M9", 16.912, 341.775], ["M9", 16.912, 345.775], ["M9", 24.912, 333.775], ["M9", 24.912, 337.775], ["M9", 24.912, 341.775], ["M9", 24.912, 345.775], ["M9", 16.912, 373.775], ["M9", 16.912, 377.775], ["M9", 16.912, 381.775], ["M9", 16.912, 385.775], ["M9", 24.912, 373.775], ["M9", 24.912, 377.775], ["M9", 24.912, 381.775], ["M9", 24.912, 385.775], ["M9", 56.912, 13.775], ["M9", 56.912, 17.775], ["M9", 56.912, 21.775], ["M9", 56.912, 25.775], ["M9", 64.912, 13.775], ["M9", 64.912, 17.775], ["M9", 64.912, 21.775], ["M9", 64.912, 25.775], ["M9", 56.912, 53.775], ["M9", 56.912, 57.775], ["M9", 56.912, 61.775], ["M9", 56.912, 65.775], ["M9", 64.912, 53.775], ["M9", 64.912, 57.775], ["M9", 64.912, 61.775], ["M9", 64.912, 65.775], ["M9", 56.912, 93.775], ["M9", 56.912, 97.775], ["M9", 56.912, 101.775], ["M9", 56.912, 105.775], ["M9", 64.912, 93.775], ["M9", 64.912, 97.775], ["M9", 64.912, 101.775], ["M9", 64.912, 105.775], ["M9", 56.912, 133.775], ["M9", 56.912, 137.775], ["M9", 56.912, 141.775], ["M9", 56.912, 145.775], ["M9", 64.912, 133.775], ["M9", 64.912, 137.775], ["M9", 64.912, 141.775], ["M9", 64.912, 145.775], ["M9", 56.912, 173.775], ["M9", 56.912, 177.775], ["M9", 56.912, 181.775], ["M9", 56.912, 185.775], ["M9", 64.912, 173.775], ["M9", 64.912, 177.775], ["M9", 64.912, 181.775], ["M9", 64.912, 185.775], ["M9", 56.912, 213.775], ["M9", 56.912, 217.775], ["M9", 56.912, 221.775], ["M9", 56.912, 225.775], ["M9", 64.912, 213.775], ["M9", 64.912, 217.775], ["M9", 64.912, 221.775], ["M9", 64.912, 225.775], ["M9", 56.912, 253.775], ["M9", 56.912, 257.775], ["M9", 56.912, 261.775], ["M9", 56.912, 265.775], ["M9", 64.912, 253.775], ["M9", 64.912, 257.775], ["M9", 64.912, 261.775], ["M9", 64.912, 265.775], ["M9", 56.912, 293.775], ["M9", 56.912, 297.775], ["M9", 56.912, 301.775], ["M9", 56.912, 305.775], ["M9", 64.912, 293.775], ["M9", 64.912, 297.775], ["M9", 64.912, 301.775], ["M9", 64.912, 305.775], ["M9", 56.912, 333.775], ["M9", 56.912, 337.775], ["M9", 56.912, 341.775], ["M9", 56.912, 345.775], ["M9", 64.912, 333.775], ["M9", 64.912, 337.775], ["M9", 64.912, 341.775], ["M9", 64.912, 345.775], ["M9", 56.912, 373.775], ["M9", 56.912, 377.775], ["M9", 56.912, 381.775], ["M9", 56.912, 385.775], ["M9", 64.912, 373.775], ["M9", 64.912, 377.775], ["M9", 64.912, 381.775], ["M9", 64.912, 385.775], ["M9", 96.912, 13.775], ["M9", 96.912, 17.775], ["M9", 96.912, 21.775], ["M9", 96.912, 25.775], ["M9", 104.912, 13.775], ["M9", 104.912, 17.775], ["M9", 104.912, 21.775], ["M9", 104.912, 25.775], ["M9", 96.912, 53.775], ["M9", 96.912, 57.775], ["M9", 96.912, 61.775], ["M9", 96.912, 65.775], ["M9", 104.912, 53.775], ["M9", 104.912, 57.775], ["M9", 104.912, 61.775], ["M9", 104.912, 65.775], ["M9", 96.912, 93.775], ["M9", 96.912, 97.775], ["M9", 96.912, 101.775], ["M9", 96.912, 105.775], ["M9", 104.912, 93.775], ["M9", 104.912, 97.775], ["M9", 104.912, 101.775], ["M9", 104.912, 105.775], ["M9", 96.912, 133.775], ["M9", 96.912, 137.775], ["M9", 96.912, 141.775], ["M9", 96.912, 145.775], ["M9", 104.912, 133.775], ["M9", 104.912, 137.775], ["M9", 104.912, 141.775], ["M9", 104.912, 145.775], ["M9", 96.912, 173.775], ["M9", 96.912, 177.775], ["M9", 96.912, 181.775], ["M9", 96.912, 185.775], ["M9", 104.912, 173.775], ["M9", 104.912, 177.775], ["M9", 104.912, 181.775], ["M9", 104.912, 185.775], ["M9", 96.912, 213.775], ["M9", 96.912, 217.775], ["M9", 96.912, 221.775], ["M9", 96.912, 225.775], ["M9", 104.912, 213.775], ["M9", 104.912, 217.775], ["M9", 104.912, 221.775], ["M9", 104.912, 225.775], ["M9", 96.912, 253.775], ["M9", 96.912, 257.775], ["M9", 96.912, 261.775], ["M9", 96.912, 265.775], ["M9", 104.912, 253.775], ["M9", 104.912, 257.775], ["M9", 104.912, 261.775], ["M9", 104.912, 265.775], ["M9", 96.912, 293.775], ["M9", 96.912, 297.775], ["M9", 96.912, 301.775], ["M9", 96.912, 305.775], ["M9", 104.912, 293.775], ["M9", 104.912, 297.775], ["M9", 104.912, 301.775], ["M9", 104.912, 305.775], ["M9", 96.912, 333.775], ["M9", 96.912, 337.775], ["M9", 96.912, 341.775], ["M9", 96.912, 345.775], ["M9", 104.912, 333.775], ["M9", 104.912, 337.775], ["M9", 104.912, 341.775], ["M9", 104.912, 345.775], ["M9", 96.912, 373.775], ["M9", 96.912, 377.775], ["M9", 96.912, 381.775], ["M9", 96.912, 385.775], ["M9", 104.912, 373.775], ["M9", 104.912, 377.775], ["M9", 104.912, 381.775], ["M9", 104.912, 385.775]]
sources.VSS = [["M9", 20.912, 33.775], ["M9", 20.912, 37.775], ["M9", 20.912, 41.775], ["M9", 20.912, 45.775], ["M9", 28.912, 33.775], ["M9", 28.912, 37.775], ["M9", 28.912, 41.775], ["M9", 28.912, 45.775], ["M9", 20.912, 73.775], ["M9", 20.912, 77.775], ["M9", 20.912, 81.775], ["M9", 20.912, 85.775], ["M9", 28.912, 73.775], ["M9", 28.912, 77.775], ["M9", 28.912, 81.775], ["M9", 28.912, 85.775], ["M9", 20.912, 113.775], ["M9", 20.912, 117.775], ["M9", 20.912, 121.775], ["M9", 20.912, 125.775], ["M9", 28.912, 113.775], ["M9", 28.912, 117.775], ["M9", 28.912, 121.775], ["M9", 28.912, 125.775], ["M9", 20.912, 153.775], ["M9", 20.912, 157.775], ["M9", 20.912, 161.775], ["M9", 20.912, 165.775], ["M9", 28.912, 153.775], ["M9", 28.912, 157.775], ["M9", 28.912, 161.775], ["M9", 28.912, 165.775], ["M9", 20.912, 193.775], ["M9", 20.912, 197.775], ["M9", 20.912, 201.775], ["M9", 20.912, 205.775], ["M9", 28.912, 193.775], ["M9", 28.912, 197.775], ["M9", 28.912, 201.775], ["M9", 28.912, 205.775], ["M9", 20.912, 233.775], ["M9", 20.912, 237.775], ["M9", 20.912, 241.775], ["M9", 20.912, 245.775], ["M9", 28.912, 233.775], ["M9", 28.912, 237.775], ["M9", 28.912, 241.775], ["M9", 28.912, 245.775], ["M9", 20.912, 273.775], ["M9", 20.912, 277.775], ["M9", 20.912, 281.775], ["M9", 20.912, 285.775], ["M9", 28.912, 273.775], ["M9", 28.912, 277.775], ["M9", 28.912, 281.775], ["M9", 28.912, 285.775], ["M9", 20.912, 313.775], ["M9", 20.912, 317.775], ["M9", 20.912, 321.775], ["M9", 20.912, 325.775], ["M9", 28.912, 313.775], ["M9", 28.912, 317.775], ["M9", 28.912, 321.775], ["M9", 28.912, 325.775], ["M9", 20.912, 353.775], ["M9", 20.912, 357.775], ["M9", 20.912, 361.775], ["M9", 20.912, 365.775], ["M9", 28.912, 353.775], ["M9", 28.912, 357.775], ["M9", 28.912, 361.775], ["M9", 28.912, 365.775], ["M9", 20.912, 393.775], ["M9", 20.912, 397.775], ["M9", 20.912, 401.775], ["M9", 20.912, 405.775], ["M9", 28.912, 393.775], ["M9", 28.912, 397.775], ["M9", 28.912, 401.775], ["M9", 28.912, 405.775], ["M9", 60.912, 33.775], ["M9", 60.912, 37.775], ["M9", 60.912, 41.775], ["M9", 60.912, 45.775], ["M9", 68.912, 33.775], ["M9", 68.912, 37.775], ["M9", 68.912, 41.775], ["M9", 68.912, 45.775], ["M9", 60.912, 73.775], ["M9", 60.912, 77.775], ["M9", 60.912, 81.775], ["M9", 60.912, 85.775], ["M9", 68.912, 73.775], ["M9", 68.912, 77.775], ["M9", 68.912, 81.775], ["M9", 68.912, 85.775], ["M9", 60.912, 113.775], ["M9", 60.912, 117.775], ["M9", 60.912, 121.775], ["M9", 60.912, 125.775], ["M9", 68.912, 113.775], ["M9", 68.912, 117.775], ["M9", 68.912, 121.775], ["M9", 68.912, 125.775], ["M9", 60.912, 153.775], ["M9", 60.912, 157.775], ["M9", 60.912, 161.775], ["M9", 60.912, 165.775], ["M9", 68.912, 153.775], ["M9", 68.912, 157.775], ["M9", 68.912, 161.775], ["M9", 68.912, 165.775], ["M9", 60.912, 193.775], ["M9", 60.912, 197.775], ["M9", 60.912, 201.775], ["M9", 60.912, 205.775], ["M9", 68.912, 193.775], ["M9", 68.912, 197.775], ["M9", 68.912, 201.775], ["M9", 68.912, 205.775], ["M9", 60.912, 233.775], ["M9", 60.912, 237.775], ["M9", 60.912, 241.775], ["M9", 60.912, 245.775], ["M9", 68.912, 233.775], ["M9", 68.912, 237.775], ["M9", 68.912, 241.775], ["M9", 68.912, 245.775], ["M9", 60.912, 273.775], ["M9", 60.912, 277.775], ["M9", 60.912, 281.775], ["M9", 60.912, 285.775], ["M9", 68.912, 273.775], ["M9", 68.912, 277.775], ["M9", 68.912, 281.775], ["M9", 68.912, 285.775], ["M9", 60.912, 313.775], ["M9", 60.912, 317.775], ["M9", 60.912, 321.775], ["M9", 60.912, 325.775], ["M9", 68.912, 313.775], ["M9", 68.912, 317.775], ["M9", 68.912, 321.775], ["M9", 68.912, 325.775], ["M9", 60.912, 353.775], ["M9", 60.912, 357.775], ["M9", 60.912, 361.775], ["M9", 60.912, 365.775], ["M9", 68.912, 353.775], ["M9", 68.912, 357.775], ["M9", 68.912, 361.775], ["M9", 68.912, 365.775], ["M9", 60.912, 393.775], ["M9", 60.912, 397.775], ["M9", 60.912, 401.775], ["M9", 60.912, 405.775], ["M9", 68.912, 393.775], ["M9", 68.912, 397.775], ["M9", 68.912, 401.775], ["M9", 68.912, 405.775], ["M9", 100.912, 33.775], ["M9", 100.912, 37.775], ["M9", 100.912, 41.775], ["M9", 100.912, 45.775], ["M9", 108.912, 33.775], ["M9", 108.912, 37.775], ["M9", 108.912, 41.775], ["M9", 108.912, 45.775], ["M9", 100.912, 73.775], ["M9", 100.912, 77.775], ["M9", 100.912, 81.775], ["M9", 100.912, 85.775], ["M9", 108.912, 73.775], ["M9", 108.912, 77.775], ["M9", 108.912, 81.775], ["M9", 108.912, 85.775], ["M9", 100.912, 113.775], ["M9", 100.912, 117.775], ["M9", 100.912, 121.775], ["M9", 100.912, 125.775], ["M9", 108.912, 113.775], ["M9", 108.912, 117.775], ["M9", 108.912, 121.775], ["M9", 108.912, 125.775], ["M9", 100.912, 153.775], ["M9", 100.912, 157.775], ["M9", 100.912, 161.775], ["M9", 100.912, 165.775], ["M9", 108.912, 153.775], ["M9", 108.912, 157.775], ["M9", 108.912, 161.775], ["M9", 108.912, 165.775], ["M9", 100.912, 193.775], ["M9", 100.912, 197.775], ["M9", 100.912, 201.775], ["M9", 100.912, 205.775], ["M9", 108.912, 193.775], ["M9", 108.912, 197.775], ["M9", 108.912, 201.775], ["M9", 108.912, 205.775], ["M9", 100.912, 233.775], ["M9", 100.912, 237.775], ["M9", 100.912, 241.775], ["M9", 100.912, 245.775], ["M9", 108.912, 233.775], ["M9", 108.912, 237.775], ["M9", 108.912, 241.775], ["M9", 108.912, 245.775], ["M9", 100.912, 273.775], ["M9", 100.912, 277.775], ["M9", 100.912, 281.775], ["M9", 100.912, 285.775], ["M9", 108.912, 273.775], ["M9", 108.912, 277.775], ["M9", 108.912, 281.775], ["M9", 108.912, 285.775], ["M9", 100.912, 313.775], ["M9", 100.912, 317.775], ["M9", 100.912, 321.775], ["M9", 100.912, 325.775], ["M9", 108.912, 313.775], ["M9", 108.912, 317.775], ["M9", 108.912, 321.775], ["M9", 108.912, 325.775], ["M9", 100.912, 353.775], ["M9", 100.912, 357.775], ["M9", 100.912, 361.775], ["M9", 100.912, 365.775], ["M9", 108.912, 353.775], ["M9", 108.912, 357.775], ["M9", 108.912, 361.775], ["M9", 108.912, 365.775], ["M9", 100.912, 393.775], ["M9", 100.912, 397.775], ["M9", 100.912, 401.775], ["M9", 100.912, 405.775], ["M9", 108.912, 393.775], ["M9", 108.912, 397.775], ["M9", 108.912, 401.775], ["M9", 108.912, 405.775]]

[[mode]]
name = "func"
sdc = ["constraints/gondel_map.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gondel_map.shift.sdc"]


# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n", "mon_rst_n"]
to = ["u_core_reset.u_sync.stage", "u_core_reset_mon.u_sync.stage", "u_axi_reset.u_sync.stage",
      "u_mon_reset.u_sync.stage", "u_mon_reset_core.u_sync.stage"]
modes = ["func"]
stages = 3
reason = "each reset pin is asynchronous and is asserted and released through a three-stage synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_sample_fifo.drop_gray"]
reason = "the sample FIFO pointers and its drop counter cross between mon_clk and clk in Gray code, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entry"]
to = ["u_sample_fifo.read_data"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it is held until the slot is freed"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers pass the reset pins directly, which the tester holds inactive while the chains shift"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits are ignored, as the specification states"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI responses are OKAY (0) or SLVERR (2) only, as the specification states, so bit 0 of each is always 0"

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

# outline at RTL freeze (doc/plan.rst, Outline)
[[goal]]
figure = "die_width_um"
min = 121.82
max = 121.83

[[goal]]
figure = "die_height_um"
min = 419.27
max = 419.29
