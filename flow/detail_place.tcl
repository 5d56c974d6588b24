source flow/stage.tcl

stage_open repair
stage_constraints

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }

global_connect
placement_estimate
check_endpoints
check_scan_enable
check_macros
check_supplies 1
report_stage dplace
report_paths dplace
stage_save dplace
