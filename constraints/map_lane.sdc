# after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] asap7.sdc]

# codebook SRAMs, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# port budgets in ps (doc/plan.rst, Port budgets): the base's, unless a speed grade's file has
# set them before sourcing this one
# The south inputs and outputs and scan_in take what the top delivers at the partition pins in
# the base's flat timing (release 1.3: up to 699 ps in, 710 ps out, 704 ps on scan_in), so that
# the partition's own slack on them is that of the flat paths.
foreach {name value} {host 500 dac 550 south_in 700 south_out 710 reset 600 scan_in 720 scan_out 500} {
    if {![info exists budget($name)]} { set budget($name) $value }
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# host link, west edge
set host_inputs [get_ports {host_valid host_data[*]}]
set_input_delay {*}$outside -max $budget(host) $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max $budget(host) [get_ports host_ready]
set_output_delay {*}$outside -min 0 [get_ports host_ready]

# DAC, east edge
set dac_outputs [get_ports {dac_valid dac_code[*]}]
set_output_delay {*}$outside -max $budget(dac) $dac_outputs
set_output_delay {*}$outside -min 0 $dac_outputs

# configuration, tap and reset, south edge
set south_inputs [get_ports -filter {direction == input} {cfg_* tap_*}]
set_input_delay {*}$outside -max $budget(south_in) $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_input_delay {*}$outside -max $budget(reset) [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set south_outputs [get_ports -filter {direction == output} {cfg_* tap_*}]
set_output_delay {*}$outside -max $budget(south_out) $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# scan chains, south edge
set_input_delay {*}$outside -max $budget(scan_in) [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget(scan_out) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
