set corners {SS FF}
set partition_views 1
source flow/stage.tcl
source flow/corners.tcl
source flow/recovery.tcl

stage_open cts
tree_constraints placement_estimate
set period [get_property [get_clocks clk] period]

# global route
# The routing layers come from the level's own file: M2 to M6 in the partition, which leaves
# M7 and above to the top, and M2 to M7 at the top. Every track counts: the platform's cut of
# a quarter left an overflow at the east end of the SRAM rows, where the read data comes down
# from M5 and M6.
set block [ord::get_db_block]
set bottom_layer [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0
if {[catch {tee -variable messages {global_route -congestion_report_file $reports/route_congestion.rpt -verbose}} message]} {
    stage_fail "global route failed: $message"
}
set overflow 0
foreach {line count} [regexp -all -inline -line {^Total\s.*?(\d+)\s*$} $messages] { set overflow $count }
if {$overflow > 0} { stage_fail "global route leaves an overflow of $overflow" }

tree_constraints route_estimate
report_corners groute
report_stage groute
report_paths groute

# A miss of over 5% of the period at global route points back at placement or the tree, which
# repair here would only cover up. It is judged before the input hold is tightened for repair.
set hold_margin 10
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < -0.05 * $period || $hold < -0.02 * $period} {
    stage_fail [format "timing far off at global route: setup %.1f ps, hold %.1f ps" $setup $hold]
}
# Setup is repaired here only where it fails. A setup repair ahead of detailed routing resizes
# every cell, met paths too, which at the top raised the slack 75 ps over the clock tree's
# prediction and swapped 900 cells to faster threshold voltages.
tighten_input_hold
set repaired [expr {$setup < 0 || [worst_slack -min] < 0}]
if {$repaired} {
    global_route -start_incremental
    if {$setup < 0} { repair_timing -setup }
    repair_hold $hold_margin
    detailed_placement
    global_route -end_incremental
}
tree_constraints route_estimate
if {$repaired} { report_corners groute_repair }

# fill
# The decap cells draw M1 inside, so the rows are filled before detailed routing, which then
# routes around them.
filler_placement $tech_fill_cells
global_connect
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [set in [open $reports/route_drc.rpt]]][close $in]]]
}
global_connect
check_macros
check_obstructions
check_supplies 1

# The database and DEF are written before extraction, which drops the router's patches.
stage_save route

extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
write_spef $build/$level/route/$level.spef
tree_constraints [list read_spef $build/$level/route/$level.spef]
check_endpoints
report_stage route
set out [open $reports/route.txt a]
puts $out "global_route_overflow $overflow"
puts $out "router_violations $violations"
close $out
report_corners route
report_paths route
level_clock_report route
