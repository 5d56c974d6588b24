# map_lane_1100: the partition of speed grade 1100 (doc/plan.rst, Speed grade 1100)
# Clock period and port budgets in ps, read by the base's files that each mode file sources
# after this one.
set clk_period 909
# host and DAC: the top's budgets (45 and 50% of the period) and 50 ps for the strip buffer
# and its wire, as in the base
set budget(host) 459
set budget(dac) 505
# configuration and tap inputs: what the top delivers at the partition pins, measured in the
# base's flat timing (up to 699 ps after the mean clock arrival at lane 0), less the 20 ps that
# the grade's top takes back by repeaters and layer assignment on its long runs
set budget(south_in) 680
# configuration and tap outputs: what the top's paths from the partition pins to its
# registers take, measured in the base's flat timing (up to 710 ps)
set budget(south_out) 710
# reset: delivered at 290 ps after the mean clock arrival at the latest; the base's budget
set budget(reset) 600
# scan: delivered at up to 704 ps; shift mode runs at 10 ns, and in functional mode the setup
# check from scan_in is false (map_lane.func.sdc)
set budget(scan_in) 720
set budget(scan_out) 500
