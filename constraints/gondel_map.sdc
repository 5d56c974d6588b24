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
# The bounds name the crossing's own registers, so that any other path between the two clocks
# is timed as an ordinary path and shows up.
set core_period [get_property [get_clocks clk] period]
# A reader may keep the brackets of a flat register name escaped, so the first synchronizer
# stage is picked by its name rather than by a bracket in the pattern.
proc first_stages {pattern} {
    set cells {}
    foreach cell [get_cells $pattern] {
        if {[regexp {stage\\?\[0\\?\]} [get_full_name $cell]]} { lappend cells $cell }
    }
    return $cells
}
set fifo_write_side [get_cells {u_sample_fifo.write_gray* u_sample_fifo.drop_gray* u_sample_fifo.entry*}]
set fifo_read_capture [concat [first_stages u_sample_fifo.u_write_sync.stage*] [first_stages u_sample_fifo.u_drop_sync.stage*] \
    [get_cells u_sample_fifo.read_data*]]
set fifo_read_side [get_cells u_sample_fifo.read_gray*]
set fifo_write_capture [first_stages u_sample_fifo.u_read_sync.stage*]
# mon_clk side of the FIFO to its clk side, pointers and words
set_max_delay $core_period -ignore_clock_latency -from $fifo_write_side -to $fifo_read_capture
# clk side of the FIFO to its mon_clk side, read pointer
set_max_delay $core_period -ignore_clock_latency -from $fifo_read_side -to $fifo_write_capture
# Hold has no meaning between unrelated clocks; the bounds above stay.
set_false_path -hold -from $fifo_write_side -to $fifo_read_capture
set_false_path -hold -from $fifo_read_side -to $fifo_write_capture

# port budgets in ps (doc/plan.rst, Port budgets): the base's, unless a speed grade's file has
# set them before sourcing this one
foreach {name value} {host 450 dac 500 strobe 450 scan 200 axi 900 sample 2000} {
    if {![info exists budget($name)]} { set budget($name) $value }
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset pins
# Each reset pin only feeds three-stage synchronizers, in shift mode also the reset nets
# behind the bypass. The bound keeps pin to first stage within one core clock period. It is
# launched from the register nearest the mean clk arrival and captured with the first stage's
# own latency, so the bound counts the data path alone, as a port budget does, and a timing
# model of the level can carry it as a setup arc. It ends at registers, because in functional
# mode the bypass gates stop the pin's paths at their inputs, where nothing is checked.
set reset_pins [get_ports {rst_n axi_rst_n mon_rst_n}]
set_input_delay 0 {*}$outside $reset_pins
set_max_delay $core_period -from $reset_pins -to [all_registers]
# The resets are asynchronous at the pins, so a hold check has no launch edge to refer to.
set_false_path -hold -from $reset_pins

# host link, west edge
set host_inputs [get_ports {host_valid[*] host_data[*]}]
set_input_delay {*}$outside -max $budget(host) $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max $budget(host) [get_ports {host_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {host_ready[*]}]

# DAC, east edge
set dac_outputs [get_ports {dac_valid[*] dac_code[*]}]
set_output_delay {*}$outside -max $budget(dac) $dac_outputs
set_output_delay {*}$outside -min 0 $dac_outputs

# monitor strobe, south edge
set strobe_outputs [get_ports {mon_strobe mon_strobe_tag[*] mon_strobe_lane[*] mon_strobe_symbol[*]}]
set_output_delay {*}$outside -max $budget(strobe) $strobe_outputs
set_output_delay {*}$outside -min 0 $strobe_outputs

# scan chains, south edge
# Each chain is timed on the clock of its registers, found by following the scan_in port through
# buffers to the first register and the scan_out port back to the last. A chain whose ends reach
# no register of this level (a partition's chain, or any chain before stitching) is timed on clk,
# the partitions' only clock. Timed on clk, a mon_clk chain would cross into mon_clk, where the
# false hold paths above would remove its hold check.
foreach clock {clk axi_clk mon_clk} {
    foreach register [all_registers -clock $clock -cells] { set ::scan_domain([get_full_name $register]) $clock }
}
proc scan_end_clock {port direction} {
    # the net at a port carries the port's name
    set net [get_nets -quiet $port]
    set pins [get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
    for {set depth 0} {$depth < 8 && [llength $pins] == 1} {incr depth} {
        set cell [get_full_name [get_cells -of_objects $pins]]
        if {[info exists ::scan_domain($cell)]} { return $::scan_domain($cell) }
        set next [get_pins -of_objects [get_cells $cell] -filter "direction == [expr {$direction eq "in" ? "output" : "input"}]"]
        if {[llength $next] != 1} break
        set pins [get_pins -quiet -of_objects [get_nets -of_objects $next] -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
    }
    return clk
}
set scan_chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [scan_end_clock "scan_in\[$chain\]" in]
    set last [scan_end_clock "scan_out\[$chain\]" out]
    if {$first ne $last} { error "scan chain $chain starts on $first and ends on $last" }
    lappend ::scan_ports($first) "scan_in\[$chain\]" "scan_out\[$chain\]"
}
proc scan_budgets {clock outside budget} {
    if {![info exists ::scan_ports($clock)]} return
    set inputs [get_ports [lsearch -all -inline $::scan_ports($clock) scan_in*]]
    set outputs [get_ports [lsearch -all -inline $::scan_ports($clock) scan_out*]]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}
scan_budgets clk $outside $budget(scan)

# AXI4-Lite, south edge
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter {direction == input} s_axi_*]
set_input_delay {*}$outside -max $budget(axi) $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_output_delay {*}$outside -max $budget(axi) $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# scan chains on axi_clk
scan_budgets axi_clk $outside $budget(scan)

# monitor sample, south edge
set outside [at_mean_arrival mon_clk]
set sample_inputs [get_ports {mon_sample_valid mon_sample[*] mon_sample_tag[*]}]
set_input_delay {*}$outside -max $budget(sample) $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs

# scan chains on mon_clk
scan_budgets mon_clk $outside $budget(scan)
