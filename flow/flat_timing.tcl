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

# inputs, by default the final netlists and the SPEF of the views of each level
set top_netlist [setting TOP_NETLIST $build/$top/final/final.v]
set top_spef [setting TOP_SPEF $build/$top/views/${top}_$lower.spef]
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

# A SPEF names its design in the header, so a file of the other level is refused here.
proc spef_design {file} {
    set in [open $file]
    set head [read $in 4096]
    close $in
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> design]} { fail "$file has no *DESIGN line" }
    return $design
}
foreach {file design} [list $top_spef $top $partition_spef $partition] {
    if {[spef_design $file] ne $design} { fail "$file describes [spef_design $file], not $design" }
}

# netlists, one corner
# Only the cell and SRAM libraries are read: the partition is timed flat from its own netlist,
# never from its timing model.
foreach liberty $tech_lib_files($corner) {
    if {[catch {read_liberty $liberty} message]} { fail "cannot read $liberty: $message" }
}
foreach netlist [list $partition_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} { fail "cannot read $netlist: $message" }
}
if {[catch {link_design -hier $top} message] && [catch {link_design $top} message]} { fail "cannot link $top: $message" }

# parasitics
# Every copy of the partition takes the partition's SPEF under its own instance path.
set copies [get_cells -filter "ref_name == $partition" *]
if {![llength $copies]} { fail "$top_netlist holds no instance of $partition" }
foreach copy $copies {
    if {[catch {read_spef -path [get_full_name $copy] $partition_spef} message]} {
        fail "cannot read $partition_spef for [get_full_name $copy]: $message"
    }
}
if {[catch {read_spef $top_spef} message]} { fail "cannot read $top_spef: $message" }

# constraints of the top, with the tree built
set ::clock_tree_built 1
set sdc constraints/$top.func.sdc
if {[catch {with_output_to_variable messages [list read_sdc $sdc]} message]} { fail "cannot read $sdc: $message" }
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing|no such).*$} $messages]
if {[llength $unmatched]} { fail "$sdc names objects that do not exist:\n[join $unmatched \n]" }

# A net with loads that no SPEF annotates would be timed without wires, so any such net fails
# the run. Drivers of nets without loads (unused adder outputs) have no wire to annotate. A net
# across a partition edge is annotated in two parts, one in each SPEF, which the timer may list
# as partly annotated. Only a load missing on the driver's own side fails there.
proc side {pin} {
    foreach copy $::copies {
        if {[string match "[get_full_name $copy]/*" $pin]} { return [get_full_name $copy] }
    }
    return top
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "no parasitic annotation report" }
set missing {}
set split {}
set section ""
set driver ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
        set section [expr {$partly eq "" ? "whole" : "part"}]
    } elseif {[regexp {^ (\S+)\s*$} $line -> driver]} {
        if {$section ne "whole"} continue
        set net [get_nets -of_objects [get_pins $driver]]
        if {[llength $net] && [llength [get_pins -of_objects $net -filter "direction == input"]]} { lappend missing $driver }
    } elseif {[regexp {^  (\S+)\s*$} $line -> load] && $section eq "part"} {
        if {[side $load] eq [side $driver]} {
            lappend missing "$driver to $load"
        } else {
            dict set split $driver 1
        }
    }
}
if {[llength $missing]} { fail "[llength $missing] loaded nets without parasitics, such as:\n[join [lrange $missing 0 9] \n]" }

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
puts $out "flat timing of $top at $corner"
puts $out "netlists $top_netlist $partition_netlist"
puts $out "parasitics $top_spef, $partition_spef on [llength $copies] copies"
if {[dict size $split]} {
    puts $out "note: [dict size $split] nets across a partition edge are timed with the wire of one side only"
}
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
    close $out
    report_checks -path_delay $delay {*}$options -format full_clock_expanded -digits 1 >> $report
    set out [open $report a]
}
close $out
puts [read [set in [open $report]]][close $in]

if {[llength $faults]} { fail "flat timing at $corner:\n[join $faults \n]" }
puts "flat timing at $corner: every check met"
