proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set build [setting BUILD build]
set tech_tcl [setting TECH_TCL $build/tech/tech.tcl]
set top gondel_map
set partition map_lane
set corner [setting CORNER ""]
if {$corner eq ""} { fail "CORNER names no corner" }
set lower [string tolower $corner]
sta::set_thread_count [setting THREADS 4]

# inputs
# A revision of the top made in metal alone (FLAT_STAGE, such as rev2) is timed from that
# stage's netlist and parasitics.
set stage [setting FLAT_STAGE ""]
set top_netlist [setting TOP_NETLIST [expr {$stage eq "" ? "$build/$top/final/final.v" : "$build/$top/$stage/final.v"}]]
set top_spef [setting TOP_SPEF [expr {$stage eq "" ? "$build/$top/views/${top}_$lower.spef" : "$build/$top/$stage/views/${top}_$lower.spef"}]]
set partition_netlist [setting PARTITION_NETLIST $build/$partition/final/final.v]
set partition_spef [setting PARTITION_SPEF $build/$partition/views/${partition}_$lower.spef]
set folder [setting FLAT_DIR $build/$top/flat]
file mkdir $folder
set report $folder/flat_$lower.txt
set faults {}

source $tech_tcl
if {![info exists tech_lib_files($corner)]} { fail "no corner $corner in $tech_tcl" }
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# spef totals
# Each SPEF gives the total wire capacitance of its nets, which the stitched boundary nets are
# checked against below. A file of the other level is refused by its *DESIGN line.
proc spef_totals {file design} {
    set in [open $file]
    set names {}
    set totals {}
    set ports {}
    set found ""
    set net ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> found]} continue
        if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
            dict set names *$index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
            set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
            dict set totals $net [expr {$total * 1e3}]
        } elseif {[regexp {^\*P\s+(\S+)\s} $line -> port]} {
            set port [string map {\\ {}} $port]
            dict set ports [expr {[dict exists $names $port] ? [dict get $names $port] : $port}] $net
        }
    }
    close $in
    if {$found ne $design} { fail "$file describes '$found', not $design" }
    if {![dict size $totals]} { fail "$file holds no net" }
    list $totals $ports
}
lassign [spef_totals $top_spef $top] top_totals
lassign [spef_totals $partition_spef $partition] partition_totals partition_ports

# netlists, one corner
# Only the cell and SRAM libraries are read: the partition is timed flat from its own netlist,
# never from its timing model.
foreach liberty $tech_lib_files($corner) {
    if {[catch {read_liberty $liberty} message]} { fail "cannot read $liberty: $message" }
}
foreach netlist [list $partition_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} { fail "cannot read $netlist: $message" }
}
if {[catch {link_design $top} message]} { fail "cannot link $top: $message" }
set copies [get_cells -filter "ref_name == $partition" *]
if {![llength $copies]} { fail "$top_netlist holds no instance of $partition" }

# parasitics
# The top's SPEF is read first. Each copy's SPEF is then joined to it at the partition pins, so
# that a boundary net is the top's wire to the pin plus the partition's wire from its port. Read
# the other way round, the top's SPEF replaces the partition part of every boundary net.
# Coupling capacitors are kept as they are, because the timer otherwise drops those that end on a
# partition port when a SPEF is read under a path.
proc read_parasitics {file args} {
    if {[catch {with_output_to_variable messages [list read_spef -keep_capacitive_coupling {*}$args $file]} message]} {
        fail "cannot read $file: $message"
    }
    set complaints [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
    if {[llength $complaints]} { fail "$file does not fit the netlist:\n[join [lrange $complaints 0 9] \n]" }
}
read_parasitics $top_spef
foreach copy $copies {
    read_parasitics $partition_spef -path [get_full_name $copy]
}

# constraints of the top, with the tree built
set ::clock_tree_built 1
set sdc [setting FLAT_SDC constraints/$top[setting SDC_TAG ""].func.sdc]
if {[catch {with_output_to_variable messages [list read_sdc $sdc]} message]} { fail "cannot read $sdc: $message" }
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing|no such).*$} $messages]
if {[llength $unmatched]} { fail "$sdc names objects that do not exist:\n[join $unmatched \n]" }

# annotation
# A driver of a net with loads that has no parasitics, or only some of them, fails the run.
# Drivers of nets without loads (unused adder outputs, buffers left by the ECO) have no wire.
proc net_of {object} {
    set net [get_nets -quiet -of_objects $object]
    expr {$net eq "NULL" ? "" : $net}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $annotation]
if {[llength $counts] != 6} { fail "no parasitic annotation report:\n$annotation" }
lassign $counts -> unannotated -> -> partial
set missing {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} continue
    if {[string trim $line] eq ""} continue
    if {$section eq "partially unannotated" && [regexp {^  +(\S+)$} $line -> load]} {
        lset missing end "[lindex $missing end] $load"
        continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} { fail "unparsed line in the annotation report: $line" }
    if {$section eq "partially unannotated"} {
        lappend missing "$driver, without the wire to"
        continue
    }
    set object [get_pins -quiet $driver]
    if {![llength $object]} { set object [get_ports -quiet $driver] }
    if {![llength $object]} { fail "annotation report names $driver, which is neither pin nor port" }
    set net [net_of $object]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                       [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        lappend missing $driver
    }
}
if {[llength $missing]} { fail "[llength $missing] loaded nets without full parasitics, such as:\n[join [lrange $missing 0 9] \n]" }

# boundary nets
# Each net across a partition edge must carry the wire of both sides: the top's total plus the
# partition's total of every copy that it enters, within 1% or 0.01 fF.
proc wire_capacitance {net} {
    with_output_to_variable text [list report_net -digits 6 [get_full_name $net]]
    set number {[0-9.]+(?:e[-+]?[0-9]+)?}
    if {![regexp "Wire capacitance: ($number)(?:-($number))?\n" $text -> low high]} {
        fail "no wire capacitance for [get_full_name $net]:\n$text"
    }
    expr {$high eq "" ? $low : max($low, $high)}
}
set boundary {}
set unstitched {}
foreach copy $copies {
    set path [get_full_name $copy]
    foreach pin [get_pins -of_objects $copy] {
        set port [get_property $pin lib_pin_name]
        set net [net_of $pin]
        if {$net eq ""} continue
        if {![dict exists $partition_ports $port]} {
            lappend unstitched "$path/$port has no net in $partition_spef"
            continue
        }
        set inner [dict get $partition_ports $port]
        dict set boundary [get_full_name $net] $path/$inner [dict get $partition_totals $inner]
        dict set boundary_net [get_full_name $net] $net
    }
}
set stitched 0
set wire_sum 0.0
dict for {net parts} $boundary {
    if {![dict exists $top_totals $net]} {
        lappend unstitched "$net has no wire in $top_spef"
        continue
    }
    set expected [expr {[dict get $top_totals $net] + [tcl::mathop::+ 0.0 {*}[dict values $parts]]}]
    set measured [wire_capacitance [dict get $boundary_net $net]]
    if {abs($measured - $expected) > max(0.01, 0.01 * $expected)} {
        lappend unstitched [format "%s: %.4f fF timed, %.4f fF in the two SPEFs" $net $measured $expected]
    } else {
        incr stitched
        set wire_sum [expr {$wire_sum + $measured}]
    }
}
if {[llength $unstitched]} {
    fail "[llength $unstitched] of [dict size $boundary] boundary nets not stitched, such as:\n[join [lrange $unstitched 0 9] \n]"
}
if {!$stitched} { fail "no boundary net found on [llength $copies] copies of $partition" }

# checks
# Each check must find a path, or it covers nothing and fails as a violation does.
set boundary_in {}
set boundary_out {}
foreach copy $copies {
    lappend boundary_in {*}[get_pins -of_objects $copy -filter "direction == input"]
    lappend boundary_out {*}[get_pins -of_objects $copy -filter "direction == output"]
}
set host_inputs [get_ports {host_valid[*] host_data[*]}]
set dac_outputs [get_ports {dac_valid[*] dac_code[*]}]
set checks [list \
    "host input hold"              min [list -from $host_inputs] \
    "host input setup"             max [list -from $host_inputs] \
    "DAC output setup"             max [list -to $dac_outputs] \
    "DAC output hold"              min [list -to $dac_outputs] \
    "axi_clk to clk setup"         max [list -from [get_clocks axi_clk] -to [get_clocks clk]] \
    "axi_clk to clk hold"          min [list -from [get_clocks axi_clk] -to [get_clocks clk]] \
    "clk to axi_clk setup"         max [list -from [get_clocks clk] -to [get_clocks axi_clk]] \
    "clk to axi_clk hold"          min [list -from [get_clocks clk] -to [get_clocks axi_clk]] \
    "into the partitions setup"    max [list -through $boundary_in] \
    "into the partitions hold"     min [list -through $boundary_in] \
    "out of the partitions setup"  max [list -through $boundary_out] \
    "out of the partitions hold"   min [list -through $boundary_out] \
    "all setup"                    max {} \
    "all hold"                     min {}]

set out [open $report w]
puts $out "flat timing of $top at $corner, sta [sta::version]"
puts $out "netlists $top_netlist $partition_netlist"
puts $out "parasitics $top_spef, then $partition_spef under [join [lmap copy $copies { get_full_name $copy }] {, }]"
puts $out [format "annotation: %d unannotated drivers, all without loads, %d partly annotated" $unannotated $partial]
puts $out [format "boundary nets: %d stitched, %.1f fF of wire" $stitched $wire_sum]
puts $out [format "clk mean arrival %.1f ps, axi_clk %.1f ps" [mean_clock_arrival clk] [mean_clock_arrival axi_clk]]
puts $out ""
puts $out [format "%-28s %10s  %s" check slack_ps endpoint]
foreach {name delay options} $checks {
    set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts $out [format "%-28s %10s  %s" $name - "no path"]
        lappend faults "$name covers no path"
        continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts $out [format "%-28s %10.1f  %s" $name $slack $endpoint]
    if {$slack < 0} { lappend faults [format "%s misses by %.1f ps at %s" $name [expr {-$slack}] $endpoint] }
}
puts $out ""
foreach {name delay options} $checks {
    if {$name in {"all setup" "all hold"}} continue
    puts $out "== $name"
    with_output_to_variable text [list report_checks -path_delay $delay {*}$options -format full_clock_expanded \
        -fields {capacitance slew} -digits 1]
    puts $out $text
}
close $out
puts [read [set in [open $report]]][close $in]

if {[llength $faults]} { fail "flat timing at $corner:\n[join $faults \n]" }
puts "flat timing at $corner: every check met"
