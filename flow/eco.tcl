set corners {SS FF}
set partition_views 1
source flow/stage.tcl
source flow/corners.tcl
source flow/recovery.tcl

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
set block [ord::get_db_block]

# clock insertion trim
# The top balances its register tree on global routes, whose estimate misses the extracted
# tree by up to 10 ps at a corner (8 to 15 ps early before the estimates read the extraction
# rules). One buffer at the tree's root, the root itself or a delay cell ahead of it, is
# resized here on the extracted parasitics, where that brings the mean arrival at SS and FF
# nearer the partitions' insertion.
set trim_cell ""
if {[file exists flow/$level/clocks.tcl]} {
    source flow/$level/clocks.tcl
    set lanes [partition_clock_pins]
    set register_sinks [clock_sinks clk]
    proc insertion_miss {} {
        global corners register_sinks
        tcl::mathfunc::max {*}[lmap corner $corners { expr {abs([target $corner] - [mean_arrival $register_sinks clk $corner])} }]
    }
    set start [insertion_miss]
    set best $start
    foreach inst [$block getInsts] {
        if {![string match clk_registers* [$inst getName]]} continue
        set name [$inst getName]
        set original [[$inst getMaster] getName]
        $inst setDoNotTouch 0
        unset_dont_touch [get_cells $name]
        foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12f} {
            replace_cell $name ${size}_ASAP7_75t_L
            set miss [insertion_miss]
            if {$miss < $best - 1.0} {
                set best $miss
                set trim_cell [$inst getName]
                set trim_master ${size}_ASAP7_75t_L
            }
        }
        replace_cell $name $original
        set_dont_touch [get_cells $name]
        $inst setDoNotTouch 1
    }
    puts [format "eco: clk insertion off its target by up to %.1f ps, %.1f ps with %s" $start $best \
        [expr {$trim_cell eq "" ? "no change" : "$trim_cell as $trim_master"}]]
}

set hold_margin 10
tighten_input_hold
set hold [worst_slack -min]
tree_constraints $parasitics
set setup [worst_slack -max]
if {$setup >= 0 && $hold >= 0 && $trim_cell eq ""} {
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
if {$trim_cell ne ""} {
    set inst [$block findInst $trim_cell]
    $inst setDoNotTouch 0
    unset_dont_touch [get_cells $trim_cell]
    replace_cell $trim_cell $trim_master
    set_dont_touch [get_cells $trim_cell]
    $inst setDoNotTouch 1
}
# A trim alone repairs nothing, since repair to the margin would touch paths that meet.
if {$setup < 0} { repair_timing -setup -skip_cell_moves -skip_buffer_removal }
if {$hold < 0} {
    tighten_input_hold
    repair_hold $hold_margin
}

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
# A resized clock cell is do-not-touch and FIRM, as the tree left it: it is let move for this
# legalization, or a larger size can overlap its neighbour, and held again after.
set held {}
foreach inst $touched {
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
        puts "eco: [$inst getName] is [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? ", do-not-touch" : ""}] and may move"
        lappend held [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            unset_dont_touch [get_cells [$inst getName]]
        }
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $touched] new or resized cells"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach entry $held {
    lassign $entry inst touch status
    $inst setPlacementStatus $status
    if {$touch} {
        set_dont_touch [get_cells [$inst getName]]
        $inst setDoNotTouch 1
    }
}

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
