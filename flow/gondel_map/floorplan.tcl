source flow/stage.tcl

read_verilog $build/$level/synth/synth.v
link_design $level
stage_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# netlist as synthesized
# A lane is known by the host_valid bit that reaches its partition.
set lanes {}
set srams {}
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $partitions} {
        set port [lindex [[[$inst findITerm host_valid] getNet] getBTerms] 0]
        if {$port eq "" || ![regexp {^host_valid\[(\d+)\]$} [$port getName] -> lane]} {
            stage_fail "[$inst getName] takes no host_valid port of its own"
        }
        dict set lanes $lane $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + [um2 $master]}]
        if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
            set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
            set scan_area [expr {$scan_area + [um2 $twin] - [um2 $master]}]
        }
    }
}
if {[dict size $lanes] != 4} { stage_fail "expected 4 partitions, found [dict size $lanes]" }
set partition [[dict get $lanes 0] getMaster]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set sram_area [tcl::mathop::+ {*}[lmap inst $srams { um2 [$inst getMaster] }]]
set sram_height [tcl::mathfunc::max {*}[lmap inst $srams { um [[$inst getMaster] getHeight] }]]

# outline
# Partitions stack north to south, lane 0 at the north, between a west strip for the host
# input buffers and an east strip for the DAC output buffers, with channels of about 6 um.
# The south strip holds the SRAMs and the top logic at 53% utilization, with the same growth
# for repair as the partition.
set tap_master [$db findMaster $tech_tap_cell]
set site [$tap_master getSite]
set row_height [um [$site getHeight]]
set side_strip 4.32
set channel 6.0
set utilization 0.53
set growth 1.10
set core_width [expr {$partition_width + 2 * $side_strip}]
set logic_area [expr {($cell_area + $scan_area) * $growth + $sram_area}]
set south_height [snap [expr {max($logic_area / $utilization / $core_width, $sram_height + 2)}] $row_height]
set core_height [expr {$south_height + 4 * ($channel + $partition_height)}]

set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tech_platform/openRoad/make_tracks.tcl
source flow/$level/layers.tcl
lassign [core_box] core_x0 core_y0 core_x1 core_y1

set outline [open $reports/floorplan_outline.txt w]
puts $outline [format "top cells as synthesized  %8.1f um2" $cell_area]
puts $outline [format "scan flop swap            %8.1f um2" $scan_area]
puts $outline [format "growth for repair         x %.2f" $growth]
puts $outline [format "SRAMs (%d)                 %8.1f um2" [llength $srams] $sram_area]
puts $outline [format "south strip %.3f x %.3f um, %.1f%% planned" $core_width $south_height \
    [expr {100 * $logic_area / $core_width / $south_height}]]
puts $outline [format "partitions 4 x %.3f x %.3f um, channels %.2f um, side strips %.2f um" \
    $partition_width $partition_height $channel $side_strip]
puts $outline [format "core %.3f x %.3f um" $core_width $core_height]
puts $outline [format "die  %.3f x %.3f um" $die_width $die_height]
close $outline

# partitions
# A partition's edge pins lie on its own M4, M5 and M6 tracks, so its corner goes on a
# 0.192 um grid, where the top's tracks of all three layers meet them.
set track_grid 0.192
set partition_x [snap [expr {$core_x0 + $side_strip}] $track_grid]
dict for {lane inst} $lanes {
    set y [expr {$core_y1 - ($lane + 1) * $partition_height - $lane * $channel}]
    set y [expr {floor($y / $track_grid + 1e-9) * $track_grid}]
    place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "lane %d: %s at %.3f %.3f" $lane [$inst getName] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]
}

# SRAMs
# The context SRAM stands at the west end of the south strip and the error SRAM at the east
# end, both with their pins towards the middle.
foreach inst $srams {
    set width [um [[$inst getMaster] getWidth]]
    if {[string match *context* [$inst getName]]} {
        set x $partition_x
        set orient MY
    } elseif {[string match *error* [$inst getName]]} {
        set x [expr {$core_x1 - $side_strip - $width}]
        set orient R0
    } else {
        stage_fail "no place for SRAM [$inst getName]"
    }
    place_macro -macro_name [$inst getName] -location [list $x [snap $core_y0 0.048]] -orientation $orient
    $inst setPlacementStatus FIRM
}
check_macros

# taps
set halo 0.54
tapcell -distance 25 -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell \
    -halo_width_x $halo -halo_width_y $halo
check_taps 30

# placement density
# The top logic belongs in the south strip. Spread at the mean density of all rows, channels
# and side strips included, it ran up the whole block and missed the clock by 1.3 ns.
set density [expr {($cell_area + $scan_area) / ($core_width * $south_height - $sram_area) + 0.05}]
set density [format %.2f $density]
odb::dbDoubleProperty_create $block placement_density $density
puts "placement density $density"

# reserved M7 tracks
# A third of M7 over the block carries the other block's lane buses: bands 2 um wide at a
# 6 um pitch, blocked for this block's wires and straps. The last band is cut at the die edge.
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
for {set x 0.0} {$x < $die_width} {set x [expr {$x + 6}]} {
    lappend bands [list $x [expr {min($x + 2, $die_width)}]]
}
foreach band $bands {
    lassign $band x0 x1
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $x0] 0 \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $die_height]
}

# bump sites
# Each rail has bumps on a 40 um square pitch, centred on the die, with the VSS rows half a
# pitch above the VDD rows and half an M9 pitch east of them. A pad is 16 um wide and each one covers two whole M9 straps of its
# own rail, so the feed enters the grid over both straps and along the pad, not at one point.
set bump_pitch 40.0
set bump_size 16.0
set m9_width 1.6
set m9_pitch 8.0
set columns [expr {max(1, round($die_width / $bump_pitch))}]
# as many rows as fit whole pads on the die, the VSS row half a pitch above the VDD row
set rows [expr {max(1, int(floor(($die_height - $bump_pitch / 2 - $bump_size) / $bump_pitch)) + 1)}]
set centre_x [expr {$die_width / 2}]
set first_vss [expr {$centre_x - $m9_pitch * floor(($centre_x - $core_x0 - $m9_width / 2) / $m9_pitch)}]
set bumps {}
for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$centre_x + ($i - ($columns - 1) / 2.0) * $bump_pitch}]
    for {set j 0} {$j < $rows} {incr j} {
        set y [expr {$die_height / 2 + ($j - ($rows - 1) / 2.0) * $bump_pitch - $bump_pitch / 4}]
        dict lappend bumps VDD [list $x $y]
        dict lappend bumps VSS [list [expr {$x + $m9_pitch / 2}] [expr {$y + $bump_pitch / 2}]]
    }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 and M6 straps serve the cells of the south strip and the channels. M7 straps sit in every
# other gap between the reserved bands and take the partitions' M6 supply pins. M8 and M9 span
# the block, M9 on the bump columns, and the supply pins are on M9.
# Cut pitches on M6 to M7 and M8 to M9 are wider than the grid builder's own, whose vias break
# the via spacing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 12 -offset [expr {2.6 - $core_x0}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset [expr {$first_vss - $core_x0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name lanes -macro -cells $partitions -voltage_domains CORE -halo $halo
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name srams -macro -cells [lsort -unique [lmap inst $srams { [$inst getMaster] getName }]] \
    -voltage_domains CORE -halo $halo
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# The reserved bands must hold no supply wire or via on M7.
set faults {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
            } elseif {[[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set x0 [um [$box xMin]]
            set x1 [um [$box xMax]]
            foreach band $bands {
                if {$x0 < [lindex $band 1] && $x1 > [lindex $band 0]} {
                    lappend faults "$net_name on M7 at x $x0 to $x1 um"
                }
            }
        }
    }
}
if {[llength $faults]} { stage_fail "supply shapes in the reserved M7 bands:\n[join [lrange $faults 0 9] \n]" }

# feed points
# Each pad feeds the M9 straps of its rail that lie whole under it, at points 4 um apart along
# them. Every point must fall on a strap of its net, and no rail's bumps may stand over 40 um
# apart, or the drop analysis would rest on a feed that the layout does not have.
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
}

proc strap_width {straps x y} {
    foreach box $straps {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return [expr {$x1 - $x0}] }
    }
    return 0
}

set faults {}
set sources {}
dict for {net_name sites} $bumps {
    set rail [dict get $straps $net_name]
    foreach site $sites {
        lassign $site x y
        set nearest inf
        foreach other $sites {
            if {$other eq $site} continue
            set nearest [expr {min($nearest, hypot([lindex $other 0] - $x, [lindex $other 1] - $y))}]
        }
        if {$nearest > 40.0 + 1e-6} { lappend faults [format "%s bump at %.3f %.3f is %.1f um from the next" $net_name $x $y $nearest] }
        set covered 0
        foreach step {-2 -1 0 1 2} {
            set strap_x [expr {$x + $step * $m9_pitch / 2}]
            if {abs($strap_x - $x) + $m9_width / 2 > $bump_size / 2} continue
            if {[strap_width $rail $strap_x $y] < $m9_width - 1e-6} continue
            incr covered
            foreach offset {-6 -2 2 6} {
                set point_y [expr {$y + $offset}]
                if {[strap_width $rail $strap_x $point_y] < $m9_width - 1e-6} {
                    lappend faults [format "%s feed point %.3f %.3f is off its full-width strap" $net_name $strap_x $point_y]
                }
                dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
        }
        if {$covered < 2} { lappend faults [format "%s bump at %.3f %.3f covers %d whole straps of its rail" $net_name $x $y $covered] }
    }
}
if {[llength $faults]} { stage_fail "bump sites:\n[join [lrange $faults 0 9] \n]" }
set out [open $reports/power_sources.toml w]
dict for {net_name points} $sources {
    puts $out "sources.$net_name = \[[join $points {, }]\]"
}
close $out
set out [open $reports/power_grid.txt w]
dict for {net_name sites} $bumps {
    puts $out [format "%s: %d bumps of %.0f um at a %.0f um pitch, %d feed points" $net_name [llength $sites] \
        $bump_size $bump_pitch [llength [dict get $sources $net_name]]]
}
close $out
puts [read [set in [open $reports/power_grid.txt]]][close $in]

# pins
# Each host and DAC pin faces its partition's pin on the same layer and track, across the
# side strip. The rest leave at the south edge, the clock at its middle.
dict for {lane inst} $lanes {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
        set port [lindex [$net getBTerms] 0]
        set name [$port getName]
        if {[string match host_* $name]} {
            set x 0
        } elseif {[string match dac_* $name]} {
            set x $die_width
        } else {
            continue
        }
        set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        place_pin -pin_name $name -layer [$layer getName] \
            -location [list $x [um [[$term getBBox] yCenter]]] -force_to_die_boundary
    }
}
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:* -pin_names [lmap port [$block getBTerms] {
    expr {[$port getFirstPinPlacementStatus] eq "NONE" && [$port getSigType] eq "SIGNAL" ? [$port getName] : [continue]}
}]
place_pins -hor_layers M4 -ver_layers M5

# Every pin must sit on its edge, and each host and DAC pin level with its partition's pin.
set faults {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend faults "$name is not placed"
        continue
    }
    set expected [expr {[string match host_* $name] ? "west" : [string match dac_* $name] ? "east" : "south"}]
    if {[pin_side $port] ne $expected} { lappend faults "$name on the [pin_side $port] edge, not $expected" }
    if {$expected ne "south"} {
        foreach term [[$port getNet] getITerms] {
            if {[[[$term getInst] getMaster] getName] ni $partitions} continue
            if {[[$term getBBox] yCenter] != [[$port getBBox] yCenter]} {
                lappend faults "$name is not level with [[$term getInst] getName]/[[$term getMTerm] getName]"
            }
        }
    }
}
set clock_x [um [[[$block findBTerm clk] getBBox] xCenter]]
if {abs($clock_x - $centre) > 1.0} { lappend faults "clk at $clock_x um, not at the centre $centre um" }
if {[llength $faults]} { stage_fail "pins misplaced:\n[join [lrange $faults 0 19] \n]" }
puts "pins: [llength [$block getBTerms]] on their edges"

check_supplies
report_stage floorplan
stage_save floorplan
