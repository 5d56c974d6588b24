set corners {SS FF}
source flow/stage.tcl
source flow/corners.tcl
source flow/recovery.tcl

stage_open dplace
stage_constraints
placement_estimate

# clock tree
# The tree is priced on M5, where its trunks run, in place of the platform's estimate of
# 51 ohm/um. Without a skew limit the builder trades skew for slack. Slew target and cells
# are the power recovery's settings.
set_wire_rc -clock -layer M5
set clock_slew_target [recovery_setting clock_slew]
set_max_transition $clock_slew_target -clock_path [all_clocks]
set clock_buffers [recovery_setting clock_buffers]
if {$clock_buffers eq ""} { set clock_buffers $tech_clock_buffers }
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew 30
tree_constraints placement_estimate
check_sram_clock
report_corners cts_tree

# repair
# Hold is repaired to 10 ps of slack, for the 4 to 6 ps by which hold inside a partition
# reads worse in flat timing at the top.
set hold_margin 10
repair_timing -setup
recover_power cts
tighten_input_hold
repair_hold $hold_margin
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }

global_connect
tree_constraints placement_estimate
check_endpoints
check_scan_enable
check_macros
check_supplies 1
check_sram_clock
report_corners cts
report_stage cts
report_paths cts
stage_save cts
