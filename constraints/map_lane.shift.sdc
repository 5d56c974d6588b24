create_clock -name clk -period 10000 [get_ports clk]

# shift mode: chains shifting, clock gates open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] map_lane.sdc]
