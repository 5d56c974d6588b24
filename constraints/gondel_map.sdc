# after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] asap7.sdc]

# SRAMs, typical views only
foreach name {fakeram7_256x32 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$name]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$name]
}

# sample FIFO crossings
# mon_clk is asynchronous to clk. The Gray pointers and the FIFO words they qualify are
# bounded to one core clock period so that each pointer change arrives whole within a cycle.
set core_period [get_property [get_clocks clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mon_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mon_clk]
# Hold has no meaning between unrelated clocks; the bounds above stay.
set_false_path -hold -from [get_clocks mon_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mon_clk]

# reset pins
# Each reset pin only feeds three-stage synchronizers, in shift mode also the reset nets
# behind the bypass. The bound keeps pin to first stage within one core clock period.
set reset_pins [get_ports {rst_n axi_rst_n mon_rst_n}]
# The input delay only gives each pin a launch clock, so that the timer counts the
# synchronizer inputs as constrained. The bound below replaces its setup check.
set_input_delay 0 -clock clk $reset_pins
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
# The resets are asynchronous at the pins, so a hold check has no launch edge to refer to.
set_false_path -hold -from $reset_pins

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# host link, west edge
set host_inputs [get_ports {host_valid[*] host_data[*]}]
set_input_delay {*}$outside -max 450 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 450 [get_ports {host_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {host_ready[*]}]

# DAC, east edge
set dac_outputs [get_ports {dac_valid[*] dac_code[*]}]
set_output_delay {*}$outside -max 500 $dac_outputs
set_output_delay {*}$outside -min 0 $dac_outputs

# monitor strobe, south edge
set strobe_outputs [get_ports {mon_strobe mon_strobe_tag[*] mon_strobe_lane[*] mon_strobe_symbol[*]}]
set_output_delay {*}$outside -max 450 $strobe_outputs
set_output_delay {*}$outside -min 0 $strobe_outputs

# scan chains, south edge
# The scan bits of a chain are timed on the chain's own clock. Layout stitches the axi_clk
# flops into chain 38 and the mon_clk flops into chain 39, and all other chains are on clk.
# Timed on clk, chain 39 would cross into mon_clk, where the false hold paths above remove
# its hold check.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 200 [get_ports $core_scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$outside -max 200 [get_ports $core_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_outputs]

# AXI4-Lite, south edge
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter {direction == input} s_axi_*]
set_input_delay {*}$outside -max 900 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_output_delay {*}$outside -max 900 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# axi_clk scan chain
set_input_delay {*}$outside -max 200 [get_ports {scan_in[38]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[38]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[38]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[38]}]

# monitor sample, south edge
set outside [at_mean_arrival mon_clk]
set sample_inputs [get_ports {mon_sample_valid mon_sample[*] mon_sample_tag[*]}]
set_input_delay {*}$outside -max 2000 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs

# mon_clk scan chain
set_input_delay {*}$outside -max 200 [get_ports {scan_in[39]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[39]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[39]}]
