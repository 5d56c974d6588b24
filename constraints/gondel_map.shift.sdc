create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
create_clock -name mon_clk -period 10000 [get_ports mon_clk]

# shift mode: chains shifting, reset synchronizers bypassed, clock gates open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] gondel_map.sdc]
