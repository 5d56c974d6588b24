create_clock -name clk -period 1000 [get_ports clk]
# The chip divides clk by two for axi_clk, with rising edges that coincide. The clock is
# created on its port with the same origin, so the 2:1 paths are timed synchronously.
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
create_clock -name mon_clk -period 5000 [get_ports mon_clk]

# functional mode: scan muxes, reset bypass and clock gate test enables held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gondel_map.sdc]
