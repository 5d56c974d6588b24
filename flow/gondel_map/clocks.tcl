# partition views
proc partition_liberty {partition corner} {
    global build
    set views [glob -nocomplain $build/$partition/views/${partition}_[string tolower $corner].lib]
    if {[llength $views] != 1} { stage_fail "no $corner view of $partition in $build/$partition/views" }
    return [lindex $views 0]
}

# clock arrival
# Midway between early and late, as the port budgets count it, for the rising edge.
proc arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        stage_fail "no arrival of $clock at $pin in scene $scene"
    }
    expr {($early + $late) / 2.0}
}

# rising-edge registers of a clock, without macros and clock gates
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {!$gate} { lappend sinks [get_full_name $pin] }
    }
    return $sinks
}

proc spread {pins scene clock} {
    set times [lmap pin $pins { arrival $pin $scene $clock }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc mean_arrival {pins clock scene} { lindex [spread $pins $scene $clock] 0 }

# The clock tree latency of a partition's model at the slew on its clock pin, midway between
# its min and max. Each table is read once.
proc latency_tables {liberty} {
    global latency_tables
    if {[info exists latency_tables($liberty)]} { return $latency_tables($liberty) }
    set in [open $liberty]
    set text [read $in]
    close $in
    set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
    set tables {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $side]
        if {![regexp $pattern $text -> template values]} { stage_fail "$liberty gives no ${side}_clock_tree_path" }
        set values [lmap value [split $values ,] { expr {[string trim $value] * $scale} }]
        set index {0}
        if {$template ne "scalar"} {
            set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
            if {![regexp $pattern $text -> index]} { stage_fail "$liberty has no template $template" }
            set index [lmap value [split $index ,] { expr {[string trim $value] * $scale} }]
        }
        dict set tables $side [list $index $values]
    }
    set latency_tables($liberty) $tables
}

proc interpolate {table x} {
    lassign $table index values
    if {[llength $index] == 1} { return [lindex $values 0] }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc model_latency {pin scene} {
    set partition [get_property [get_cells [file dirname $pin]] ref_name]
    set tables [latency_tables [partition_liberty $partition $scene]]
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> fast slow]} { stage_fail "no slew at $pin in scene $scene" }
    expr {([interpolate [dict get $tables min] $fast] + [interpolate [dict get $tables max] $slow]) / 2.0}
}

# partition clock pins, south to north, as {pin x y}
proc partition_clock_pins {} {
    global partitions
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $partitions} continue
        set term [$inst findITerm clk]
        lappend lanes [list [$inst getName]/clk [um [[$term getBBox] xCenter]] [um [[$term getBBox] yMin]]]
    }
    lsort -real -index 2 $lanes
}

# insertion target
# The target is the mean arrival at the partitions' registers: arrival at the clock pin plus
# the latency of the partition's model.
proc target {scene} {
    global lanes
    set sum 0.0
    foreach lane $lanes {
        set pin [lindex $lane 0]
        set sum [expr {$sum + [arrival $pin $scene clk] + [model_latency $pin $scene]}]
    }
    expr {$sum / [llength $lanes]}
}

# clock report
proc clock_report {file scenes} {
    global lanes
    set clock_sinks [clock_sinks clk]
    set axi_sinks [clock_sinks axi_clk]
    set out [open $file w]
    foreach scene $scenes {
        set aim [target $scene]
        puts $out "scene $scene"
        foreach lane $lanes {
            set pin [lindex $lane 0]
            set latency [model_latency $pin $scene]
            set at [arrival $pin $scene clk]
            puts $out [format "  %-12s pin %6.1f ps + model latency %6.1f ps = %6.1f ps" $pin $at $latency [expr {$at + $latency}]]
        }
        puts $out [format "  insertion target (mean of the four) %6.1f ps" $aim]
        foreach {clock sinks} [list clk $clock_sinks axi_clk $axi_sinks mon_clk [clock_sinks mon_clk]] {
            lassign [spread $sinks $scene $clock] mean low high
            set versus [expr {$clock eq "mon_clk" ? "" : [format ", %+.1f ps from the target" [expr {$mean - $aim}]]}]
            puts $out [format "  %-8s %4d registers: insertion mean %6.1f ps (%6.1f to %6.1f), skew %5.1f ps%s" \
                $clock [llength $sinks] $mean $low $high [expr {$high - $low}] $versus]
        }
    }
    close $out
    puts [read [set in [open $file]]][close $in]
}
