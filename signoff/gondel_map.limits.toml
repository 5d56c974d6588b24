# gondel_map: top level, four map_lane partitions plus shared logic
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
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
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

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "mon_strobe*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mon_sample*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lane_bits_per_cycle"   # from the workload run's 'FIGURE lane_bits_per_cycle' line
min = 176                              # 22 bits per 8 symbol lanes at LANES = 64, as built

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 121.824 x 419.280 um = 51,078 um2
min = 50310                    # +/- 1.5%, following the partition's outline
max = 51845
