# after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] asap7.sdc]

# codebook SRAMs, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# host link, west edge
set host_inputs [get_ports {host_valid host_data[*]}]
set_input_delay {*}$outside -max 500 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 500 [get_ports host_ready]
set_output_delay {*}$outside -min 0 [get_ports host_ready]

# DAC, east edge
set dac_outputs [get_ports {dac_valid dac_code[*]}]
set_output_delay {*}$outside -max 550 $dac_outputs
set_output_delay {*}$outside -min 0 $dac_outputs

# configuration, tap and reset, south edge
set south_inputs [get_ports -filter {direction == input} {rst_n cfg_* tap_*}]
set_input_delay {*}$outside -max 600 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set south_outputs [get_ports -filter {direction == output} {cfg_* tap_*}]
set_output_delay {*}$outside -max 600 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# scan chains, south edge
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
