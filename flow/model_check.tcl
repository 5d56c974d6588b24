proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set build [setting BUILD build]
set from [setting VIEWS_FROM $build]
set tech_tcl [setting TECH_TCL $build/tech/tech.tcl]
set level [setting LEVEL ""]
set corner [setting CORNER ""]
set side [setting SIDE ""]
if {$level eq "" || $corner eq ""} { fail "LEVEL and CORNER must name a level and a corner" }
if {$side ni {netlist model}} { fail "SIDE must be netlist or model, not '$side'" }
set lower [string tolower $corner]
set mode [setting MODE func]
if {$mode ni {func shift}} { fail "MODE must be func or shift, not '$mode'" }
set tag [expr {$mode eq "func" ? $lower : "${mode}_$lower"}]

# inputs, by default the final netlist and the views of the level
# A level whose hand-off is a revision made in metal alone (VIEW_STAGE, such as rev2) is checked
# on that stage's netlist and views.
# Both modes share the parasitics of the corner. Above a partition the netlist side reads the
# partition's model of the same mode, because the case values on its scan pins do not reach
# into a model.
set stage [setting VIEW_STAGE ""]
set base [expr {$stage eq "" ? "$from/$level" : "$from/$level/$stage"}]
set netlist [setting NETLIST [expr {$stage eq "" ? "$base/final/final.v" : "$base/final.v"}]]
set spef [setting SPEF $base/views/${level}_$lower.spef]
set model [setting MODEL $base/views/${level}_$tag.lib]
set partitions [setting PARTITIONS ""]
set folder [setting CHECK_DIR $base/model_check]
file mkdir $folder

# A model differs from its netlist by no more than this in any slack or clock latency. The
# flow repairs hold at the top with a margin of 10 ps over these models, so an error up to
# that still lands on a met check in flat timing.
set tolerance 10.0

source $tech_tcl
if {![info exists tech_lib_files($corner)]} { fail "no corner $corner in $tech_tcl" }
set_thread_count 4
foreach liberty $tech_lib_files($corner) {
    if {[catch {read_liberty $liberty} message]} { fail "cannot read $liberty: $message" }
}

proc read_file {file} {
    if {![file readable $file]} { fail "cannot read $file" }
    set in [open $file]
    set text [read $in]
    close $in
    return $text
}

# ports of the level, in the order of the netlist's port declarations
proc netlist_ports {file level} {
    set text [read_file $file]
    set start [string first "module $level " $text]
    if {$start < 0} { set start [string first "module $level\(" $text] }
    if {$start < 0} { fail "$file has no module $level" }
    set ports {}
    foreach line [split [string range $text $start [string first endmodule $text $start]] \n] {
        if {[regexp {^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[llength $ports] && [regexp {^\s*(wire|[A-Za-z_])} $line]} {
            break
        }
    }
    if {![llength $ports]} { fail "$file declares no port of $level" }
    return $ports
}

# The model is placed alone in a shell whose ports match the level's own, so that both sides
# take the same constraints.
proc write_shell {file level ports} {
    set out [open $file w]
    puts $out "module model_check ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $out "  $direction $range $name;"
    }
    puts $out "  $level u_model ([join [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
    puts $out "endmodule"
    close $out
}

proc spef_design {file} {
    set in [open $file]
    set head [read $in 4096]
    close $in
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> design]} { fail "$file has no *DESIGN line" }
    return $design
}

proc library_value {text name} {
    if {![regexp "\\m$name\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} { return "" }
    return $value
}

# design
set faults {}
set ports [netlist_ports $netlist $level]
if {$side eq "netlist"} {
    foreach partition $partitions {
        set view $from/$partition/views/${partition}_$tag.lib
        if {[catch {read_liberty $view} message]} { fail "cannot read $view: $message" }
    }
    if {[catch {read_verilog $netlist} message]} { fail "cannot read $netlist: $message" }
    if {[catch {link_design $level} message]} { fail "cannot link $level: $message" }
    if {![file readable $spef]} { fail "cannot read $spef" }
    if {[spef_design $spef] ne $level} { fail "$spef describes [spef_design $spef], not $level" }
    if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }

    # A driver without parasitics is timed without its wire. Only drivers that reach no load
    # may go without.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "no parasitic annotation report" }
    set missing {}
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
            set section [expr {$partly eq "" ? "whole" : "part"}]
        } elseif {[regexp {^ (\S+)\s*$} $line -> driver]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
            if {$section eq "part" || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
                lappend missing $driver
            }
        }
    }
    if {[llength $missing]} { fail "[llength $missing] drivers of loaded nets without parasitics, such as [lrange $missing 0 9]" }
} else {
    set text [read_file $model]
    set cell_text [read_file [lindex $tech_lib_files($corner) 0]]
    foreach name {nom_voltage nom_temperature} {
        set want [library_value $cell_text $name]
        set have [library_value $text $name]
        if {$have eq "" || $want eq "" || abs($have - $want) > 1e-3} {
            lappend faults "$model gives $name '$have', the $corner cells '$want'"
        }
    }
    if {[catch {read_liberty $model} message]} { fail "cannot read $model: $message" }
    set shell $folder/shell_$tag.v
    write_shell $shell $level $ports
    if {[catch {read_verilog $shell} message]} { fail "cannot read $shell: $message" }
    if {[catch {link_design model_check} message]} { fail "$model does not stand in for the ports of $level: $message" }
}

# constraints
# Port delays count from the clock edge at the port, without the reference register that the
# routed constraints name. The model reads the constraints as the netlist side resolved them,
# because the level's own files may look into the netlist for what they constrain. Exceptions
# on the level's own cells and pins match nothing in the model's shell and are left out.
proc read_constraints {file} {
    if {[catch {with_output_to_variable messages [list read_sdc $file]} message]} { fail "cannot read $file: $message" }
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing|no such).*$} $messages]
    if {[llength $unmatched]} { fail "$file names objects that do not exist:\n[join $unmatched \n]" }
}

proc port_constraints {file shell_file} {
    set out [open $shell_file w]
    foreach line [split [string map [list "\\\n" " "] [read_file $file]] \n] {
        if {![regexp {get_(cells|pins)\M} $line]} { puts $out $line }
    }
    close $out
}

set constraints [setting VIEWS_CONSTRAINTS constraints]
set resolved $folder/constraints_$tag.sdc
set ::skip_port_drivers 1
if {$side eq "netlist"} {
    read_constraints $constraints/$level[setting SDC_TAG ""].$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $resolved
} else {
    port_constraints $resolved $folder/shell_$tag.sdc
    read_constraints $folder/shell_$tag.sdc
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_name $clock] }
}

# clock tree latency in the model, midway between its min and max tables
proc tree_tables {file} {
    set text [read_file $file]
    set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
    set starts [regexp -all -indices -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text]
    lappend starts [list [string length $text] 0] {}
    set tables {}
    foreach {whole name} [lrange $starts 0 end-2] {next -} [lrange $starts 2 end] {
        set pin [string range $text {*}$name]
        set body [string range $text [lindex $whole 1] [lindex $next 0]]
        foreach kind {min max} {
            set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"} $kind]
            if {![regexp $pattern $body -> template values]} continue
            set index {0}
            if {$template ne "scalar"} {
                if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index]} {
                    fail "$file has no template $template"
                }
                set index [lmap value [split $index ,] { expr {[string trim $value] * $scale} }]
            }
            dict set tables $pin $kind [list $index [lmap value [split $values ,] { expr {[string trim $value] * $scale} }]]
        }
    }
    return $tables
}

proc interpolate {table x} {
    lassign $table index values
    if {[llength $index] == 1} { return [lindex $values 0] }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc midway_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { fail "no arrival of $clock at $pin" }
    expr {($early + $late) / 2.0}
}

proc model_latency {tables pin clock} {
    set name [lindex [split $pin /] end]
    if {![dict exists $tables $name min] || ![dict exists $tables $name max]} { return "" }
    with_output_to_variable text [list report_slews -digits 3 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> fast slow]} { fail "no slew at $pin" }
    expr {[midway_arrival $pin $clock] + ([interpolate [dict get $tables $name min] $fast] + [interpolate [dict get $tables $name max] $slow]) / 2.0}
}

# timing of each port and clock
# Each point is timed twice: with ideal ports, as the views are written, and with the port
# drivers of the constraints, which load the model's pin capacitances.
set found {}
foreach point {bare driven} {
    if {$point eq "driven"} {
        set ::skip_port_drivers 0
        read_constraints $constraints/asap7.sdc
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $clock_ports $name]} continue
        foreach {check property} {max slack_max min slack_min} {
            set slack [get_property $port $property]
            dict set found [list $point $name [get_property $port direction] $check] \
                [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : "-"}]
        }
    }
    if {$side eq "model"} { set tables [tree_tables $model] }
    dict for {name clock} $clock_ports {
        if {$side eq "netlist"} {
            set ::clock_tree_built 1
            if {[catch {mean_clock_arrival $clock} latency]} { fail "no mean arrival of $clock: $latency" }
            unset ::clock_tree_built
        } else {
            set latency [model_latency $tables u_model/$name $clock]
        }
        dict set found [list $point $name clock latency] [expr {$latency eq "" ? "-" : $latency}]
    }
}

set table $folder/${side}_$tag.txt
set out [open $table w]
dict for {key value} $found { puts $out "$key $value" }
close $out
if {$side eq "netlist"} {
    puts "model check of $level at $corner in mode $mode: netlist side written to $table"
    exit 0
}

# comparison
set reference $folder/netlist_$tag.txt
set expected {}
foreach line [split [string trim [read_file $reference]] \n] {
    if {[llength $line] != 5} { fail "$reference: cannot read '$line'" }
    dict set expected [lrange $line 0 3] [lindex $line 4]
}
if {[lsort [dict keys $found]] ne [lsort [dict keys $expected]]} { fail "$reference was not written from the same ports and clocks" }

proc group {port} {
    if {$port in [dict keys $::clock_ports]} { return clock }
    foreach {pattern name} {*rst_n reset host_* host dac_* DAC cfg_* cfg tap_* tap s_axi_* AXI mon_* monitor scan_* scan} {
        if {[string match $pattern $port]} { return $name }
    }
    return other
}

set classes {max,input setup min,input hold max,output "clock to output, late" min,output "clock to output, early" latency,clock "clock latency"}
set rows {}
set worst {}
set untimed {}
dict for {key value} $found {
    lassign $key point port direction check
    set netlist_value [dict get $expected $key]
    set class [dict get $classes $check,$direction]
    set row [list $point [group $port] $class]
    if {$value eq "-" && $netlist_value eq "-"} {
        dict set untimed $port $class 1
        continue
    }
    if {$value eq "-" || $netlist_value eq "-"} {
        set what [expr {$value eq "-" ? "the model has no arc where the netlist is timed" : "the model has an arc where the netlist is not timed"}]
        lappend faults "$point $port $class: $what"
        dict lappend rows $row missing
        continue
    }
    set difference [expr {$value - $netlist_value}]
    dict lappend rows $row $difference
    lappend worst [list $difference $point $port $class $value $netlist_value]
}
if {![llength $worst]} { fail "no arc compared" }

set report $folder/check_$tag.txt
set out [open $report w]
puts $out "model check of $level at $corner in mode $mode"
puts $out "model        $model"
puts $out "netlist      $netlist"
puts $out "parasitics   $spef"
puts $out "constraints  $constraints/$level[setting SDC_TAG ""].$mode.sdc, resolved in $resolved"
puts $out "points       bare: ports ideal; driven: port drivers of $constraints/asap7.sdc"
puts $out "difference   model minus netlist, in ps, of each port's worst slack (positive: model optimistic)"
puts $out "             and of each clock's mean register latency; tolerance $tolerance ps"
puts $out ""
puts $out [format "%-7s %-8s %-24s %5s %9s %9s %9s  %s" point group class arcs lowest highest mean|d| result]
set beyond 0
dict for {row values} $rows {
    set numbers [lsearch -all -inline -not $values missing]
    set misses [expr {[llength $values] - [llength $numbers]}]
    set over [llength [lmap value $numbers { expr {abs($value) > $tolerance ? 1 : [continue]} }]]
    incr beyond $over
    if {[llength $numbers]} {
        set low [format %+.1f [tcl::mathfunc::min {*}$numbers]]
        set high [format %+.1f [tcl::mathfunc::max {*}$numbers]]
        set mean [format %.1f [expr {[tcl::mathop::+ {*}[lmap value $numbers { expr {abs($value)} }]] / [llength $numbers]}]]
    } else {
        lassign {- - -} low high mean
    }
    set result [expr {$over || $misses ? "FAIL" : "pass"}]
    if {$misses} { append result " ($misses without arc)" }
    puts $out [format "%-7s %-8s %-24s %5d %9s %9s %9s  %s" {*}$row [llength $values] $low $high $mean $result]
}
if {$beyond} { lappend faults "$beyond arcs differ by more than $tolerance ps" }
puts $out ""
puts $out "largest differences"
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $worst { linsert $entry 0 [expr {abs([lindex $entry 0])}] }]] 0 14] {
    lassign $entry size difference point port class value netlist_value
    puts $out [format "  %-7s %-24s %-24s %+8.1f  (model %.1f, netlist %.1f)" $point $port $class $difference $value $netlist_value]
}
puts $out ""
set names {}
dict for {port untimed_classes} $untimed {
    set timed [lsearch -all -inline -exact -index 2 $worst $port]
    lappend names [expr {[llength $timed] ? "$port ([join [dict keys $untimed_classes] {, }])" : $port}]
}
puts $out "not timed on either side: [join [lsort -dictionary $names] {, }]"
puts $out ""
if {[llength $faults]} {
    puts $out "faults:\n  [join [lrange $faults 0 29] "\n  "]"
    if {[llength $faults] > 30} { puts $out "  and [expr {[llength $faults] - 30}] more" }
    puts $out "model check of $level at $corner in mode $mode: FAIL"
} else {
    puts $out "model check of $level at $corner in mode $mode: pass, [llength $worst] arcs within $tolerance ps"
}
close $out
puts [read_file $report]
exit [expr {[llength $faults] > 0}]
