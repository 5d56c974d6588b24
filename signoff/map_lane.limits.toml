# map_lane: one optical lane's symbol mapper, hardened once and placed four times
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
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 111.024 x 86.400 um = 9,592 um2 at 53% utilization
min = 9450                     # +/- 1.5%, so the aspect can change for a channel between SRAM rows
max = 9735
