# constraints behind the tree
# The port budgets count from the mean clock arrival at the registers, which moves with the
# wires, so the constraints are read once the parasitics are in. The loads that they set hold
# only once the parasitics are given again after them.
proc tree_constraints {parasitics} {
    tech_set_rc
    {*}$parasitics
    set ::clock_tree_built 1
    stage_constraints
    {*}$parasitics
}

# timing at each corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc report_corners {stage} {
    global reports corners
    set out [open $reports/${stage}_corners.txt w]
    puts $out [format "%-6s %10s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns clock_mean]
    foreach corner $corners {
        puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f %10.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
            [mean_clock_arrival clk $corner]]
    }
    close $out
    puts [read [set in [open $reports/${stage}_corners.txt]]][close $in]
    file delete $reports/${stage}_clock.rpt $reports/${stage}_hold.rpt
    foreach corner $corners {
        report_clock_latency -scenes $corner -digits 1 >> $reports/${stage}_clock.rpt
        report_clock_skew -scenes $corner -digits 1 >> $reports/${stage}_clock.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
            -digits 1 >> $reports/${stage}_hold.rpt
    }
}

# clock insertion of a level with a clock script of its own
proc level_clock_report {stage} {
    global level reports corners lanes
    if {![file exists flow/$level/clocks.tcl]} return
    source flow/$level/clocks.tcl
    set lanes [partition_clock_pins]
    clock_report $reports/${stage}_clocks.txt $corners
}

# SRAM clock
# The SRAMs sit behind their own clock gate, and the tree builder gives that gate a subtree of
# its own. Each SRAM clock pin must arrive within 5% of the period of the mean arrival at the
# registers, or its address hold and read data setup are paid for by the registers around it.
# Partitions are macros too, and are left out.
proc check_sram_clock {} {
    global corners partitions
    set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $partitions} continue
        set pin [get_pins -quiet [$inst getName]/clk]
        if {![llength $pin]} { stage_fail "SRAM [$inst getName] has no clk pin" }
        lappend pins $pin
    }
    if {![llength $pins]} { stage_fail "found no SRAM clock pin" }
    set faults {}
    foreach corner $corners {
        set mean [mean_clock_arrival clk $corner]
        foreach pin $pins {
            set arrival [clock_arrival $pin $corner]
            if {$arrival eq "" || abs($arrival - $mean) > $limit} {
                lappend faults [format "%s at %s: %s ps against a register mean of %.1f ps" \
                    [get_full_name $pin] $corner $arrival $mean]
            }
        }
    }
    if {[llength $faults]} { stage_fail "SRAM clock off the register tree:\n[join $faults \n]" }
    puts "SRAM clock: [llength $pins] pins within [format %.0f $limit] ps of the register mean"
}

# input port hold
# Sign-off times an input's hold from the early clock arrival at the reference register,
# which lies 10 to 13 ps ahead of the arrival that this timer takes at SS. Until the
# constraints are read again, every min input delay is lowered by 20 ps to pay for it, each on
# its own clock and reference pin. The delays are read back from the timer's own SDC.
proc tighten_input_hold {} {
    global build level
    set file $build/$level/input_delays.sdc
    write_sdc $file
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    file delete $file
    set count 0
    foreach line $lines {
        if {![regexp {^set_input_delay (\S+) (.* -min .*)$} $line -> delay rest]} continue
        eval [list set_input_delay [expr {$delay - 20}]] $rest
        incr count
    }
    if {!$count} { stage_fail "no min input delay to tighten" }
}
