source flow/stage.tcl

read_verilog $build/$level/synth/synth.v
link_design $level
stage_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# netlist as synthesized
set srams {}
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set cell_area [expr {$cell_area + [um2 $master]}]
    if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [um2 $twin] - [um2 $master]}]
    }
}
set groups [llength $srams]
if {$groups != 8} { stage_fail "expected 8 codebook SRAMs, found $groups" }
set sram [[lindex $srams 0] getMaster]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set macro_area [expr {$groups * [um2 $sram]}]
set port_names [lmap port [$block getBTerms] { $port getName }]
set host_bits [expr {[llength [lsearch -all $port_names host_data*]] / $groups}]
set dac_bits [expr {[llength [lsearch -all $port_names dac_code*]] / $groups}]

# height
# Two rows of SRAMs with a routing channel between them. Each SRAM obstructs all of M4, and
# wide M4 needs 0.072 um to any other metal, so rows 0.048 um apart left a spacing marker
# under every SRAM pair. The channel holds both halos (2 x 0.54 um), so that no row of cells
# fits in it and the pins next to it are reached on M4 like the rest, and is a whole number
# of M4 pin pitches (23 x 0.048 um), so that both rows stay on the pin grid.
set tap_master [$db findMaster $tech_tap_cell]
set site [$tap_master getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set pin_grid 0.048
set halo 0.54
set sram_gap [expr {ceil(2 * $halo / $pin_grid) * $pin_grid}]
set rows [expr {int([snap [expr {2 * $sram_height + $sram_gap + $pin_grid}] $row_height] / $row_height + 0.5)}]
set core_height [expr {$rows * $row_height}]
set stripe 10.5

# width
# Repair, port buffers and the clock tree add about a tenth to the cell area. Every row piece
# gets a tap at each end and the long ones two more inside, about 10 a row.
set utilization 0.53
set growth 1.10
set tap_area [expr {$rows * 10 * [um2 $tap_master]}]
set planned_area [expr {($cell_area + $scan_area) * $growth + $tap_area + $macro_area}]
set derived_width [snap [expr {$planned_area / $utilization / $core_height}] 0.432]
# The outline was fixed at RTL freeze and is the chip slot of every release and speed grade
# (doc/plan.rst, Outline). The derivation checks that the planned cells fit it: a netlist of
# another grade that needs more than 55% of the released core stops here.
set core_width 107.568
if {$planned_area / $core_width / $core_height > 0.55} {
    stage_fail [format "planned %.1f um2 needs a core %.3f um wide, over 55%% of the released %.3f um" \
        $planned_area $derived_width $core_width]
}

# outline
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tech_platform/openRoad/make_tracks.tcl
source flow/$level/layers.tcl

set outline [open $reports/floorplan_outline.txt w]
puts $outline [format "cells as synthesized      %8.1f um2" $cell_area]
puts $outline [format "scan flop swap            %8.1f um2" $scan_area]
puts $outline [format "growth for repair         x %.2f" $growth]
puts $outline [format "taps (estimate)           %8.1f um2" $tap_area]
puts $outline [format "SRAMs (%d)                 %8.1f um2" $groups $macro_area]
puts $outline [format "planned total             %8.1f um2" $planned_area]
puts $outline [format "core %.3f x %.3f um (%d rows) = %.1f um2, %.1f%% planned" \
    $core_width $core_height $rows [expr {$core_width * $core_height}] \
    [expr {100 * $planned_area / $core_width / $core_height}]]
puts $outline [format "derived core width %.3f um, released %.3f um" $derived_width $core_width]
puts $outline [format "die  %.3f x %.3f um" $die_width $die_height]
close $outline

# group of each SRAM
# The group is the host_data field that feeds the SRAM's address, traced back through the
# input register and the address multiplexer.
proc sram_group {sram} {
    set frontier [lmap term [$sram getITerms] {
        expr {[string match addr_in* [[$term getMTerm] getName]] ? $term : [continue]}
    }]
    set seen {}
    set votes {}
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach term $frontier {
            set net [$term getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach port [$net getBTerms] {
                if {[regexp {^host_data\[(\d+)\]$} [$port getName] -> bit]} {
                    dict incr votes [expr {$bit / $::host_bits}]
                }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] ni {CLK clk}} { lappend next $input }
                }
            }
        }
        set frontier $next
    }
    if {![dict size $votes]} { stage_fail "no host_data field reaches the address of [$sram getName]" }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

# codebook SRAMs
# Two rows of four at the west, groups 0 to 3 in the north row and 4 to 7 in the south row.
# In each facing pair an MY copy turns its pins east to an R0 copy across a shared channel,
# where the read data is captured. West of them lies a strip for the host input registers,
# one scan flop a host port at half density.
set channel 4.0
set input_flop [um2 [$db findMaster SDFHx1_ASAP7_75t_L]]
set strip [expr {[llength [lsearch -all $port_names host_*]] * $input_flop / 0.5 / $core_height}]
set strip [snap [expr {$strip + $halo + 2 * [um [$tap_master getWidth]]}] 0.432]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set south_y [snap $core_y0 $pin_grid]
set north_y [snap [expr {$south_y + $sram_height + $sram_gap}] $pin_grid]
set column_x {}
set x [expr {$core_x0 + $strip}]
foreach step [list $channel $halo $channel 0] {
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    lappend column_x $x
    set x [expr {$x + $sram_width + $step}]
}
set orients {MY R0 MY R0}
set logic_width [expr {$core_x1 - $x}]
if {$logic_width < 40} { stage_fail "core too narrow: $logic_width um east of the SRAMs" }

foreach inst $srams {
    set group [sram_group $inst]
    if {[info exists placed($group)]} { stage_fail "SRAMs [$inst getName] and $placed($group) both serve group $group" }
    set placed($group) [$inst getName]
    set column [expr {$group % 4}]
    set y [expr {$group < 4 ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
        -orientation [lindex $orients $column]
    $inst setPlacementStatus FIRM
    puts [format "group %d: %s at %.3f %.3f %s" $group [$inst getName] \
        [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [$inst getOrient]]
}
check_macros

# read-data capture registers
# The flops that take an SRAM's read data straight from its pins are held in the channel in
# front of them, by an inclusive region for each channel and SRAM row. Left free, the placer
# drew them 20 to 40 um east towards the encoder, over the SRAMs.
proc capture_flops {sram} {
    set flops {}
    foreach term [$sram getITerms] {
        if {![string match rd_out* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} { lappend flops [$load getInst] }
        }
    }
    return $flops
}
foreach {first second} [list 0 1 2 3 4 5 6 7] {
    set west [[[$block findInst $placed($first)] getBBox] xMax]
    set east [[[$block findInst $placed($second)] getBBox] xMin]
    set box [[$block findInst $placed($first)] getBBox]
    set region [odb::dbRegion_create $block channel_$first$second]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west [$box yMin] $east [$box yMax]
    set group [odb::dbGroup_create $region channel_$first$second]
    set members 0
    foreach group_index [list $first $second] {
        foreach flop [capture_flops [$block findInst $placed($group_index)]] {
            $group addInst $flop
            incr members
        }
    }
    puts "channel of groups $first and $second: $members capture flops"
}

# taps
tapcell -distance 25 -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell \
    -halo_width_x $halo -halo_width_y $halo

check_taps 30

# placement density
# The cells are spread at about their mean density over the rows, so that the registers of
# each group stay in its stripe between its host and DAC pins. Packed at 0.6 they gathered
# in a third of the rows, and over 500 flops fell into one stripe.
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [um [[$row getBBox] getDX]] * [um [[$row getBBox] getDY]]}]
}
set tap_count [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_WELLTAP" ? $inst : [continue]}
}]]
set free_area [expr {$row_area - $tap_count * [um2 $tap_master]}]
set density [format %.2f [expr {($cell_area + $scan_area) / $free_area + 0.05}]]
odb::dbDoubleProperty_create $block placement_density $density
puts "placement density $density"

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps cross every 8.36 um SRAM at least once, over its M4 supply pins. The rails of the
# 2.9 um row pieces in the channels between SRAM columns must be fed from both ends. At a
# 2.7 um pitch a clock root buffer at the far end of such a rail drew its current along
# 2.5 um of M2, and the drop read 0.61% against 0.5%, so the pitch is 1.35 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name codebook -macro -cells [$sram getName] -voltage_domains CORE -halo $halo
add_pdn_connect -grid codebook -layers {M4 M5}
pdngen

# pins
# Host bits enter at the west and DAC codes leave at the east, each group in its own stripe,
# alternating M4 and M6. An M6 pin that would meet a supply strap goes to M4.
set supply_bands {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                lappend supply_bands [list [um [$box yMin]] [um [$box yMax]]]
            }
        }
    }
}
proc edge_layer {preferred y} {
    if {$preferred eq "M6"} {
        foreach band $::supply_bands {
            if {$y > [lindex $band 0] - 0.15 && $y < [lindex $band 1] + 0.15} { return M4 }
        }
    }
    return $preferred
}
proc on_track {layer y} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridY]
    set index [lsearch -sorted -integer -bisect $tracks [ord::microns_to_dbu $y]]
    set index [expr {max(0, $index)}]
    um [lindex $tracks $index]
}
proc edge_pin {name side y preferred} {
    set layer [edge_layer $preferred $y]
    set x [expr {$side eq "west" ? 0 : $::die_width}]
    place_pin -pin_name $name -layer $layer -location [list $x [on_track $layer $y]] -force_to_die_boundary
}

for {set group 0} {$group < $groups} {incr group} {
    set top [expr {$core_y1 - $group * $stripe}]
    for {set bit 0} {$bit < $host_bits} {incr bit} {
        set y [expr {$top - ($bit + 0.5) * $stripe / $host_bits}]
        edge_pin "host_data\[[expr {$host_bits * $group + $bit}]\]" west $y [lindex {M4 M6} [expr {$bit % 2}]]
    }
    for {set bit 0} {$bit < $dac_bits} {incr bit} {
        set y [expr {$top - ($bit + 0.5) * $stripe / $dac_bits}]
        edge_pin "dac_code\[[expr {$dac_bits * $group + $bit}]\]" east $y [lindex {M4 M6} [expr {$bit % 2}]]
    }
}
set middle [expr {$core_y1 - 4 * $stripe}]
edge_pin host_valid west $middle M4
edge_pin host_ready west $middle M6
edge_pin dac_valid east $middle M4

# Configuration of the SRAMs leaves the south edge below them, the table and tap ports
# east of the clock, and clock, reset, enable and scan around the middle.
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
set sram_east [expr {[lindex $column_x 3] + $sram_width}]
set_io_pin_constraint -region bottom:$core_x0-$sram_east \
    -pin_names [get_ports {cfg_cb_*}]
set_io_pin_constraint -region bottom:[expr {$centre - 12}]-[expr {$centre + 12}] \
    -pin_names [get_ports {rst_n cfg_enable scan_*}]
set_io_pin_constraint -region bottom:[expr {$centre + 12}]-$core_x1 \
    -pin_names [get_ports {cfg_amp_* tap_*}]
place_pins -hor_layers M4 -ver_layers M5

# Every pin must sit on its edge, each host and DAC bit inside its group's stripe and the DAC
# codes in lane order from the north.
set faults {}
set last_y inf
for {set bit 0} {$bit < $dac_bits * $groups} {incr bit} {
    set port [$block findBTerm "dac_code\[$bit\]"]
    set y [um [[$port getBBox] yCenter]]
    if {$y >= $last_y} { lappend faults "dac_code\[$bit\] out of lane order" }
    set last_y $y
}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getBPins] eq "" || [[lindex [$port getBPins] 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
        lappend faults "$name is not placed"
        continue
    }
    set side [pin_side $port]
    set y [um [[$port getBBox] yCenter]]
    set expected south
    if {[regexp {^host_data\[(\d+)\]$} $name -> bit]} {
        set expected west
        set group [expr {$bit / $host_bits}]
    } elseif {[regexp {^dac_code\[(\d+)\]$} $name -> bit]} {
        set expected east
        set group [expr {$bit / $dac_bits}]
    } elseif {[string match host_* $name]} {
        set expected west
    } elseif {[string match dac_* $name]} {
        set expected east
    }
    if {$side ne $expected} { lappend faults "$name on the $side edge, not $expected" }
    if {[regexp {^(host_data|dac_code)\[} $name]} {
        set top [expr {$core_y1 - $group * $stripe}]
        if {$y > $top || $y < $top - $stripe} { lappend faults "$name outside the stripe of group $group" }
    }
}
set clock_x [um [[[$block findBTerm clk] getBBox] xCenter]]
if {abs($clock_x - $centre) > 1.0} { lappend faults "clk at $clock_x um, not at the centre $centre um" }
if {[llength $faults]} { stage_fail "pins misplaced:\n[join [lrange $faults 0 19] \n]" }
puts "pins: [llength [$block getBTerms]] on their edges and stripes"

check_supplies
report_stage floorplan
stage_save floorplan
