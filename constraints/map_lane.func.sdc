create_clock -name clk -period 1000 [get_ports clk]

# functional mode: scan muxes and clock gate test enables held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] map_lane.sdc]
