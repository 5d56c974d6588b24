set corners {SS FF}
set partition_views 1
source flow/stage.tcl
source flow/corners.tcl

set failed 0
proc item {name figure pass {faults {}}} {
    set line [format "%-22s %-70s %s" $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
    puts $line
    puts $::out $line
    foreach fault [lrange $faults 0 9] {
        puts "    $fault"
        puts $::out "    $fault"
    }
    if {!$pass} { incr ::failed }
}

# The routed database is the ECO's, or one named for a self-test.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "eco"}]
set folder [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$build/$level/targets"}]
file mkdir $folder
set out [open $folder/targets.txt w]
if {[catch {read_db $build/$level/$stage/$level.odb} message]} { stage_fail "cannot read the $stage database: $message" }
source flow/$level/layers.tcl
set spef $build/$level/$stage/$level.spef
if {![file readable $spef]} { stage_fail "no parasitics at $spef" }
tree_constraints [list read_spef $spef]
puts $out "targets of $level on $build/$level/$stage/$level.odb"

set block [ord::get_db_block]
set cells {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}

# partition utilization
# Cells and SRAMs over the core, fill and decap left out, as the floorplan sized it.
# The band holds both with and without the spare cells.
if {$level eq "map_lane"} {
    set used 0.0
    set spare_area 0.0
    foreach inst [concat $cells $blocks] {
        set used [expr {$used + [um2 [$inst getMaster]]}]
        if {[is_spare $inst]} { set spare_area [expr {$spare_area + [um2 [$inst getMaster]]}] }
    }
    lassign [core_box] x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set utilization [expr {100.0 * $used / $core_area}]
    set bare [expr {100.0 * ($used - $spare_area) / $core_area}]
    item utilization [format "%.1f%% routed, %.1f%% without spares (target 53%%, band 51 to 55%%)" $utilization $bare] \
        [expr {$bare >= 51.0 && $utilization <= 55.0}]
}

# threshold voltage mix
# Taps and decaps carry no logic and are left out of the count. The share is judged without
# the spare cells, where it is the higher.
set logic_names {}
set spare_names {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
    if {[is_spare $inst]} {
        lappend spare_names [$master getName]
    } else {
        lappend logic_names [$master getName]
    }
}
set slvt [llength [lsearch -all -regexp $logic_names {_SL$}]]
set spare_slvt [llength [lsearch -all -regexp $spare_names {_SL$}]]
set all [expr {[llength $logic_names] + [llength $spare_names]}]
set share [expr {100.0 * $slvt / [llength $logic_names]}]
set share_all [expr {100.0 * ($slvt + $spare_slvt) / $all}]
item cells [format "%d cells without taps and decaps, %d of them spares, %d without" \
    $all [llength $spare_names] [llength $logic_names]] [expr {[llength $logic_names] > 0}]
item slvt_share [format "%d SLVT, %.1f%% with spares, %.1f%% without (at most 28%%)" \
    [expr {$slvt + $spare_slvt}] $share_all $share] [expr {$share <= 28.0 && $share_all <= 28.0}]

# spare cells
# About 2% of the logic cells, in groups no farther than 100 um from any logic cell.
set spares [check_spares]
if {![llength $spares]} {
    item spares "no spare cells" 0
} else {
    set spare_share [expr {100.0 * [llength $spares] / [llength $logic_names]}]
    lassign [spare_reach $spares] reach farthest
    item spares [format "%d spares, %.1f%% of logic cells, farthest cell %.1f um from a group (at most 100 um)" \
        [llength $spares] $spare_share $reach] [expr {$spare_share >= 1.5 && $spare_share <= 2.5 && $reach <= 100.0}]
}

# channels between partitions
# Two partitions face each other across a channel when their outlines overlap along one axis
# and no other partition lies between them.
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set partition_insts {}
foreach inst $blocks {
    if {[[$inst getMaster] getName] in $partitions} { lappend partition_insts $inst }
}
if {[llength $partitions]} {
    set channels {}
    set faults {}
    foreach first $partition_insts {
        foreach second $partition_insts {
            if {[$first getName] >= [$second getName]} continue
            lassign [box_of $first] ax0 ay0 ax1 ay1
            lassign [box_of $second] bx0 by0 bx1 by1
            if {$ax0 < $bx1 && $bx0 < $ax1} {
                set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
                set between [list $ax0 [expr {min($ay1, $by1)}] $ax1 [expr {max($ay0, $by0)}]]
            } elseif {$ay0 < $by1 && $by0 < $ay1} {
                set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
                set between [list [expr {min($ax1, $bx1)}] $ay0 [expr {max($ax0, $bx0)}] $ay1]
            } else {
                continue
            }
            set blocked 0
            foreach third $partition_insts {
                if {$third eq $first || $third eq $second} continue
                lassign [box_of $third] cx0 cy0 cx1 cy1
                lassign $between sx0 sy0 sx1 sy1
                if {$cx0 < $sx1 && $sx0 < $cx1 && $cy0 < $sy1 && $sy0 < $cy1} { set blocked 1 }
            }
            if {$blocked} continue
            set width [ord::dbu_to_microns $gap]
            lappend channels $width
            if {$width > 12.0} { lappend faults [format "%s to %s: %.2f um" [$first getName] [$second getName] $width] }
        }
    }
    if {![llength $channels]} {
        item channels "no channel found between [llength $partition_insts] partitions" 0
    } else {
        item channels [format "%d channels, widest %.2f um (at most 12 um)" [llength $channels] \
            [tcl::mathfunc::max {*}$channels]] [expr {![llength $faults]}] $faults
    }
}

# clock insertion and skew
# Registers are the rising-edge flip-flops of a clock, without SRAMs, partitions and clock
# gates. Skew here is the spread of their arrivals.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        # The timer does not mark the SRAMs as macros, so the layout's block masters are read.
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[get_property $cell is_macro] || ($inst ne "NULL" && [[$inst getMaster] isBlock])} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {!$gate} { lappend pins [get_full_name $pin] }
    }
    return $pins
}

proc arrival_at {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc arrivals {clock corner} {
    set pins [register_clock_pins $clock]
    set times {}
    foreach pin $pins {
        set time [arrival_at $pin $corner $clock]
        if {$time eq ""} { item clock_read "no arrival of $clock at $pin at $corner" 0; continue }
        lappend times $time
    }
    if {![llength $times]} { return {} }
    list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

if {$level eq "map_lane"} {
    foreach corner $corners {
        lassign [arrivals clk $corner] count mean low high
        if {$count eq ""} { item clock_$corner "no clk registers" 0; continue }
        set skew [expr {$high - $low}]
        set bound [expr {$corner eq "SS" ? 250.0 : 170.0}]
        item insertion_clk_$corner [format "%d registers, mean %.1f ps (at most %.0f ps)" $count $mean $bound] \
            [expr {$mean <= $bound}]
        item skew_clk_$corner [format "%.1f to %.1f ps, skew %.1f ps (at most 100 ps)" $low $high $skew] \
            [expr {$skew <= 100.0}]
    }
} else {
    source flow/$level/clocks.tcl
    set lanes [partition_clock_pins]
    foreach corner $corners {
        set aim [target $corner]
        foreach clock {clk axi_clk mon_clk} {
            lassign [arrivals $clock $corner] count mean low high
            if {$count eq ""} { item clock_$corner "no $clock registers" 0; continue }
            set skew [expr {$high - $low}]
            item skew_${clock}_$corner [format "%d registers, %.1f to %.1f ps, skew %.1f ps (at most 40 ps)" \
                $count $low $high $skew] [expr {$skew <= 40.0}]
            if {$clock eq "mon_clk"} continue
            set offset [expr {$mean - $aim}]
            item insertion_${clock}_$corner [format "mean %.1f ps, target %.1f ps, %+.1f ps (within 15 ps)" \
                $mean $aim $offset] [expr {abs($offset) <= 15.0}]
        }
    }
}

puts $out "$failed items failed"
close $out
puts "targets of $level: $failed items failed"
exit [expr {$failed > 0}]
