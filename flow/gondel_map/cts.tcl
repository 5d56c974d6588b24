source flow/stage.tcl
source flow/corners.tcl
source flow/recovery.tcl
source flow/$level/clocks.tcl

# corners
# Setup is repaired at SS and hold at SS and FF, in one session with a scene for each corner.
# The partitions are timed by the views of the routed partition.
foreach liberty $tech_lib_files(FF) { read_liberty $liberty }
set scene_libraries {}
foreach corner {SS FF} {
    set libraries $tech_lib_files($corner)
    foreach partition $partitions {
        set liberty [partition_liberty $partition $corner]
        read_liberty $liberty
        lappend libraries $liberty
    }
    dict set scene_libraries $corner $libraries
}

stage_open dplace
foreach corner {SS FF} {
    define_scene $corner -liberty [dict get $scene_libraries $corner]
}
set scenes {SS FF}

# The platform's clock wire is far more resistive than M5, where the trees are routed.
proc tree_constraints {} {
    stage_constraints
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
tree_constraints

set block [ord::get_db_block]
set trunk_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

proc add_buffer {args} { get_full_name [insert_buffer {*}$args] }

# Every clock cell is legalized before it is timed, since a cell moved later changes its wires.
# The clocks are timed on global routes: priced on placement alone, the trunk came out 40 to 55 ps
# later and the register tree 30 ps earlier than on the global routes.
proc legalize {} {
    detailed_placement
    global_route
    route_estimate
}

# partition clock pins, south to north
set clock_net [[$block findBTerm clk] getNet]
set lanes {}
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ni $partitions} continue
    lappend lanes [list [$inst getName]/[[$term getMTerm] getName] [um [[$term getBBox] xCenter]] [um [[$term getBBox] yMin]]]
}
set lanes [lsort -real -index 2 $lanes]
if {[llength $lanes] != 4} { stage_fail "clk reaches [llength $lanes] partition clock pins, not 4" }

# The trunk climbs in the nearest gap between the reserved M7 bands that holds no supply strap,
# so that it can be routed on M7 over the partitions.
set m7 [[ord::get_db_tech] findLayer M7]
set bands [lsort -real -index 0 [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    expr {[$box getTechLayer] eq $m7 ? [list [um [$box xMin]] [um [$box xMax]]] : [continue]}
}]]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7} { lappend straps [list [um [$box xMin]] [um [$box xMax]]] }
        }
    }
}
set pin_x [lindex $lanes 0 1]
set trunk_x ""
foreach left [lrange $bands 0 end-1] right [lrange $bands 1 end] {
    set x0 [lindex $left 1]
    set x1 [lindex $right 0]
    set free 1
    foreach strap $straps {
        if {[lindex $strap 0] < $x1 && [lindex $strap 1] > $x0} { set free 0 }
    }
    set centre [expr {($x0 + $x1) / 2}]
    if {$free && ($trunk_x eq "" || abs($centre - $pin_x) < abs($trunk_x - $pin_x))} { set trunk_x $centre }
}
if {$trunk_x eq ""} { stage_fail "no M7 gap free of supply straps for the clock trunk" }

# trunk
# A root buffer in the south strip drives a chain of buffers, one in the channel below each
# partition, and each of these drives a leaf buffer beside its partition's clock pin. Buffers
# stand only in the strip and the channels.
set below 2.0
set port_y [um [[[$block findBTerm clk] getBBox] yMax]]
set remaining [lmap lane $lanes { lindex $lane 0 }]
set trunk {}
set leaves {}
lappend trunk [add_buffer -buffer_cell $trunk_cell -load_pins $remaining -location [list $trunk_x [expr {$port_y + 2.0}]] \
    -buffer_name clk_trunk -net_name clk_trunk]
foreach lane $lanes {
    lassign $lane pin x y
    lappend trunk [add_buffer -buffer_cell $trunk_cell -load_pins $remaining \
        -location [list $trunk_x [expr {$y - $below}]] -buffer_name clk_trunk -net_name clk_trunk]
    dict set leaves $pin [add_buffer -buffer_cell $trunk_cell -load_pins [list $pin] \
        -location [list $x [expr {$y - $below}]] -buffer_name clk_leaf -net_name clk_leaf]
    set remaining [lrange $remaining 1 end]
}

# A lane that leaves the trunk k channels before the northmost one takes k more buffers in its
# own channel, at alternate ends half a lane pitch from its pin. Its path then has the cells and
# about the length of wire of the northmost one, so the lanes stay even at every corner, which
# delay cells alone do not.
set pitch [expr {([lindex $lanes end 2] - [lindex $lanes 0 2]) / ([llength $lanes] - 1)}]
set stages {}
foreach lane $lanes missing [lreverse [lsearch -all $lanes *]] {
    lassign $lane pin x y
    for {set stage 0} {$stage < $missing} {incr stage} {
        set side [expr {$stage % 2 ? -1 : 1}]
        lappend stages [add_buffer -buffer_cell $trunk_cell -load_pins [list [dict get $leaves $pin]/A] \
            -location [list [expr {$x + $side * $pitch / 2}] [expr {$y - $below}]] -buffer_name clk_stage -net_name clk_stage]
    }
}
legalize

# register tree roots
# Every other load of clk hangs on a root buffer of its own, which is delayed later to bring
# the top's registers to the partitions' insertion. Behind it the clock gates take the root net
# and the free registers a second buffer. The tree builder balances no gated branch against the
# rest when the nets are named for it, so the branches are evened out by delay cells after.
proc term_name {term} { return [[$term getInst] getName]/[[$term getMTerm] getName] }

proc is_clock_gate {name} {
    foreach out [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        if {[sta::is_clock $out]} { return 1 }
    }
    return 0
}

set trunk_input [[$block findInst [lindex $trunk 0]] findITerm A]
set register_loads {}
foreach term [$clock_net getITerms] {
    if {$term ne $trunk_input} { lappend register_loads [term_name $term] }
}
set port_x [um [[[$block findBTerm clk] getBBox] xCenter]]
set register_root [add_buffer -buffer_cell $trunk_cell -load_pins $register_loads \
    -location [list [expr {$port_x + 2.0}] [expr {$port_y + 2.0}]] -buffer_name clk_registers -net_name clk_registers]
set register_net [[[$block findInst $register_root] findITerm Y] getNet]

set gates {}
set free_loads {}
foreach term [$register_net getITerms] {
    if {[$term isOutputSignal]} continue
    if {[is_clock_gate [[$term getInst] getName]]} {
        lappend gates [term_name $term]
    } else {
        lappend free_loads [term_name $term]
    }
}
set free_root [add_buffer -buffer_cell $trunk_cell -load_pins $free_loads \
    -location [list [expr {$port_x + 4.0}] [expr {$port_y + 2.0}]] -buffer_name clk_free -net_name clk_free]

# SRAM clock pins
# The tree builder would put the SRAMs on one macro tree of their own, clocked well apart from
# the registers, so their clock pins are taken off before the tree and hung on it after.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $partitions} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_register_clock]} continue
        set term [$inst findITerm [get_property $pin lib_pin_name]]
        lappend sram_pins [list $term [[$term getNet] getName]]
        $term disconnect
    }
}

# trees
# Each gated branch needs its net named, or it gets no tree.
proc output_net {name} {
    foreach term [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
    }
    stage_fail "$name drives no net"
}

set branch_nets [list [[output_net $free_root] getName]]
foreach gate $gates { lappend branch_nets [[output_net [file dirname $gate]] getName] }
# The leaves aim at the recovery setting's slew at SS, under the sign-off limit of 60 ps at TT.
set clock_slew_target [recovery_setting clock_slew]
set_max_transition $clock_slew_target -clock_path [all_clocks]
set clock_buffers [recovery_setting clock_buffers]
if {$clock_buffers eq ""} { set clock_buffers $tech_clock_buffers }
clock_tree_synthesis -clk_nets [concat $branch_nets axi_clk mon_clk] -buf_list $clock_buffers -max_skew 20
legalize

# nets at the end of a branch, and the register clock pins on them
proc leaf_nets {net} {
    set leaves {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        set deeper 0
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            lappend frontier [output_net [$inst getName]]
            set deeper 1
        }
        if {!$deeper} { lappend leaves $current }
    }
    return $leaves
}

proc branch_sinks {net sinks} {
    set found {}
    foreach leaf [leaf_nets $net] {
        foreach term [$leaf getITerms] {
            if {[dict exists $sinks [term_name $term]]} { lappend found [term_name $term] }
        }
    }
    return $found
}

# Each SRAM clock pin gets a buffer of its own beside it, of the size of the nearest leaf
# buffer of its old branch and driven from the same net, so that it stands at the registers'
# depth. Hung on the leaf itself, the 25 fF clock pin of a 256x64 SRAM slowed that leaf's
# registers to a slew of 63 ps at TT.
foreach entry $sram_pins {
    lassign $entry term net_name
    set box [$term getBBox]
    set best ""
    set distance inf
    foreach leaf [leaf_nets [$block findNet $net_name]] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            set gap [expr {abs([[$driver getBBox] xCenter] - [$box xCenter]) + abs([[$driver getBBox] yCenter] - [$box yCenter])}]
            if {$gap < $distance} {
                set distance $gap
                set best $leaf
            }
        }
    }
    if {$best eq ""} { stage_fail "no leaf of $net_name for [[$term getInst] getName]" }
    set leaf_driver ""
    foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} { set leaf_driver [$driver getInst] }
    }
    set feed ""
    foreach input [$leaf_driver getITerms] {
        if {[$input isInputSignal]} { set feed [$input getNet] }
    }
    $term connect $best
    set buffer [$block findInst [add_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins [list [term_name $term]] \
        -location [list [um [$box xCenter]] [um [$box yCenter]]] -buffer_name clk_sram -net_name clk_sram]]
    foreach input [$buffer getITerms] {
        if {![$input isInputSignal]} continue
        $input disconnect
        $input connect $feed
    }
    puts [format "%s on %s beside it, fed by %s" [term_name $term] [$buffer getName] [$feed getName]]
}
legalize

# branch delay
# Delay goes ahead of a pin to bring its branch to an aim at SS and FF together. A delay cell
# beside the pin adds mostly cell delay. With a hop, given as {x y span}, a stage can also be a
# trunk buffer at alternate ends of a span around x, which adds wire as well and so scales more
# as the trunk does. Aim and arrival are commands that take a scene, since both move with the
# branch.
proc miss {aim arrival} {
    set gaps {}
    foreach scene $::scenes { dict set gaps $scene [expr {[{*}$aim $scene] - [{*}$arrival $scene]}] }
    return $gaps
}

proc worst {gaps} { tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }] }

proc remove_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input ""
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { set input [$term getNet] }
    }
    set output [output_net $name]
    foreach term [$output getITerms] {
        if {[$term getInst] eq $inst} continue
        $term disconnect
        $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc add_stage {pin kind index hop name} {
    global delay_cell trunk_cell
    if {$kind eq "wire"} {
        lassign $hop x y span
        set location [list [expr {$x + ($index % 2 ? -$span : $span)}] $y]
        set cell $trunk_cell
    } else {
        set box [[[ord::get_db_block] findInst [file dirname $pin]] getBBox]
        set location [list [um [$box xMin]] [um [$box yMin]]]
        set cell $delay_cell
    }
    add_buffer -buffer_cell $cell -load_pins [list $pin] -location $location -buffer_name $name -net_name $name
}

proc set_stages {pin hop name counts} {
    upvar stages stages
    dict for {kind count} $counts {
        while {[llength [dict get $stages $kind]] > $count} {
            remove_buffer [lindex [dict get $stages $kind] end]
            dict set stages $kind [lrange [dict get $stages $kind] 0 end-1]
        }
        while {[llength [dict get $stages $kind]] < $count} {
            dict lappend stages $kind [add_stage $pin $kind [llength [dict get $stages $kind]] $hop $name]
        }
    }
    legalize
}

proc delay_branch {pin aim arrival name {hop {}}} {
    global delay_sizes tech_clock_buffers
    set kinds [expr {[llength $hop] ? {cell wire} : {cell}}]
    set stages [dict create cell {} wire {}]
    set steps {}
    set start [miss $aim $arrival]
    if {[worst $start] >= 2.0 && [tcl::mathfunc::max {*}[dict values $start]] > 0} {
        # The step of each kind is measured on one stage of it, and the counts of both kinds
        # that the steps say come nearest are built.
        foreach kind $kinds {
            set before [miss $aim $arrival]
            dict lappend stages $kind [add_stage $pin $kind 0 $hop $name]
            legalize
            dict set steps $kind [dict map {scene gap} [miss $aim $arrival] { expr {max([dict get $before $scene] - $gap, 1.0)} }]
        }
        set now [miss $aim $arrival]
        set counts [dict map {kind list} $stages { llength $list }]
        set base [dict map {scene gap} $now {
            foreach kind $kinds { set gap [expr {$gap + [dict get $counts $kind] * [dict get $steps $kind $scene]}] }
            set gap
        }]
        set plan $counts
        set least inf
        for {set cells 0} {$cells <= 20} {incr cells} {
            foreach wires [expr {"wire" in $kinds ? [lsearch -all [lrepeat 16 x] x] : 0}] {
                set left [dict map {scene gap} $base {
                    expr {$gap - $cells * [dict get $steps cell $scene] - ($wires ? $wires * [dict get $steps wire $scene] : 0)}
                }]
                if {[worst $left] < $least} {
                    set least [worst $left]
                    set plan [dict create cell $cells wire $wires]
                }
            }
        }
        set_stages $pin $hop $name $plan

        # The steps change with the count, so single stages are then added, taken back or traded
        # for one of the other kind while that is measured to help.
        set moves {{cell 1} {cell -1}}
        if {"wire" in $kinds} { lappend moves {wire 1} {wire -1} {cell -1 wire 1} {cell 1 wire -1} }
        set current [worst [miss $aim $arrival]]
        for {set round 0} {$round < 12} {incr round} {
            set counts [dict map {kind list} $stages { llength $list }]
            set better 0
            foreach move $moves {
                set trial $counts
                dict for {kind change} $move { dict incr trial $kind $change }
                if {[tcl::mathfunc::min {*}[dict values $trial]] < 0} continue
                set_stages $pin $hop $name $trial
                set result [worst [miss $aim $arrival]]
                if {$result < $current - 0.5} {
                    set current $result
                    set better 1
                    break
                }
                set_stages $pin $hop $name $counts
            }
            if {!$better} break
        }
    }

    # The last delay cell, or else the buffer that the pin belongs to, is sized for the nearest fit.
    set cells [dict get $stages cell]
    set sizes $delay_sizes
    if {![llength $cells]} {
        set sizes $tech_clock_buffers
        if {[[[[ord::get_db_block] findInst [file dirname $pin]] getMaster] getName] in $sizes} { lappend cells [file dirname $pin] }
    }
    if {[llength $cells]} {
        set inst [[ord::get_db_block] findInst [lindex $cells end]]
        set best ""
        set least inf
        foreach size $sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            legalize
            set gap [worst [miss $aim $arrival]]
            if {$gap < $least} {
                set least $gap
                set best $size
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        legalize
    }
}
set delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Partitions first: each leaf is delayed to the latest partition pin.
proc pin_arrival {pin scene} { arrival $pin $scene clk }
set reference [lindex [lsort -real -index 1 [lmap lane $lanes { list [lindex $lane 0] [arrival [lindex $lane 0] SS clk] }]] end 0]
foreach lane $lanes {
    set pin [lindex $lane 0]
    if {$pin eq $reference} continue
    delay_branch [dict get $leaves $pin]/A [list pin_arrival $reference] [list pin_arrival $pin] clk_lane_delay
}

# Then the free and gated branches of the top's registers to the latest of them.
set clock_sinks [clock_sinks clk]
set sink_set [dict create {*}[concat {*}[lmap pin $clock_sinks { list $pin 1 }]]]
set branches [list [list $free_root/A [branch_sinks [output_net $free_root] $sink_set]]]
foreach gate $gates {
    lappend branches [list $gate [branch_sinks [output_net [file dirname $gate]] $sink_set]]
}
set branches [lsort -real -index 2 [lmap branch $branches { list {*}$branch [mean_arrival [lindex $branch 1] clk SS] }]]
set latest_sinks [lindex $branches end 1]
foreach branch [lrange $branches 0 end-1] {
    lassign $branch pin sinks
    delay_branch $pin [list mean_arrival $latest_sinks clk] [list mean_arrival $sinks clk] clk_branch_delay
}

# Then the whole register tree to the target. Registers that arrive after it move the target
# instead, by a delay at the trunk root. Hops run in the south strip between its SRAMs.
set hop_y [expr {$port_y + 2.0}]
set hop_west [um [[$block getCoreArea] xMin]]
set hop_east [um [[$block getCoreArea] xMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box yMin]] > $hop_y || [um [$box yMax]] < $hop_y} continue
    if {[um [$box xMax]] <= $port_x} { set hop_west [expr {max($hop_west, [um [$box xMax]])}] }
    if {[um [$box xMin]] >= $port_x} { set hop_east [expr {min($hop_east, [um [$box xMin]])}] }
}
set hop [list $port_x $hop_y [expr {min($port_x - $hop_west, $hop_east - $port_x) - 2.0}]]
set register_arrival [list mean_arrival $clock_sinks clk]
if {[tcl::mathop::+ {*}[dict values [miss target $register_arrival]]] < 0} {
    delay_branch [lindex $trunk 0]/A $register_arrival target clk_trunk_delay $hop
}
delay_branch $register_root/A target $register_arrival clk_registers_delay $hop

# The axi_clk tree to the same target.
set axi_sinks [clock_sinks axi_clk]
set axi_roots [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]
if {[llength $axi_roots] != 1} { stage_fail "axi_clk drives [llength $axi_roots] pins at its port, not one tree root" }
delay_branch [get_full_name $axi_roots] target [list mean_arrival $axi_sinks axi_clk] axi_clk_delay $hop

# Every buffer of the clock networks stays where and as it was built through timing repair.
set clock_cells {}
foreach net_name {clk axi_clk mon_clk} {
    set frontier [list [$block findNet $net_name]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] || [dict exists $clock_cells [$inst getName]]} continue
            dict set clock_cells [$inst getName] 1
            lappend frontier [output_net [$inst getName]]
        }
    }
}
dict for {name unused} $clock_cells {
    [$block findInst $name] setPlacementStatus FIRM
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
}
puts "clock networks: [dict size $clock_cells] cells held"

clock_report $reports/cts_clocks_built.txt $scenes

# timing repair behind the tree
# The SDC is read again with the tree built, so the port budgets take their reference pins.
set ::clock_tree_built 1
tree_constraints
legalize

set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_design_held
repair_timing -setup
if {[worst_slack -max] < 0} {
    unset_dont_use $slvt
    set_dont_use $tech_dont_use
    repair_timing -setup -sequence vt_swap
    set_dont_use $slvt
}
recover_power cts
# Hold is repaired here to the margin and with the tightened input delays of the global-route
# stage, so that the prediction after the tree already holds the buffers. Repaired only there,
# two buffers on the core reset path into axi_clk cost 39 ps of setup after the prediction.
set hold_margin 10
tighten_input_hold
repair_hold $hold_margin
source flow/vt_cap.tcl

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }
global_connect
tree_constraints
legalize
# The repairs price the wires that they change from the placement; fresh global routes of the
# repaired placement are the prediction, and where they show a setup miss it is repaired on them.
if {[worst_slack -max] < 0} {
    repair_timing -setup
    detailed_placement
    tree_constraints
    legalize
}

check_endpoints
check_scan_enable
check_macros
check_supplies 1
clock_report $reports/cts_clocks.txt $scenes
report_stage cts
set out [open $reports/cts.txt a]
foreach scene $scenes {
    puts $out [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $out [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
}
close $out
puts [read [set in [open $reports/cts.txt]]][close $in]
report_paths cts
foreach scene $scenes {
    report_checks -path_delay max -scene $scene -group_path_count 5 -digits 1 > $reports/cts_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > $reports/cts_hold_$scene.rpt
}
stage_save cts

# Until the top is routed, flat timing reads these parasitics from the global routes.
route_estimate -spef_file $build/$level/cts/$level.spef
