set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set tech_tcl [expr {[info exists ::env(TECH_TCL)] ? $::env(TECH_TCL) : "$build/tech/tech.tcl"}]
set reports $build/$level/reports
file mkdir $reports

source $tech_tcl
set_thread_count 4

proc stage_fail {message} {
    puts "ERROR: $message"
    exit 1
}

# libraries, at the slow corner unless the stage sets its own corners
if {![info exists corners]} { set corners SS }
if {[llength $corners] > 1} { define_corners {*}$corners }
read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach liberty $tech_lib_files($corner) { read_liberty {*}$scope $liberty }
}

# partitions below this level
# Stages up to the clock tree read the placed abstracts. A stage that sets partition_views
# reads the routed partition's views instead, the Liberty of each corner in its own corner,
# and of the mode in partition_mode where the stage sets it.
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]
foreach partition $partitions {
    if {[info exists partition_views]} {
        read_lef $build/$partition/views/$partition.lef
        foreach corner $corners {
            set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
            read_liberty {*}$scope $build/$partition/views/${partition}_[expr {[info exists partition_mode] ? "${partition_mode}_" : ""}][string tolower $corner].lib
        }
    } else {
        read_lef $build/$partition/abstract/$partition.lef
        read_liberty $build/$partition/abstract/$partition.lib
    }
}

# The routing layers are not kept in the database and come from the level's own file.
proc stage_open {stage} {
    global build level
    read_db $build/$level/$stage/$level.odb
    source flow/$level/layers.tcl
}

# Estimates from global routes. Where the router's estimator can foretell extraction from the
# extraction rules that the routed database is extracted with, ESTIMATE_HOOK (from the tool
# settings) reads them, after the layer values, which would else end them. Without it each
# layer is priced at its technology value, which prices spaced clock routes and long nets
# drawn on the upper layers 10 to 20% above what they extract to.
proc route_estimate {args} {
    if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} { source $::env(ESTIMATE_HOOK) }
    estimate_parasitics -global_routing {*}$args
}

# Placement estimates. A level that sets placement_rules in its layers.tcl reads the
# extraction rules for them as well.
proc placement_estimate {} {
    if {[info exists ::placement_rules] && $::placement_rules &&
        [info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} { source $::env(ESTIMATE_HOOK) }
    estimate_parasitics -placement
}

proc stage_save {stage} {
    global build level
    set folder $build/$level/$stage
    file mkdir $folder
    write_db $folder/$level.odb
    write_def $folder/$level.def
    write_verilog $folder/$level.v
}

# constraints
# A name in the SDC that matches nothing is only a warning to the timer, so the warnings of
# read_sdc are caught and any such one fails the stage.
# A speed grade's constraints carry its tag (SDC_TAG, such as _1100) after the level's name.
proc stage_sdc {mode} {
    set tag [expr {[info exists ::env(SDC_TAG)] ? $::env(SDC_TAG) : ""}]
    return constraints/$::level$tag.$mode.sdc
}

proc stage_constraints {{mode func}} {
    global level tech_dont_use
    tech_set_rc
    set_dont_use $tech_dont_use
    set sdc [stage_sdc $mode]
    tee -variable messages [list read_sdc $sdc]
    # With a second corner the timer also warns of arcs that one corner's library lacks
    # (STA-1122), which the SDC does not cause.
    set unmatched [regexp -all -inline -line {^(?!.*STA-1122).*(?:not found|does nothing|matches nothing|no such).*$} $messages]
    if {[llength $unmatched]} {
        stage_fail "$sdc names objects that do not exist:\n[join $unmatched \n]"
    }
    check_endpoints $mode
}

# Once the tree is built, this timer counts an input port that drives nothing (the AXI
# protection bits, which the slave ignores) as an unconstrained endpoint, where the sign-off
# timer does not. Such ports are listed and let pass. Every other unconstrained endpoint fails
# the stage, and so does a count that the listed names do not account for.
proc check_endpoints {{mode func}} {
    tee -variable messages {check_setup -unconstrained_endpoints -verbose}
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoint} $messages -> count]} return
    set names [lmap line [regexp -all -inline -line {^  \S+$} $messages] { string trim $line }]
    set loadless {}
    set open {}
    foreach name $names {
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
            ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
            lappend loadless $name
        } else {
            lappend open $name
        }
    }
    if {[llength $names] != $count} {
        stage_fail "$count unconstrained endpoints in mode $mode, of which [llength $names] are named"
    }
    if {[llength $open]} {
        stage_fail "[llength $open] unconstrained endpoints in mode $mode, such as [lrange $open 0 9]"
    }
    puts "inputs that drive nothing, not timed in mode $mode: $loadless"
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc um2 {master} { expr {[$master getWidth] * [$master getHeight] / 1.0e6} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }
}

# macros
# Legal: a FinFET orientation, on the manufacturing grid with its pins on their tracks, inside
# the core and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {![$macro isPlaced]} { lappend faults "$name is not placed"; continue }
        if {[$macro getOrient] ni {R0 MX MY R180}} { lappend faults "$name has orientation [$macro getOrient]" }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} { lappend faults "$name is off the manufacturing grid" }
        }
        foreach term [$macro getITerms] {
            if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
            set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            set tracks [$block findTrackGrid $layer]
            if {$tracks eq "NULL"} continue
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [[$term getBBox] yCenter]
                set lines [$tracks getGridY]
            } else {
                set centre [[$term getBBox] xCenter]
                set lines [$tracks getGridX]
            }
            if {[lsearch -sorted -integer $lines $centre] < 0} {
                lappend faults "$name has pin [[$term getMTerm] getName] off the [$layer getName] tracks"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other [lrange $macros [lsearch $macros $macro]+1 end] {
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
                [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} { stage_fail "illegal macros:\n[join [lsort -unique $faults] \n]" }
    puts "macros: [llength $macros] legal"
}

# routing obstructions
# No wire, via or strap may lie in a routing obstruction of the block itself, such as the
# reserved M7 bands of the top. Obstructions of instances are left to the router.
proc check_obstructions {} {
    set block [ord::get_db_block]
    set reserved {}
    foreach obstruction [$block getObstructions] {
        if {[$obstruction getInstance] ne "NULL"} continue
        set box [$obstruction getBBox]
        dict lappend reserved [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![dict size $reserved]} {
        puts "obstructions: none in the block"
        return
    }
    set faults {}
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
        set boxes {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$shape getTechLayer]]
                }
                foreach layer $layers {
                    if {[dict exists $reserved $layer]} { lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$box getTechLayer]]
                }
                foreach layer $layers {
                    if {[dict exists $reserved $layer]} { lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                }
            }
        }
        foreach entry $boxes {
            lassign $entry layer x0 y0 x1 y1
            foreach area [dict get $reserved $layer] {
                lassign $area ax0 ay0 ax1 ay1
                if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
                    lappend faults [format "%s on %s at %.3f %.3f" [$net getName] [$layer getName] [um $x0] [um $y0]]
                    break
                }
            }
        }
    }
    if {[llength $faults]} { stage_fail "[llength $faults] shapes in routing obstructions, such as:\n[join [lrange $faults 0 9] \n]" }
    puts "obstructions: [tcl::mathop::+ {*}[lmap layer [dict keys $reserved] { llength [dict get $reserved $layer] }]] areas, no wire in any"
}

proc pin_side {port} {
    set box [$port getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    return north
}

# taps
# Each row piece must have a tap within 30 um of every site, for the wells that it shares
# with the rows above and below. Taps of a neighbour row count only inside the same piece.
proc check_taps {reach} {
    set block [ord::get_db_block]
    set tap_x {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        dict lappend tap_x [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set reach [ord::microns_to_dbu $reach]
    set faults 0
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        foreach side [list [expr {$y - $height}] [expr {$y + $height}]] {
            set near {}
            foreach row_y [list $y $side] {
                if {![dict exists $tap_x $row_y]} continue
                foreach x [dict get $tap_x $row_y] {
                    if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend near $x }
                }
            }
            set near [lsort -integer $near]
            set gaps [list [expr {2 * ([lindex $near 0] - [$box xMin])}] \
                           [expr {2 * ([$box xMax] - [lindex $near end])}]]
            foreach left [lrange $near 0 end-1] right [lrange $near 1 end] {
                lappend gaps [expr {$right - $left}]
            }
            if {![llength $near] || [tcl::mathfunc::max {*}$gaps] > 2 * $reach} {
                incr faults
                puts "row [$row getName] at [um $y] um: a site lies over [um $reach] um from a tap"
            }
        }
    }
    if {$faults} { stage_fail "$faults row sides out of reach of a tap" }
    puts "taps: every site within [um $reach] um"
}

# supplies
# Until the cells are legal, only the grid itself is checked for breaks.
proc check_supplies {{legal 0}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$term getMTerm] getSigType]} {
                lappend faults "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        stage_fail "[llength $faults] supply pins unconnected, such as [lrange $faults 0 9]"
    }
    set options [expr {$legal ? "" : "-floorplanning"}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            stage_fail "supply net $net is broken: $message"
        }
    }
    puts "supplies: every supply pin connected, grid whole"
}

# spare cells
# From the spare stage on, the block records how many spares it holds. Each is fixed and kept
# from repair, its inputs hang on spare tie cells alone, and its outputs are open unless an
# ECO has put it to use.
proc is_spare {inst} { string match spare_* [$inst getName] }

proc check_spares {} {
    set block [ord::get_db_block]
    set recorded [odb::dbIntProperty_find $block spare_cells]
    if {$recorded eq "NULL"} { return {} }
    set spares {}
    set faults {}
    set used 0
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is [$inst getPlacementStatus]" }
        if {![$inst isDoNotTouch]} { lappend faults "$name may be changed by repair" }
        if {[string match *_tie_* $name]} continue
        if {![regexp {^spare_g\d+_([A-Za-z0-9]+)_\d+$} $name -> kind] || ![string match ${kind}_ASAP7_* $master]} {
            lappend faults "$name is a $master"
        }
        lappend spares $inst
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr used
            }
            if {![$term isInputSignal]} continue
            if {$net eq "NULL"} { lappend faults "$name/[[$term getMTerm] getName] is open"; continue }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && ![is_spare [$other getInst]]} {
                    if {![info exists ::spares_in_use]} { lappend faults "$name/[[$term getMTerm] getName] is driven by logic" }
                }
            }
        }
    }
    if {$used && ![info exists ::spares_in_use]} { lappend faults "$used spare outputs drive a net" }
    if {[llength $spares] != [$recorded getValue]} {
        lappend faults "[llength $spares] spares, [$recorded getValue] laid"
    }
    if {[llength $faults]} { stage_fail "spare cells:\n[join [lrange $faults 0 9] \n]" }
    return $spares
}

# largest distance from a logic cell to the centre of the nearest spare group, once every
# cell is placed
proc spare_reach {spares} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst $spares {
        regexp {^(spare_g\d+)_} [$inst getName] -> group
        set box [$inst getBBox]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres [lmap {group box} $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }]
    set reach 0
    set farthest ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [is_spare $inst]} continue
        if {[string match DECAP* [$master getName]]} continue
        if {![$inst isPlaced]} { return "" }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest [$inst getName]
        }
    }
    return [list [um $reach] $farthest]
}

# figures of a stage
proc report_stage {stage} {
    global reports
    set block [ord::get_db_block]
    set cell_area 0
    set macro_area 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight]}]
        if {[$master isBlock]} {
            incr macro_area $area
        } elseif {![$master isFiller]} {
            incr cell_area $area
            incr cells
        }
    }
    lassign [core_box] x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set micron2 1.0e6
    set out [open $reports/$stage.txt w]
    puts $out [format "core_um %.3f x %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    puts $out [format "cells %d" $cells]
    puts $out [format "cell_area_um2 %.1f" [expr {$cell_area / $micron2}]]
    puts $out [format "macro_area_um2 %.1f" [expr {$macro_area / $micron2}]]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $micron2 / $core_area}]]
    set spares [check_spares]
    if {[llength $spares]} {
        set spare_area 0
        set ties 0
        foreach inst [$block getInsts] {
            if {![is_spare $inst]} continue
            set master [$inst getMaster]
            incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
            if {[string match *_tie_* [$inst getName]]} { incr ties }
        }
        set groups [llength [lsort -unique [lmap inst $spares { regsub {_[A-Za-z0-9]+_\d+$} [$inst getName] {} }]]]
        puts $out [format "spare_cells %d" [llength $spares]]
        puts $out [format "spare_groups %d" $groups]
        puts $out [format "spare_ties %d" $ties]
        puts $out [format "spare_area_um2 %.1f" [expr {$spare_area / $micron2}]]
        puts $out [format "cells_without_spares %d" [expr {$cells - [llength $spares] - $ties}]]
        puts $out [format "utilization_without_spares_pct %.1f" \
            [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $micron2 / $core_area}]]
        set reach [spare_reach $spares]
        if {[llength $reach]} {
            puts $out [format "spare_reach_um %.1f" [lindex $reach 0]]
            puts $out "spare_farthest_cell [lindex $reach 1]"
        }
    }
    if {[llength [all_clocks]]} {
        puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
        puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    }
    close $out
    puts [read [set in [open $reports/$stage.txt]]][close $in]
}

proc report_paths {stage} {
    global reports
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $reports/${stage}_setup.rpt
    report_tns -digits 1 >> $reports/${stage}_setup.rpt
    report_wns -digits 1 >> $reports/${stage}_setup.rpt
}

# scan enable tree
# scan_en must reach every scan flop's SE, and the scan_en pin of each partition, through
# buffers and an even number of inverters that drive nothing else, with no net of the tree
# above 50 loads.
proc check_scan_enable {} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    set frontier [list [list [$port getNet] 0]]
    set reached 0
    set buffers 0
    set faults {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry net inversions
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads] > 50} { lappend faults "[$net getName] has [llength $loads] loads" }
        foreach term $loads {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend frontier [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
                    }
                }
            } elseif {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SE"} {
                if {$inversions % 2} { lappend faults "[$inst getName]/SE is inverted" }
                incr reached
            } elseif {$master in $::partitions && [[$term getMTerm] getName] eq "scan_en"} {
                if {$inversions % 2} { lappend faults "[$inst getName]/scan_en is inverted" }
            } else {
                lappend faults "[$inst getName]/[[$term getMTerm] getName] hangs on the scan enable tree"
            }
        }
    }
    set flops [llength [lmap inst [$block getInsts] {
        expr {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst] ? $inst : [continue]}
    }]]
    if {$reached != $flops} { lappend faults "scan_en reaches $reached of $flops scan flops" }
    if {[llength $faults]} { stage_fail "scan enable tree:\n[join [lrange $faults 0 9] \n]" }
    puts "scan_en: $reached flops through $buffers buffers"
}
