set partition_views 1
source flow/stage.tcl
source flow/corners.tcl

set folder [expr {[info exists ::env(RC_DIR)] ? $::env(RC_DIR) : "$build/$level/rc_correlation"}]
set spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "$build/$level/eco/$level.spef"}]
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
    line [format "%-18s %-64s %-16s %s" $name $figure $bar $result]
    if {$result eq "FAIL"} { incr ::failed }
}

proc percent {estimate extracted} { expr {100.0 * ($estimate / $extracted - 1.0)} }

# inputs
set odb $build/$level/eco/$level.odb
foreach file [list $odb $spef] {
    if {![file readable $file]} { read_fail "cannot read $file" }
}
if {[catch {stage_open eco} message]} { read_fail "cannot open $odb: $message" }
line "rc correlation of $level at SS: $odb"
line "estimate: estimate_parasitics -placement, extracted: $spef"

# extracted view
# The first read of the SPEF is checked on its own, because the timer passes over a net
# that it cannot find with only a warning.
if {[catch {tee -variable messages [list read_spef $spef]} message]} { read_fail "cannot read $spef: $message" }
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $messages]
if {[llength $complaints]} {
    read_fail "$spef does not fit the database:\n[join [lrange $complaints 0 9] \n]"
}
tree_constraints [list read_spef $spef]

# nets
# Only nets with a driver and a load count. Clock nets are those with a clock pin of the
# timer on them.
set nets {}
set clock_nets {}
set bare {}
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    set name [get_full_name $net]
    lappend nets $net
    foreach pin $pins {
        if {[sta::is_clock $pin]} { dict set clock_nets $name 1; break }
    }
    # A net without parasitics keeps the bare pin load, so no wire capacitance at all.
    set wire [get_property $net wire_capacitance]
    if {$wire <= 0.0} { lappend bare $name }
    dict set extracted_wire $name $wire
    dict set pin_cap $name [get_property $net pin_capacitance]
}
if {![llength $nets]} { read_fail "no net with a driver and a load in $odb" }
if {[llength $bare]} {
    read_fail "[llength $bare] nets have no parasitics in $spef, such as [lrange $bare 0 9]"
}

# worst setup endpoints
proc path_figures {path} {
    set arrival [get_property $path arrival]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    list $arrival [expr {$arrival - $start}]
}
set endpoint_count 100
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set paths [lsort -real -index 1 [lmap path $paths { list $path [get_property $path slack] }]]
set paths [lrange $paths 0 $endpoint_count-1]
if {![llength $paths]} { read_fail "no setup endpoint timed on the extracted parasitics" }
set endpoints {}
foreach entry $paths {
    set path [lindex $entry 0]
    set pin [get_property $path endpoint]
    lappend endpoints $pin
    dict set extracted_path [get_full_name $pin] [path_figures $path]
}
set extracted_wns [worst_slack -max]

# estimated view
tree_constraints {estimate_parasitics -placement}
foreach net $nets {
    dict set estimated_wire [get_full_name $net] [get_property $net wire_capacitance]
}
set untimed {}
foreach pin $endpoints {
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {$path eq ""} { lappend untimed [get_full_name $pin]; continue }
    dict set estimated_path [get_full_name $pin] [path_figures $path]
}
if {[llength $untimed]} {
    read_fail "[llength $untimed] endpoints not timed on the estimate, such as [lrange $untimed 0 9]"
}
set estimated_wns [worst_slack -max]

# capacitance
set sums {}
foreach kind {signal clock} { dict set sums $kind {0.0 0.0 0.0} }
set spread {}
set spread_floor 2.0
foreach net $nets {
    set name [get_full_name $net]
    set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
    set estimate [dict get $estimated_wire $name]
    set extract [dict get $extracted_wire $name]
    lassign [dict get $sums $kind] estimate_sum extract_sum pin_sum
    dict set sums $kind [list [expr {$estimate_sum + $estimate}] [expr {$extract_sum + $extract}] \
        [expr {$pin_sum + [dict get $pin_cap $name]}]]
    if {$kind eq "signal" && $extract > $spread_floor} {
        lappend spread [expr {abs($estimate / $extract - 1.0)}]
    }
}
if {![llength $spread]} { read_fail "no signal net above $spread_floor fF of extracted wire" }

line ""
line [format "%-18s %-64s %-16s %s" item figure bar result]
lassign [dict get $sums signal] estimate_sum extract_sum pin_sum
set deviation [percent $estimate_sum $extract_sum]
item signal_wire_cap [format "%d nets, %.1f fF estimated, %.1f fF extracted, %+.1f%%" \
    [expr {[llength $nets] - [dict size $clock_nets]}] $estimate_sum $extract_sum $deviation] \
    "within 10%" [expr {abs($deviation) <= 10.0 ? "PASS" : "FAIL"}]
item signal_net_cap [format "with %.1f fF of pins, %.1f fF against %.1f fF, %+.1f%%" $pin_sum \
    [expr {$estimate_sum + $pin_sum}] [expr {$extract_sum + $pin_sum}] \
    [percent [expr {$estimate_sum + $pin_sum}] [expr {$extract_sum + $pin_sum}]]] report ""
lassign [dict get $sums clock] estimate_sum extract_sum
item clock_wire_cap [format "%d nets, %.1f fF estimated, %.1f fF extracted, %+.1f%%" \
    [dict size $clock_nets] $estimate_sum $extract_sum [percent $estimate_sum $extract_sum]] report ""
set spread [lsort -real $spread]
set median [lindex $spread [expr {[llength $spread] / 2}]]
set high [lindex $spread [expr {int(ceil(0.9 * [llength $spread])) - 1}]]
item net_spread [format "%d nets over %.0f fF, |est/ext-1| median %.1f%%, 90th %.1f%%" \
    [llength $spread] $spread_floor [expr {100.0 * $median}] [expr {100.0 * $high}]] report ""

# path delay
# Two thirds of the worst endpoints start at an input port with 500 to 600 ps of budget,
# which dilutes the arrival. The data path from the start point is judged as well.
set deviations {arrival {} delay {}}
set worst {arrival {0.0 ""} delay {0.0 ""}}
foreach pin $endpoints {
    set name [get_full_name $pin]
    foreach kind {arrival delay} estimate [dict get $estimated_path $name] extract [dict get $extracted_path $name] {
        set deviation [expr {abs($estimate / $extract - 1.0)}]
        dict lappend deviations $kind $deviation
        if {$deviation >= [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $deviation $name] }
    }
}
set count [llength $endpoints]
foreach kind {arrival delay} label {data_arrival data_path_delay} {
    set mean [expr {100.0 * [tcl::mathop::+ {*}[dict get $deviations $kind]] / $count}]
    item $label [format "%d endpoints, |est/ext-1| mean %.1f%%, worst %.1f%%" $count $mean \
        [expr {100.0 * [lindex [dict get $worst $kind] 0]}]] "mean within 10%" [expr {$mean <= 10.0 ? "PASS" : "FAIL"}]
}
item worst_slack [format "%.1f ps estimated, %.1f ps extracted, %+.1f ps" $estimated_wns $extracted_wns \
    [expr {$estimated_wns - $extracted_wns}]] report ""
line ""
line "worst arrival at [lindex [dict get $worst arrival] 1], worst data path at [lindex [dict get $worst delay] 1]"
line "$failed items failed"
close $out
exit [expr {$failed > 0}]
