# gondel_map_1100: the top of the 1.1 GHz speed grade, four map_lane_1100 plus shared logic
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.5              # this level's share of the 3% per-rail limit

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818              # clk divided by two
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mon_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets: the base's share of each period outside the block
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.409]        # 45% of clk
output_ns = [0.0, 0.409]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.455]       # 50% of clk

[[timing.port]]
name = "mon_strobe*"
modes = ["func"]
output_ns = [0.0, 0.409]       # 45% of clk

[[timing.port]]
name = "mon_sample*"
modes = ["func"]
input_ns = [0.0, 2.0]          # the base's figure; the ADC clock is unchanged

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.818]        # 45% of axi_clk
output_ns = [0.0, 0.818]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lane_bits_per_cycle"   # from the workload run's 'FIGURE lane_bits_per_cycle' line
min = 176

# the released outline of gondel_map (120.528 x 424.410 um), so the grade fits the same chip slot
[[goal]]
figure = "die_width_um"
min = 120.52
max = 120.53

[[goal]]
figure = "die_height_um"
min = 424.40
max = 424.42
