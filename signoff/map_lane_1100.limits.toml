# map_lane_1100: the partition of the 1.1 GHz speed grade, in the outline of map_lane
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the 22,000-cell estimate

[limits]
ir_drop_pct = 0.5              # this level's share of the 3% per-rail limit

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the released outline of map_lane (109.728 x 87.480 um), so the grade takes the same place in the top
[[goal]]
figure = "die_width_um"
min = 109.72
max = 109.73

[[goal]]
figure = "die_height_um"
min = 87.47
max = 87.49
