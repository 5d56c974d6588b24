set corner $::env(VIEW_CORNER)
set corners [list $corner]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set partition_views 1
if {$mode ne "func"} { set partition_mode $mode }
source flow/stage.tcl
source flow/corners.tcl

# A revision made by a metal-only change is read from its own stage, and its views are
# written in that stage's folder.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "eco"}]
stage_open $source
set folder $build/$level/[expr {$source eq "eco" ? "views" : "$source/views"}]
set spef $folder/${level}_[string tolower $corner].spef
set tag [expr {$mode eq "func" ? "" : "${mode}_"}][string tolower $corner]
set view ${level}_$tag
set stem $reports/[expr {$source eq "eco" ? "" : "${source}_"}]views_$tag
file mkdir $folder

# The shift session reads the parasitics that the functional session of its corner extracted.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
    write_spef $spef
}

# constraints of the mode behind the tree, read as tree_constraints reads the functional ones
proc mode_constraints {} {
    global mode spef
    tech_set_rc
    read_spef $spef
    set ::clock_tree_built 1
    stage_constraints $mode
    read_spef $spef
}

# The timing view leaves out the port driving cells, which would else be counted into every arc.
set ::skip_port_drivers 1
mode_constraints
write_timing_model -library_name $view $folder/$view.lib

# clock arrival at the registers from the clk pin, for the top's insertion target
set out [open $stem.txt w]
puts $out "corner $corner"
puts $out "mode $mode"
puts $out [format "clock_mean_ps %.1f" [mean_clock_arrival clk]]
puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
close $out
report_clock_latency -digits 1 > ${stem}_clock.rpt
report_clock_skew -digits 1 >> ${stem}_clock.rpt

# reserved tracks in the abstract
# The abstract obstructs the whole of every layer that the level uses. The block's own routing
# obstructions (the reserved M7 bands of the top) are taken out of it again, so that the level
# above can route there. On such a layer the abstract then obstructs the rest of the die.
proc reserved_areas {} {
    set block [ord::get_db_block]
    set reserved {}
    foreach obstruction [$block getObstructions] {
        if {[$obstruction getInstance] ne "NULL"} continue
        set box [$obstruction getBBox]
        dict lappend reserved [[$box getTechLayer] getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]
    }
    return $reserved
}

# the die less the given boxes, as boxes, one x slab at a time
proc die_less {boxes} {
    set die [[ord::get_db_block] getDieArea]
    lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { um $value }] x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach box $boxes {
        foreach x [list [lindex $box 0] [lindex $box 2]] {
            if {$x > $x0 && $x < $x1} { lappend edges $x }
        }
    }
    set edges [lsort -real -unique $edges]
    set free {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set covered {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $left && $bx1 >= $right} { lappend covered [list [expr {max($by0, $y0)}] [expr {min($by1, $y1)}]] }
        }
        set y $y0
        foreach span [lsort -real -index 0 $covered] {
            lassign $span low high
            if {$low > $y} { lappend free [list $left $y $right $low] }
            set y [expr {max($y, $high)}]
        }
        if {$y < $y1} { lappend free [list $left $y $right $y1] }
    }
    return $free
}

proc lef_obstructions {file} {
    set found {}
    set section ""
    set layer ""
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        if {$section ne "obs"} continue
        if {[regexp {^\s*END\s*$} $line]} { set section "" }
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict lappend found $layer [list $x0 $y0 $x1 $y1]
        }
    }
    close $in
    return $found
}

proc free_reserved_tracks {file} {
    set reserved [reserved_areas]
    if {![dict size $reserved]} return
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set out [open $file w]
    set section ""
    set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} { set section "" }
        if {$section eq "obs" && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent layer]} {
            set skip [dict exists $reserved $layer]
            puts $out $line
            if {$skip} {
                foreach box [die_less [dict get $reserved $layer]] {
                    puts $out [format "%s RECT  %.3f %.3f %.3f %.3f ;" $indent {*}$box]
                }
            }
            continue
        }
        if {$skip && [regexp {^\s*RECT\s} $line]} continue
        puts $out $line
    }
    close $out
}

# On each such layer the abstract's obstructions must miss every reserved area and cover the
# rest of the die.
proc check_reserved_tracks {file} {
    set reserved [reserved_areas]
    if {![dict size $reserved]} return
    set obstructions [lef_obstructions $file]
    set die [[ord::get_db_block] getDieArea]
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    set faults {}
    dict for {layer areas} $reserved {
        set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        set covered 0.0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set covered [expr {$covered + ($x1 - $x0) * ($y1 - $y0)}]
            foreach area $areas {
                lassign $area ax0 ay0 ax1 ay1
                if {$x0 < $ax1 - 1e-6 && $x1 > $ax0 + 1e-6 && $y0 < $ay1 - 1e-6 && $y1 > $ay0 + 1e-6} {
                    lappend faults "$layer obstruction $box covers reserved $area"
                }
            }
        }
        set free 0.0
        foreach box [die_less $areas] {
            lassign $box x0 y0 x1 y1
            set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
        }
        if {abs($covered - $free) > 1e-3} {
            lappend faults [format "%s obstructions cover %.1f um2 of the %.1f um2 outside the reserved areas" $layer $covered $free]
        }
    }
    if {[llength $faults]} { stage_fail "abstract $file:\n[join [lrange $faults 0 9] \n]" }
    dict for {layer areas} $reserved {
        puts "abstract: $layer free in [llength $areas] reserved areas, obstructed elsewhere"
    }
}

# corner-free views, with the constraints as signed off
if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
    free_reserved_tracks $folder/$level.lef
    check_reserved_tracks $folder/$level.lef
    write_verilog $folder/$level.v
}
if {$corner eq "SS"} {
    set ::skip_port_drivers 0
    mode_constraints
    write_sdc $folder/$level[expr {$mode eq "func" ? "" : ".$mode"}].sdc
}
