set partition_views 1
source flow/stage.tcl
source flow/corners.tcl

set folder [expr {[info exists ::env(RC_DIR)] ? $::env(RC_DIR) : "$build/$level/rc_correlation"}]
set spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "$build/$level/eco/$level.spef"}]
set path_count [expr {[info exists ::env(RC_PATHS)] ? $::env(RC_PATHS) : 200}]
file mkdir $folder
set out [open $folder/rc_correlation.txt w]

proc line {text} {
    puts $text
    puts $::out $text
}

proc read_fail {message} {
    puts $::out "ERROR: $message"
    close $::out
    stage_fail $message
}

set failed 0
proc item {name figure bar result} {
    line [format "%-20s %-100s %-17s %s" $name $figure $bar $result]
    if {$result eq "FAIL"} { incr ::failed }
}

proc percent {estimate extracted} { expr {100.0 * ($estimate / $extracted - 1.0)} }

# mean and 90th percentile of |estimate/extracted - 1|, in percent
proc spread {pairs} {
    set deviations [lsort -real [lmap pair $pairs { expr {100.0 * abs([lindex $pair 0] / [lindex $pair 1] - 1.0)} }]]
    set count [llength $deviations]
    list [expr {[tcl::mathop::+ {*}$deviations] / $count}] [lindex $deviations [expr {int(ceil(0.9 * $count)) - 1}]]
}

# inputs
set odb $build/$level/eco/$level.odb
foreach file [list $odb $spef] {
    if {![file readable $file]} { read_fail "cannot read $file" }
}
if {[catch {stage_open eco} message]} { read_fail "cannot open $odb: $message" }
line "rc correlation of $level at SS"
line "database: $odb"
line "extracted: $spef"
if {[info exists placement_rules] && $placement_rules && [info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
    line "estimate: estimate_parasitics -placement with the extraction rules read (placement_rules in flow/$level/layers.tcl)"
}
dict for {kind values} $tech_wire_rc {
    line [format "estimate: estimate_parasitics -placement, set_wire_rc -%s -resistance %s -capacitance %s" \
        $kind [dict get $values resistance] [dict get $values capacitance]]
}

# extracted view
# The first read of the SPEF is checked on its own, because the timer passes over a net
# that it cannot find with only a warning.
if {[catch {tee -variable messages [list read_spef $spef]} message]} { read_fail "cannot read $spef: $message" }
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $messages]
if {[llength $complaints]} {
    read_fail "$spef does not fit the database:\n[join [lrange $complaints 0 9] \n]"
}
tree_constraints [list read_spef $spef]

# routed length by layer
set block [ord::get_db_block]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set segments {}
foreach db_net [$block getNets] {
    set wire [$db_net getWire]
    if {$wire eq "NULL"} continue
    set layers {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        dict incr layers [[$shape getTechLayer] getName] [expr {max($width, $height) - min($width, $height)}]
    }
    dict set segments [string map {\\ {}} [$db_net getName]] $layers
}

# nets
# Only nets with a driver and a load count. Clock nets are those with a clock pin of the
# timer on them. The estimate skips nets held constant by case analysis (the scan enable and
# scan mode trees in the functional mode), which are counted apart.
set nets {}
set bare {}
set constant {}
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $pins] + [llength $ports] < 2} continue
    set name [get_full_name $net]
    # A net without parasitics keeps the bare pin load, so no wire capacitance at all.
    set wire [get_property $net wire_capacitance]
    if {$wire <= 0.0} { lappend bare $name }
    set probe [expr {[llength $pins] ? [lindex $pins 0] : [sta::get_port_pin [lindex $ports 0]]}]
    if {[sta::pin_sim_logic_value $probe] in {0 1}} {
        dict set constant $name $wire
        continue
    }
    set kind signal
    foreach pin $pins {
        if {[sta::is_clock $pin]} { set kind clock; break }
    }
    set fanout [expr {[llength $pins] + [llength $ports] - 1}]
    set length [expr {[dict exists $segments $name] ? [um [tcl::mathop::+ 0 {*}[dict values [dict get $segments $name]]]] : 0.0}]
    dict set nets $name [dict create kind $kind fanout $fanout length $length extracted $wire \
        pins [get_property $net pin_capacitance]]
}
if {![dict size $nets]} { read_fail "no net with a driver and a load in $odb" }
if {[llength $bare]} {
    read_fail "[llength $bare] nets have no parasitics in $spef, such as [lrange $bare 0 9]"
}

# paths
# Register paths run from the launching clock pin, SRAMs included, to the endpoint. An input
# port's budget and its port net are left out: its paths count from the first cell's input.
proc path_class {path} {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set end [get_property $path endpoint]
    set from_port [expr {[llength [get_ports -quiet [get_full_name $start]]] > 0}]
    set to_port [expr {[llength [get_ports -quiet [get_full_name $end]]] > 0}]
    if {$from_port && $to_port} { return "" }
    if {$from_port} { return input }
    if {$to_port} { return output }
    return register
}

proc path_delay {path class} {
    set points [get_property $path points]
    set first [expr {$class eq "input" ? 1 : 0}]
    expr {[get_property $path arrival] - [get_property [lindex $points $first] arrival]}
}

set classes {register input output}
set chosen {}
foreach class $classes { dict set chosen $class {} }
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
foreach entry [lsort -real -index 1 [lmap path $ends { list $path [get_property $path slack] }]] {
    set path [lindex $entry 0]
    set class [path_class $path]
    if {$class eq "" || [llength [dict get $chosen $class]] >= $path_count} continue
    set start [get_property [lindex [get_property $path points] 0] pin]
    dict lappend chosen $class [list [get_full_name $start] [get_full_name [get_property $path endpoint]] \
        [path_delay $path $class]]
}
foreach class $classes {
    if {![llength [dict get $chosen $class]]} { read_fail "no $class path timed on the extracted parasitics" }
}
set extracted_wns [worst_slack -max]
set extracted_clock [mean_clock_arrival clk]

# estimated view
tree_constraints placement_estimate
foreach name [dict keys $nets] {
    dict set nets $name estimated [get_property [get_nets $name] wire_capacitance]
}
proc endpoint_object {name} {
    set object [get_pins -quiet $name]
    expr {[llength $object] ? $object : [get_ports $name]}
}
set path_pairs {}
set untimed {}
foreach class $classes {
    dict set path_pairs $class {}
    foreach entry [dict get $chosen $class] {
        lassign $entry start end extracted
        set path [lindex [find_timing_paths -path_delay max -from [endpoint_object $start] -to [endpoint_object $end]] 0]
        if {$path eq ""} { lappend untimed "$start to $end"; continue }
        dict lappend path_pairs $class [list [path_delay $path $class] $extracted $end]
    }
}
if {[llength $untimed]} {
    read_fail "[llength $untimed] paths not timed on the estimate, such as [lrange $untimed 0 9]"
}
set estimated_wns [worst_slack -max]
set estimated_clock [mean_clock_arrival clk]

# net table for later study
set table [open $folder/nets.tsv w]
puts $table "net\tkind\tfanout\trouted_um\tpin_ff\testimated_ff\textracted_ff"
dict for {name values} $nets {
    puts $table [join [list $name {*}[lmap key {kind fanout length pins estimated extracted} { dict get $values $key }]] \t]
}
close $table

# capacitance
# The total of each class is held to the bar. Per net, |est/ext-1| is stated for nets with at
# least 0.5 fF of extracted wire, below which a few hundredths of a femtofarad decide the ratio.
set floor 0.5
proc band_of {value edges} {
    set band 0
    foreach edge $edges {
        if {$value < $edge} break
        incr band
    }
    return $band
}
set fanout_edges {2 4 9}
set fanout_names {"fanout 1" "fanout 2-3" "fanout 4-8" "fanout 9+"}
set length_edges {10 30 100}
set length_names {"under 10 um" "10-30 um" "30-100 um" "100 um+"}
set groups {}
dict for {name values} $nets {
    set kind [dict get $values kind]
    set keys [list $kind]
    if {$kind eq "signal"} {
        lappend keys "signal [lindex $fanout_names [band_of [dict get $values fanout] $fanout_edges]]"
        lappend keys "signal [lindex $length_names [band_of [dict get $values length] $length_edges]]"
    }
    foreach key $keys {
        dict lappend groups $key [list [dict get $values estimated] [dict get $values extracted]]
    }
}

line ""
line [format "%-20s %-100s %-17s %s" item figure bar result]
set group_order [list signal clock {*}[lmap band $fanout_names { list signal $band }] {*}[lmap band $length_names { list signal $band }]]
foreach key [lmap group $group_order { join $group }] {
    if {![dict exists $groups $key]} continue
    set pairs [dict get $groups $key]
    set estimate_sum [tcl::mathop::+ 0.0 {*}[lmap pair $pairs { lindex $pair 0 }]]
    set extract_sum [tcl::mathop::+ 0.0 {*}[lmap pair $pairs { lindex $pair 1 }]]
    set above [lmap pair $pairs { expr {[lindex $pair 1] >= $floor ? $pair : [continue]} }]
    set deviation [percent $estimate_sum $extract_sum]
    set figure [format "%5d nets, %8.1f fF est, %8.1f fF ext, %+6.1f%%" [llength $pairs] $estimate_sum $extract_sum $deviation]
    if {[llength $above]} {
        lassign [spread $above] mean high
        append figure [format ", %d over %.1f fF: mean %.1f%%, 90th %.1f%%" [llength $above] $floor $mean $high]
    }
    if {$key in {signal clock}} {
        item "${key}_wire_cap" $figure "total within 10%" [expr {abs($deviation) <= 10.0 ? "PASS" : "FAIL"}]
    } else {
        item [string map {{ } _ - _ + plus} $key] $figure report ""
    }
}

item constant_nets [format "%d nets held by case analysis, %.1f fF ext, not estimated" [dict size $constant] \
    [tcl::mathop::+ 0.0 {*}[dict values $constant]]] report ""

# path delay
foreach class $classes label {register_paths input_paths output_paths} {
    set pairs [dict get $path_pairs $class]
    lassign [spread $pairs] mean high
    set worst [lindex [lsort -real -decreasing -index 0 [lmap pair $pairs {
        list [expr {abs([lindex $pair 0] / [lindex $pair 1] - 1.0)}] [lindex $pair 2]
    }]] 0]
    set estimate_sum [tcl::mathop::+ 0.0 {*}[lmap pair $pairs { lindex $pair 0 }]]
    set extract_sum [tcl::mathop::+ 0.0 {*}[lmap pair $pairs { lindex $pair 1 }]]
    item $label [format "%d worst endpoints, |est/ext-1| mean %.1f%%, 90th %.1f%%, total %+.1f%%" [llength $pairs] \
        $mean $high [percent $estimate_sum $extract_sum]] "mean within 10%" [expr {$mean <= 10.0 ? "PASS" : "FAIL"}]
    dict set worst_path $class $worst
}
item clock_insertion [format "clk mean %.1f ps est, %.1f ps ext, %+.1f%%" $estimated_clock $extracted_clock \
    [percent $estimated_clock $extracted_clock]] report ""
item worst_slack [format "%.1f ps est, %.1f ps ext, %+.1f ps" $estimated_wns $extracted_wns \
    [expr {$estimated_wns - $extracted_wns}]] report ""
line ""
foreach class $classes {
    lassign [dict get $worst_path $class] deviation end
    line [format "largest %s path deviation %.1f%% at %s" $class [expr {100.0 * $deviation}] $end]
}

# wire by layer
# The routed length of each class on each layer, with the layer's resistance and capacitance
# per um from the technology set-up, set against the single value that the estimate uses.
line ""
line [format "%-8s %-6s %10s %7s %14s %14s" class layer length_um share r_kohm_per_um c_ff_per_um]
foreach kind {signal clock} {
    set lengths {}
    dict for {name values} $nets {
        if {[dict get $values kind] ne $kind || ![dict exists $segments $name]} continue
        dict for {layer length} [dict get $segments $name] { dict incr lengths $layer $length }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    if {!$total} { read_fail "no routed $kind wire in $odb" }
    set r_sum 0.0
    set c_sum 0.0
    foreach layer [lsort [dict keys $lengths]] {
        set length [dict get $lengths $layer]
        set r [dict get $tech_layer_rc $layer resistance]
        set c [dict get $tech_layer_rc $layer capacitance]
        set r_sum [expr {$r_sum + $r * $length}]
        set c_sum [expr {$c_sum + $c * $length}]
        line [format "%-8s %-6s %10.1f %6.1f%% %14.5g %14.5g" $kind $layer [um $length] \
            [expr {100.0 * $length / $total}] $r $c]
    }
    set extract_sum [tcl::mathop::+ 0.0 {*}[lmap pair [dict get $groups $kind] { lindex $pair 1 }]]
    set estimate_sum [tcl::mathop::+ 0.0 {*}[lmap pair [dict get $groups $kind] { lindex $pair 0 }]]
    set c_set [dict get $tech_wire_rc $kind capacitance]
    line [format "%-8s %-6s %10.1f %7s %14.5g %14.5g  weighted by length" $kind all [um $total] "" \
        [expr {$r_sum / $total}] [expr {$c_sum / $total}]]
    line [format "%-8s set_wire_rc R %.5g, C %.5g; extracted %.5g fF per routed um; estimated length %.1f um" \
        $kind [dict get $tech_wire_rc $kind resistance] $c_set [expr {$extract_sum / [um $total]}] [expr {$estimate_sum / $c_set}]]
}

line ""
line "$failed items failed"
close $out
exit [expr {$failed > 0}]
