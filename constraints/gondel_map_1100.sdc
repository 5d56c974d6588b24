# gondel_map_1100: the top of speed grade 1100 (doc/plan.rst, Speed grade 1100)
# Clock periods and port budgets in ps, read by the base's files that each mode file sources
# after this one. axi_clk follows at twice clk's period.
set clk_period 909
# mon_clk as the testbench drives it, five core periods; that covers the ADC's 5.0 ns clock
set mon_period 4545
# the base's share of each period outside the block: 45% of clk for the host link and the
# monitor strobe, 50% for the DAC, 45% of axi_clk for AXI; the ADC's sample budget and the
# test controller's scan budget stay as in the base
set budget(host) 409
set budget(dac) 455
set budget(strobe) 409
set budget(axi) 818
set budget(sample) 2000
set budget(scan) 200
