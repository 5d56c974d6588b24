source flow/stage.tcl

stage_open place
stage_constraints
set block [ord::get_db_block]
set limit 500

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc flop_clock {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {[llength $clocks] != 1} { stage_fail "[$inst getName] is clocked by [llength $clocks] clocks" }
    return $clocks
}

# chains by location
# map_lane has one chain per stripe of 10.5 um, group 0 at the north.
set flops [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst] ? $inst : [continue]}
}]
set members {}
if {$level eq "map_lane"} {
    set stripe 10.5
    set chains 8
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    foreach inst $flops {
        set y [ord::dbu_to_microns [lindex [centre $inst] 1]]
        set chain [expr {min($chains - 1, max(0, int(($core_y1 - $y) / $stripe)))}]
        dict lappend members $chain $inst
    }
} else {
    # The top's own chains take the scan ports that no partition uses. Each clock domain gets
    # a share of them by its flop count, and its flops are cut into chains from west to east.
    set free {}
    foreach port [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
        set used 0
        set nets [list [$port getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set master [[$term getInst] getMaster]
                if {[$master getName] in $partitions} { set used 1 }
                if {[regexp {^(BUF|INV)} [$master getName]]} {
                    lappend nets [[lindex [lmap output [[$term getInst] getITerms] {
                        expr {[$output isOutputSignal] ? $output : [continue]}
                    }] 0] getNet]
                }
            }
        }
        if {!$used} { lappend free $chain }
    }
    set free [lsort -integer $free]
    set domains {}
    foreach inst $flops { dict lappend domains [flop_clock $inst] $inst }
    set shares {}
    set given 0
    dict for {clock insts} $domains {
        set share [expr {max(1, int(ceil(double([llength $insts]) / $limit)))}]
        dict set shares $clock $share
        incr given $share
    }
    set spare [expr {[llength $free] - $given}]
    if {$spare < 0} { stage_fail "[dict size $domains] clock domains need $given chains, [llength $free] are free" }
    while {$spare > 0} {
        set widest ""
        dict for {clock insts} $domains {
            set load [expr {double([llength $insts]) / [dict get $shares $clock]}]
            if {$widest eq "" || $load > $widest_load} {
                set widest $clock
                set widest_load $load
            }
        }
        dict incr shares $widest
        incr spare -1
    }
    set next 0
    dict for {clock insts} $domains {
        set share [dict get $shares $clock]
        set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 0] }]]
        set size [expr {int(ceil(double([llength $sorted]) / $share))}]
        for {set part 0} {$part < $share} {incr part} {
            set chain [lindex $free $next]
            incr next
            dict set members $chain [lmap entry [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
                lindex $entry 0
            }]
        }
    }
}

# order
proc sync_stage {inst} { string match {*sync*stage\[*} [string map {\\ {}} [$inst getName]] }

# Nearest neighbour from the flop closest to the chain's scan input. A chain must not end on
# a synchronizer stage, which may feed only the next stage, so such flops are moved ahead of
# the last one.
proc order {insts start} {
    set left {}
    foreach inst $insts { dict set left $inst [centre $inst] }
    set here $start
    set order {}
    while {[dict size $left]} {
        set best ""
        set best_distance inf
        lassign $here x y
        dict for {inst position} $left {
            lassign $position px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        set here [dict get $left $best]
        dict unset left $best
    }
    set tail {}
    while {[llength $order] > 1 && [sync_stage [lindex $order end]]} {
        lappend tail [lindex $order end]
        set order [lrange $order 0 end-1]
    }
    linsert $order end-1 {*}$tail
}

# stitching
# The chain's first scan input takes the scan_in port. Each later one takes the QN net of the
# flop before it. The port buffer of scan_out, which synthesis hung on a tie cell, is moved to
# the last QN.
set ties {}
dict for {chain insts} [lsort -stride 2 -integer -index 0 $members] {
    if {[llength $insts] > $limit} { stage_fail "chain $chain has [llength $insts] flops, over $limit" }
    set clocks [lsort -unique [lmap inst $insts { flop_clock $inst }]]
    if {[llength $clocks] != 1} { stage_fail "chain $chain mixes clocks $clocks" }

    set ordered [order $insts [port_centre "scan_in\[$chain\]"]]
    if {[sync_stage [lindex $ordered end]]} { stage_fail "chain $chain ends on a synchronizer" }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach term [[$output getNet] getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set buffer_input [$driver findITerm A]
        lappend ties [[$buffer_input getNet] getName]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        if {$driver ne ""} { lappend ties [[$output getNet] getName] }
        $output disconnect
        $output connect $net
    }
    puts [format "chain %d: %d flops, clock %s, from %s to %s" $chain [llength $ordered] $clocks \
        [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}

# tie cells left without loads
foreach name [lsort -unique $ties] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach term [$net getITerms] { odb::dbInst_destroy [$term getInst] }
    odb::dbNet_destroy $net
}

# Each chain is walked again from its scan_in port, and must reach its scan_out port
# through every flop that it was given.
proc walk {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set seen {}
    while {1} {
        set next ""
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] eq "SI"} { set next [$term getInst] }
        }
        if {$next eq ""} break
        if {[dict exists $seen $next]} { stage_fail "chain $chain loops at [$next getName]" }
        dict set seen $next 1
        incr count
        set net [[$next findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set reached [expr {[$output getNet] eq $net}]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            set reached [expr {$reached || [[[$term getInst] findITerm Y] getNet] eq [$output getNet]}]
        }
    }
    if {!$reached} { stage_fail "chain $chain does not reach scan_out\[$chain\]" }
    return $count
}
set stitched 0
dict for {chain insts} $members {
    set count [walk $chain]
    if {$count != [llength $insts]} { stage_fail "chain $chain walks $count flops of [llength $insts]" }
    incr stitched $count
}
if {$stitched != [llength $flops]} { stage_fail "$stitched of [llength $flops] flops on chains" }
puts "scan: [dict size $members] chains, $stitched flops"

global_connect
placement_estimate
check_endpoints
check_scan_enable
check_macros
check_supplies
report_stage stitch
stage_save stitch
