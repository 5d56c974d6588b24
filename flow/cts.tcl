set corners {SS FF}
source flow/stage.tcl
source flow/corners.tcl

stage_open dplace
stage_constraints
placement_estimate

# clock tree
# The tree is priced on M5, where its trunks run, in place of the platform's estimate of
# 51 ohm/um. Without a skew limit the builder trades skew for slack. The leaves aim at 40 ps
# at SS, about 30 ps at TT against the sign-off limit of 60 ps.
set_wire_rc -clock -layer M5
set clock_slew_target 40
set_max_transition $clock_slew_target -clock_path [all_clocks]
clock_tree_synthesis -buf_list $tech_clock_buffers -root_buf [lindex $tech_clock_buffers end] \
    -max_skew 30
tree_constraints placement_estimate
check_sram_clock
report_corners cts_tree

# repair
# Hold is repaired to 10 ps of slack, for the 4 to 6 ps by which hold inside a partition
# reads worse in flat timing at the top.
set hold_margin 10
repair_timing -setup
tighten_input_hold
repair_timing -hold -hold_margin $hold_margin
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
