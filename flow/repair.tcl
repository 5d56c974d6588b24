source flow/stage.tcl
source flow/recovery.tcl

stage_open stitch
stage_constraints
placement_estimate

# LVT first
# Repair runs once without SLVT. Where setup still fails, a second pass may only swap cells
# to SLVT, because a plain second pass made no change once the first had given up.
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt

buffer_ports
repair_design
repair_timing -setup

if {[worst_slack -max] < 0} {
    unset_dont_use $slvt
    set_dont_use $tech_dont_use
    repair_timing -setup -sequence vt_swap
}
set_dont_use $slvt
recover_power repair
source flow/vt_cap.tcl

global_connect
check_endpoints
check_macros
check_supplies
report_stage repair
stage_save repair
