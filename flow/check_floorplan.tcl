set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set tech_tcl [expr {[info exists ::env(TECH_TCL)] ? $::env(TECH_TCL) : "$build/tech/tech.tcl"}]
set flow [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set failed 0

proc item {name figure pass {faults {}}} {
    puts [format "%-18s %-64s %s" $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
    foreach fault [lrange $faults 0 9] { puts "    $fault" }
    if {[llength $faults] > 10} { puts "    and [expr {[llength $faults] - 10}] more" }
    if {!$pass} { incr ::failed }
}

proc give_up {message} {
    item read $message 0
    puts "floorplan check of $::level: cannot run"
    exit 1
}

# targets by level
# Only map_lane has its pins and chains planned so far. The top routes one layer higher.
set targets {
    map_lane {
        macro fakeram7_256x32 macros 8 chains 8 chain_limit 500 clock clk top_layer M6
        west host_* east dac_* side_layers {west {M4 M6} east {M4 M6} south M5}
    }
    gondel_map {top_layer M7}
}
if {![dict exists $targets $level]} { give_up "no targets for level '$level' (set LEVEL)" }
set target [dict get $targets $level]
foreach key {macro chains west} {
    if {![dict exists $target $key]} { give_up "no floorplan or scan targets for $level yet" }
}

# placed layout
# Without a DEF named, the latest stage from scan stitching on is taken, as long as it is
# not older than the one before it, so that a stale later stage is never checked.
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    set def $::env(DEF)
} else {
    set def ""
    foreach stage {stitch repair dplace cts route} {
        set candidate $build/$level/$stage/$level.def
        if {![file exists $candidate]} break
        if {$def ne "" && [file mtime $candidate] < [file mtime $def]} break
        set def $candidate
    }
    if {$def eq ""} { give_up "no stitched layout in $build/$level/stitch" }
}
if {![file readable $def]} { give_up "cannot read $def" }
if {![file readable $tech_tcl]} { give_up "cannot read $tech_tcl (make tech)" }
puts "floorplan check of $level: $def"

source $tech_tcl
if {[catch {
    read_lef $tech_tech_lef
    foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
    read_def $def
} message]} {
    give_up "reading $def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { give_up "$def holds no design $level" }
set tech [ord::get_db_tech]

proc um {dbu} { format %.3f [ord::dbu_to_microns $dbu] }
proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# core, from the rows
set rows [$block getRows]
if {![llength $rows]} { give_up "$def has no rows" }
set core [box_of [lindex $rows 0]]
foreach row $rows {
    lassign [box_of $row] x0 y0 x1 y1
    set core [list [expr {min([lindex $core 0], $x0)}] [expr {min([lindex $core 1], $y0)}] \
                   [expr {max([lindex $core 2], $x1)}] [expr {max([lindex $core 3], $y1)}]]
}
lassign $core core_x0 core_y0 core_x1 core_y1

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# utilization
# A placed partition has not yet had timing repair, port buffers or its clock tree, which
# the floorplan allows about a tenth of the cell area for, so it sits up to 3 points under
# the 53% routed target. Below 45% the core is larger than that growth explains. Above 58%
# the routed partition would pass 60%, more than the stripes were sized to route on M6.
set low 45.0
set high 58.0
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $used / $core_area}]
item utilization [format "%.1f%% of %.1f um2 core (band %.0f to %.0f%%)" $utilization \
    [expr {$core_area / 1e6}] $low $high] [expr {$utilization >= $low && $utilization <= $high}]

# macros
set count [llength $macros]
set names [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]]
item macro_count "$count $names (target [dict get $target macros] [dict get $target macro])" \
    [expr {$count == [dict get $target macros] && $names eq [dict get $target macro]}]

set faults {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "[$inst getName] is [$inst getOrient]" }
}
item macro_orientation "[llength $faults] of $count rotated (R0, MX, MY, R180 only)" \
    [expr {![llength $faults]}] $faults

# The manufacturing grid is 1 nm here, so the signal pins are also held to their tracks,
# which the floorplan snaps the SRAMs for.
set grid [$tech getManufacturingGrid]
set faults {}
foreach inst $macros {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name at [um $x] [um $y] is off the [um $grid] um grid" }
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL"} { lappend faults "no [$layer getName] tracks for $name"; break }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [[$term getBBox] yCenter]
            set lines [$tracks getGridY]
        } else {
            set centre [[$term getBBox] xCenter]
            set lines [$tracks getGridX]
        }
        if {[lsearch -sorted -integer $lines $centre] < 0} {
            lappend faults "$name pin [$mterm getName] off the [$layer getName] tracks"
        }
    }
}
item macro_grid "[llength $faults] faults (grid [um $grid] um, pins on tracks)" [expr {![llength $faults]}] $faults

set faults {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {![$inst isPlaced]} { lappend faults "[$inst getName] is not placed"; continue }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend faults "[$inst getName] ([um $x0] [um $y0] [um $x1] [um $y1]) leaves the core"
    }
}
item macro_core "[llength $faults] outside the core" [expr {![llength $faults]}] $faults

set faults {}
foreach first $macros {
    foreach second [lrange $macros [lsearch $macros $first]+1 end] {
        if {[overlap [box_of $first] [box_of $second]]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}
item macro_overlap "[llength $faults] overlapping pairs" [expr {![llength $faults]}] $faults

# keep-outs
# The halo is a variable of the floorplan script, which hands it to the tap and power grid
# commands only, so it is read from the script's text.
set halo ""
set floorplan_script $flow/$level/floorplan.tcl
if {[file readable $floorplan_script]} {
    set channel [open $floorplan_script]
    regexp -line {^\s*set\s+halo\s+([0-9.]+)\s*$} [read $channel] -> halo
    close $channel
}
if {$halo eq ""} {
    item keepout "no 'set halo' value in $floorplan_script" 0
} else {
    set reach [ord::microns_to_dbu $halo]
    set zones [lmap inst $macros {
        lassign [box_of $inst] x0 y0 x1 y1
        list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}] [$inst getName]
    }]
    set faults {}
    foreach inst $cells {
        if {![$inst isPlaced]} { lappend faults "[$inst getName] is not placed"; continue }
        set box [box_of $inst]
        foreach zone $zones {
            if {[overlap $box $zone]} {
                lappend faults "[$inst getName] at [um [lindex $box 0]] [um [lindex $box 1]] inside the halo of [lindex $zone 4]"
            }
        }
    }
    # Global placement leaves some cells on the SRAMs for legalization to clear, so the figure
    # tells whether the layout is legalized yet.
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_y {}
    foreach row $rows { dict set row_y [lindex [$row getOrigin] 1] 1 }
    set loose 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        if {![dict exists $row_y $y] || ($x - $core_x0) % $site_width} { incr loose }
    }
    set state [expr {$loose ? "$loose cells not legalized" : "legalized"}]
    item keepout "[llength $faults] of [llength $cells] cells on a macro or in its $halo um halo ($state)" \
        [expr {![llength $faults]}] $faults
}

# pins
proc pin_shapes {port} {
    set shapes {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return $shapes
}
proc shape_side {shape} {
    set die [[ord::get_db_block] getDieArea]
    lassign $shape x0 y0 x1 y1
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    return inside
}
proc wanted_side {name} {
    global target
    if {[string match [dict get $target west] $name]} { return west }
    if {[string match [dict get $target east] $name]} { return east }
    return south
}

set side_faults {}
set layer_faults {}
set counts {west 0 east 0 south 0}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set shapes [pin_shapes $port]
    if {![llength $shapes]} { lappend side_faults "$name has no pin shape"; continue }
    set expected [wanted_side $name]
    foreach shape $shapes {
        set side [shape_side $shape]
        set layer [lindex $shape 4]
        if {$side ne $expected} { lappend side_faults "$name on the $side edge, not $expected" }
        if {$layer ni [dict get $target side_layers $expected]} {
            lappend layer_faults "$name on $layer, not [join [dict get $target side_layers $expected] { or }]"
        }
    }
    dict incr counts $expected
}
item pin_sides [format "%d west, %d east, %d south, %d misplaced" [dict get $counts west] \
    [dict get $counts east] [dict get $counts south] [llength $side_faults]] [expr {![llength $side_faults]}] $side_faults
item pin_layers "[llength $layer_faults] off their layers (west, east M4/M6, south M5)" \
    [expr {![llength $layer_faults]}] $layer_faults

# Lane 0 is at the north, so dac_code must fall from north to south bit by bit.
set faults {}
set bits 0
set last_y ""
while {[set port [$block findBTerm "dac_code\[$bits\]"]] ne "NULL"} {
    set box [$port getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$last_y ne "" && $y >= $last_y} { lappend faults "dac_code\[$bits\] at [um $y] is not south of bit [expr {$bits - 1}]" }
    set last_y $y
    incr bits
}
if {!$bits} { lappend faults "no dac_code port" }
item dac_order "$bits bits, [llength $faults] out of order" [expr {![llength $faults]}] $faults

set faults {}
set clock_port [$block findBTerm [dict get $target clock]]
if {$clock_port eq "NULL"} {
    lappend faults "no port [dict get $target clock]"
    set offset inf
} else {
    set die [$block getDieArea]
    set box [$clock_port getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$block getDbUnitsPerMicron]}]
    if {$offset > 1.0} { lappend faults "[dict get $target clock] is [format %.2f $offset] um from the centre of the south edge" }
}
item clock_pin [format "%s %.2f um from the south edge centre (at most 1 um)" [dict get $target clock] $offset] \
    [expr {![llength $faults]}] $faults

# scan chains
proc storage {inst} {
    regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]
}
proc one_input_cell {inst} {
    set inputs [lmap term [$inst getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}
    }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
    }
    return ""
}

# Scan inputs and ports that a net reaches directly or through buffers and inverters, which
# timing repair may put into a chain.
proc scan_loads {net} {
    set found {}
    set frontier [list $net]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
            }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[storage $inst] && [[$term getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {![storage $inst] && [one_input_cell $inst] ne "" && [set out [output_net $inst]] ne ""} {
                    lappend next $out
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Source of a clock pin, back through buffers, inverters and clock gates.
proc clock_root {net} {
    global roots
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists roots($net)]} { return [set roots($start) $roots($net)] }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [set roots($start) [$port getName]] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return [set roots($start) "undriven [$net getName]"] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        } else {
            set input [one_input_cell $inst]
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return [set roots($start) "[$inst getName]/[[$driver getMTerm] getName]"]
        }
        set net [$input getNet]
    }
    return [set roots($start) "a loop at [$net getName]"]
}

# Spare cells stay off the chains and the clock trees.
set flops [lmap inst $cells { expr {[storage $inst] && ![string match spare_* [$inst getName]] ? $inst : [continue]} }]
set gates [llength [lmap inst $cells { expr {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]} }]]
set chains [dict get $target chains]
set chain_faults {}
set end_faults {}
set clock_faults {}
set on_chain {}
set lengths {}
set first_stages 0
foreach inst $flops {
    if {[regexp {sync[^.]*\.stage\[0\]} [$inst getName]]} { incr first_stages }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output "scan_out\[$chain\]"
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] is missing or unconnected"
        lappend lengths 0
        continue
    }
    set net [$input getNet]
    set members {}
    set last ""
    while {1} {
        set loads [scan_loads $net]
        set next [lsearch -all -inline -index 0 $loads flop]
        set reached [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $loads port] {scan_out\[*}]
        if {[llength $next] > 1} {
            lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
            break
        }
        if {[llength $next] == 1} {
            if {[llength $reached]} {
                lappend chain_faults "chain $chain reaches [lindex $reached 0 1] before its end"
            }
            set inst [lindex $next 0 1]
            if {[dict exists $on_chain $inst]} {
                lappend chain_faults "chain $chain meets [$inst getName] again, first seen on chain [dict get $on_chain $inst]"
                break
            }
            dict set on_chain $inst $chain
            lappend members $inst
            set last $inst
            set net [output_net $inst]
            if {$net eq ""} { lappend chain_faults "chain $chain stops at [$inst getName], whose output is open"; break }
            continue
        }
        if {[list port $output] ni $reached} {
            lappend chain_faults "chain $chain ends at [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] without reaching $output"
        }
        break
    }
    lappend lengths [llength $members]
    if {$last ne "" && [regexp {sync[^.]*\.stage\[0\]} [$last getName]]} {
        lappend end_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    set chain_roots {}
    foreach inst $members {
        set term [$inst findITerm CLK]
        set root [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? "no clock" : [clock_root [$term getNet]]}]
        dict set chain_roots $root 1
        if {$root ne [dict get $target clock]} { lappend clock_faults "[$inst getName] on chain $chain is clocked from $root" }
    }
    if {[dict size $chain_roots] > 1} { lappend clock_faults "chain $chain mixes [dict keys $chain_roots]" }
}
set port_names [lmap port [$block getBTerms] { $port getName }]
foreach direction {in out} {
    set count [llength [lsearch -all -regexp $port_names "^scan_$direction\\\["]]
    if {$count != $chains} { lappend chain_faults "$count scan_$direction ports, $chains planned" }
}
item scan_chains "[llength $lengths] chains, [llength $chain_faults] faults (target $chains, scan_in to scan_out)" \
    [expr {![llength $chain_faults]}] $chain_faults

set limit [dict get $target chain_limit]
set longest [tcl::mathfunc::max 0 {*}$lengths]
item scan_length "longest $longest flops, lengths [join $lengths { }] (at most $limit)" [expr {$longest <= $limit && $longest > 0}]

set faults [lmap inst $flops { expr {[dict exists $on_chain $inst] ? [continue] : "[$inst getName] ([[$inst getMaster] getName]) is on no chain"} }]
item scan_coverage "[dict size $on_chain] of [llength $flops] flops on a chain" [expr {![llength $faults] && [llength $flops]}] $faults

item scan_clock "[dict size $on_chain] chained flops from [dict get $target clock], $gates clock gates, [llength $clock_faults] faults" \
    [expr {![llength $clock_faults]}] $clock_faults

item scan_ends "[llength $end_faults] chains end on a synchronizer first stage ($first_stages in the level)" \
    [expr {![llength $end_faults]}] $end_faults

# routing layers
# The layers are set in the stage scripts, shared and of the level, and are not kept in the
# DEF, so the scripts themselves are read.
proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { return "" }
    $layer getRoutingLevel
}
set top_layer [dict get $target top_layer]
set limit [layer_level $top_layer]
set scripts [lsort [concat [glob -nocomplain $flow/*.tcl] [glob -nocomplain $flow/$level/*.tcl]]]
set scripts [lmap script $scripts { expr {[string match check_* [file tail $script]] ? [continue] : $script} }]
set faults {}
set settings 0
set highest ""
foreach script $scripts {
    set channel [open $script]
    set lines [split [read $channel] \n]
    close $channel
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*#} $line]} continue
        set where "[file tail [file dirname $script]]/[file tail $script]:$number"
        if {[regexp {\mset_routing_layers\M(.*)$} $line -> options]} {
            incr settings
            set ranges [regexp -all -inline {(-signal|-clock)\s+(\S+)} $options]
            if {![llength $ranges]} { lappend faults "$where sets no -signal or -clock range" }
            foreach {-> kind range} $ranges {
                set upper [lindex [split $range -] end]
                set value [layer_level $upper]
                if {$value eq ""} { lappend faults "$where: cannot read the range $range"; continue }
                if {$highest eq "" || $value > [layer_level $highest]} { set highest $upper }
                if {$value > $limit} { lappend faults "$where routes $kind up to $upper" }
            }
        }
        if {[regexp {(?:-top_routing_layer|-max_routing_layer|MAX_ROUTING_LAYER)\s*=?\s*(\S+)} $line -> upper]} {
            incr settings
            set value [layer_level $upper]
            if {$value eq "" || $value > $limit} { lappend faults "$where routes up to $upper" }
        }
    }
}
if {!$settings} { lappend faults "no routing layer setting in [llength $scripts] scripts of $flow" }
item routing_layers "layer settings: $settings in [llength $scripts] scripts, highest $highest (at most $top_layer)" \
    [expr {![llength $faults]}] $faults

if {$failed} {
    puts "floorplan check of $level: failed items: $failed"
    exit 1
}
puts "floorplan check of $level: every item PASS"
exit 0
