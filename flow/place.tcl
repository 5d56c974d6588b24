source flow/stage.tcl

stage_open spares
stage_constraints

# The floorplan sets the target density, as it knows where the level's logic belongs.
set density [odb::dbDoubleProperty_find [ord::get_db_block] placement_density]
if {$density eq "NULL"} { stage_fail "the floorplan sets no placement_density" }

# SLVT is left to the second pass of timing repair.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
global_placement -timing_driven -density [$density getValue]

global_connect
placement_estimate
check_macros
check_supplies
report_stage place
report_paths place
stage_save place
