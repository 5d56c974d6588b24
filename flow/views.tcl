set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/stage.tcl
source flow/corners.tcl

stage_open eco
set folder $build/$level/views
set name ${level}_[string tolower $corner]
set stem $reports/views_[string tolower $corner]
file mkdir $folder

extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
write_spef $folder/$name.spef

# The timing view leaves out the port driving cells, which would else be counted into every arc.
set ::skip_port_drivers 1
tree_constraints [list read_spef $folder/$name.spef]
write_timing_model -library_name $name $folder/$name.lib

# clock arrival at the registers from the clk pin, for the top's insertion target
set out [open $stem.txt w]
puts $out "corner $corner"
puts $out [format "clock_mean_ps %.1f" [mean_clock_arrival clk]]
puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
close $out
report_clock_latency -digits 1 > ${stem}_clock.rpt
report_clock_skew -digits 1 >> ${stem}_clock.rpt

# corner-free views, with the constraints as signed off
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
    write_verilog $folder/$level.v
    set ::skip_port_drivers 0
    tree_constraints [list read_spef $folder/$name.spef]
    write_sdc $folder/$level.sdc
}
