# power recovery settings by level and speed grade (doc/plan.rst, Power recovery)
# A margin is the setup slack at SS that a stage keeps in hand where it gives slack to power
# by smaller cells. Placement repair works on ideal clocks, and the tree has then cost both
# levels about 40 ps, so its margin is the larger. With the spread between the stage's
# estimate and the routed result, the margins leave the +20 ps floor at sign-off. The top
# sets none: its logic is idle, and recovery there took 32 ps from its clk group after
# routing (run power-05). The clock slew target is at SS, where the sign-off limit of 60 ps
# is at TT. A level that names no clock buffers takes the technology's list.
set recovery_settings {
    map_lane      {repair 90 cts 45 clock_slew 70 clock_buffers {} delay_cells 1 dac_nets_held 0}
    gondel_map    {repair {} cts {} clock_slew 70 clock_buffers {} delay_cells 1 dac_nets_held 1}
}
# The grade's partition meets 0.909 ns by a few ps on inputs whose registers the tree clocks
# ahead of the reference. With the base's settings its tree clocked them 38 ps ahead and it
# missed by 0.1 ps in the flow, so the grade keeps the settings of release 1.3. With its DAC
# port nets held its top lost 2,000 cells, and the 460 spares came to 2.5% of its logic cells,
# above the band of about 2%.
set recovery_grade_settings {
    _1100 {
        map_lane      {repair {} cts {} clock_slew 40 clock_buffers {} delay_cells 0 dac_nets_held 0}
        gondel_map    {repair {} cts {} clock_slew 40 clock_buffers {} delay_cells 0 dac_nets_held 0}
    }
}

proc recovery_setting {name} {
    global level recovery_settings recovery_grade_settings
    set tag [expr {[info exists ::env(SDC_TAG)] ? $::env(SDC_TAG) : ""}]
    set settings [dict get $recovery_settings $level]
    if {$tag ne "" && [dict exists $recovery_grade_settings $tag $level]} {
        set settings [dict get $recovery_grade_settings $tag $level]
    }
    dict get $settings $name
}

# Power recovery gives every endpoint's setup slack above the margin to smaller cells, with
# threshold voltages and buffers, and holds the worst slack where it is already below.
proc recover_power {stage} {
    global level
    set margin [recovery_setting $stage]
    if {$margin eq ""} return
    set held {}
    if {$level eq "gondel_map" && (![info exists ::env(SDC_TAG)] || $::env(SDC_TAG) eq "")} {
        set held [revision_cells eco/rev2/gondel_map.txt]
        puts "power recovery: [llength $held] cells on revision 2's paths keep their size"
        set_dont_touch [get_cells $held]
    }
    repair_timing -recover_power 100 -setup_margin $margin
    if {[llength $held]} { unset_dont_touch [get_cells $held] }
}

# revision 2's paths
# The change file of revision 2 names cells and nets of the base top. Every cell on a path
# through them, from register or port to register or port, keeps its size during recovery,
# since the revision takes up to 61 ps of setup on these paths when it is applied.
proc revision_cells {file} {
    set block [ord::get_db_block]
    set stops {^(SDF|DFF|ICG|TIE)|^fakeram|^map_lane$}
    set text [read [set channel [open $file]]][close $channel]
    set forward {}
    set backward {}
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(dis)?connect\s+(\S+)\s+(\S+)} $line -> unused first second]} continue
        foreach token [list $first $second] {
            if {[regexp {^@?([^/@]+)/\S+$} $token -> name]} {
                if {[string match spare_* $name]} continue
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { stage_fail "revision 2 names the cell $name, which the top lacks" }
                dict set found $name 1
                lappend forward $inst
                lappend backward $inst
            } elseif {![string match eco_* $token]} {
                set net [$block findNet $token]
                if {$net eq "NULL"} { stage_fail "revision 2 names the net $token, which the top lacks" }
                foreach term [$net getITerms] {
                    lappend [expr {[$term isOutputSignal] ? "backward" : "forward"}] [$term getInst]
                    dict set found [[$term getInst] getName] 1
                }
            }
        }
    }
    foreach {direction frontier} [list forward $forward backward $backward] {
        set seen {}
        while {[llength $frontier]} {
            set frontier [lassign $frontier inst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach term [$inst getITerms] {
                if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
                if {($direction eq "forward") != [$term isOutputSignal]} continue
                foreach other [[$term getNet] getITerms] {
                    if {($direction eq "forward") == [$other isOutputSignal]} continue
                    set next [$other getInst]
                    if {[regexp $stops [[$next getMaster] getName]]} continue
                    dict set found [$next getName] 1
                    lappend frontier $next
                }
            }
        }
    }
    dict keys $found
}

# hold repair with delay cells
# The platform bars the HB delay cells, so hold repair pads with BUFx2, three of them on a
# host input. An HB4xp67 gives 34 ps at FF for a third of a BUFx2's energy an edge, so the
# delay cells are freed for hold repair alone, in RVT.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    if {[llength [lsort -unique [lmap cell $delay_cells { get_name $cell }]]] != 4} {
        stage_fail "the RVT delay cells HB1xp67 to HB4xp67 are not all read"
    }
    if {![recovery_setting delay_cells]} {
        repair_timing -hold -hold_margin $margin
        return
    }
    set setup [worst_slack -max]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    # A delay cell on a heavy load (an SRAM address pin took an HB3xp67 for 183 ps at SS) can
    # cost setup that the hold repair does not see. Setup is then repaired to where it stood,
    # at most 20 ps, and hold once more.
    if {[worst_slack -max] < min($setup, 20.0) - 5.0} {
        repair_timing -setup -setup_margin [expr {min($setup, 20.0)}]
        repair_timing -hold -hold_margin $margin
    }
    set_dont_use $delay_cells
    # A delay cell is weak, and one that took a large load left its slew at 440 ps at SS
    # against the Liberty limit of 320 ps.
    repair_design_held
}

# design repair with the top's DAC port nets held
# Each of these nets is a port buffer in the east strip and 2 um of wire to the port, and
# breaks no limit, yet the repair put a second buffer on each of them, 2,048 in all, which
# switch with the DAC codes.
proc repair_design_held {} {
    global level
    set held {}
    if {[recovery_setting dac_nets_held]} { set held [get_nets -of_objects [get_ports {dac_code[*] dac_valid[*]}]] }
    if {[llength $held]} { set_dont_touch $held }
    repair_design
    if {[llength $held]} { unset_dont_touch $held }
}
