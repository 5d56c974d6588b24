# clock periods in ps: the base's, unless a speed grade's file has set them before sourcing
# this one
if {![info exists clk_period]} { set clk_period 1000 }
if {![info exists mon_period]} { set mon_period 5000 }
create_clock -name clk -period $clk_period [get_ports clk]
# The chip divides clk by two for axi_clk, with rising edges that coincide. The clock is
# created on its port with the same origin, so the 2:1 paths are timed synchronously.
create_clock -name axi_clk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports axi_clk]
create_clock -name mon_clk -period $mon_period [get_ports mon_clk]

# functional mode: scan muxes, reset bypass and clock gate test enables held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gondel_map.sdc]

# scan data in functional mode
# scan_en is held at 0 above, and the layout's scan enable check proves that it reaches every
# scan flop's SE, and each partition's scan_en pin, through buffers and an even number of
# inverters alone, so no flop captures SI in this mode. The library still checks SI against
# the clock by an arc without a condition, which would bound the long wires from the scan_in
# ports to the partitions by a capture that never takes place. The setup check from those
# ports is therefore false in this mode; their hold check stays, and shift mode times the
# same paths in full.
set_false_path -setup -from [get_ports {scan_in[*]}]
