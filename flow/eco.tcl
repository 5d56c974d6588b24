set corners {SS FF}
set partition_views 1
source flow/stage.tcl
source flow/corners.tcl

stage_open route
set parasitics [list read_spef $build/$level/route/$level.spef]
tree_constraints $parasitics
check_endpoints
check_scan_enable
check_macros
check_supplies 1
check_sram_clock
report_corners eco_start

set folder $build/$level/eco
file mkdir $folder
set hold_margin 10
tighten_input_hold
set hold [worst_slack -min]
tree_constraints $parasitics
if {[worst_slack -max] >= 0 && $hold >= 0} {
    puts "eco: no setup or hold violation on the routed layout, which goes on unchanged"
    foreach kind {odb def v spef} {
        file copy -force $build/$level/route/$level.$kind $folder/$level.$kind
        file mtime $folder/$level.$kind [clock seconds]
    }
    file copy -force $reports/route.txt $reports/eco.txt
    file copy -force $reports/route_setup.rpt $reports/eco_setup.rpt
    if {[file exists $reports/route_clocks.txt]} { file copy -force $reports/route_clocks.txt $reports/eco_clocks.txt }
    exit
}

# edits
# Only new and resized cells may move. Every other cell is locked while they are legalized.
set block [ord::get_db_block]
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
            list [[$term getInst] getName] [[$term getMTerm] getName]
        }]]
    }
    return $pins
}
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set pins_before [net_pins]

remove_fillers
global_route -start_incremental
repair_timing -setup -skip_cell_moves -skip_buffer_removal
tighten_input_hold
repair_timing -hold -hold_margin $hold_margin

set locked {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend touched $inst
    }
}
puts "eco: [llength $touched] new or resized cells"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# A net whose pins changed, or sit on a cell that was added, resized or moved, loses its
# wires and is routed again.
set reroute {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set reroute $name 1 }
}
foreach inst $touched {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] 1 }
    }
}
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $reroute] nets to route again"
global_route -end_incremental

filler_placement $tech_fill_cells
global_connect
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [set in [open $reports/eco_drc.rpt]]][close $in]]]
}
global_connect
check_macros
check_obstructions
check_supplies 1

stage_save eco

extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
write_spef $folder/$level.spef
tree_constraints [list read_spef $folder/$level.spef]
check_endpoints
report_stage eco
set out [open $reports/eco.txt a]
puts $out "eco_cells [llength $touched]"
puts $out "router_violations $violations"
close $out
report_corners eco
report_paths eco
level_clock_report eco
