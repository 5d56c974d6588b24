source flow/stage.tcl

stage_open dplace

# Timing views leave out the port driving cells, which would else be counted into every arc.
set ::skip_port_drivers 1
stage_constraints
placement_estimate

set folder $build/$level/abstract
file mkdir $folder
write_timing_model -library_name ${level}_ss $folder/$level.lib
write_abstract_lef -bloat_occupied_layers $folder/$level.lef
