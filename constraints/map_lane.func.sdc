# clock period in ps: the base's, unless a speed grade's file has set it before sourcing this one
if {![info exists clk_period]} { set clk_period 1000 }
create_clock -name clk -period $clk_period [get_ports clk]

# functional mode: scan muxes and clock gate test enables held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] map_lane.sdc]

# scan data in functional mode
# scan_en is held at 0 above, and the layout's scan enable check proves that it reaches every
# scan flop's SE through buffers and an even number of inverters alone, so no flop captures
# SI in this mode. The library still checks SI against the clock by an arc without a
# condition, which would bound the wires from the scan_in ports by a capture that never takes
# place. The setup check from those ports is therefore false in this mode; their hold check
# stays, and shift mode times the same paths in full.
set_false_path -setup -from [get_ports {scan_in[*]}]
