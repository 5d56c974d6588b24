set corners {SS FF}
set partition_views 1
source flow/stage.tcl
source flow/corners.tcl

if {![info exists ::env(ECO_CHANGES)] || ![file readable $::env(ECO_CHANGES)]} {
    stage_fail "no change file: ECO_CHANGES must name a readable file"
}
set changes $::env(ECO_CHANGES)
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco_metal"}]

stage_open eco
set block [ord::get_db_block]
set folder $build/$level/$stage
file mkdir $folder
set ::spares_in_use 1

# change file
set words_of {net 2 reroute 2 disconnect 2 connect 3}
set edits {}
set faults {}
set number 0
set in [open $changes]
foreach line [split [read $in] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set verb [lindex $words 0]
    if {![dict exists $words_of $verb] || [llength $words] != [dict get $words_of $verb]} {
        lappend faults "line $number: cannot read '[string trim $line]'"
        continue
    }
    lappend edits [list $number {*}$words]
}
close $in
if {[llength $faults]} { stage_fail "$changes:\n[join $faults \n]" }
if {![llength $edits]} { stage_fail "$changes holds no edit" }

# start figures
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc wire_shapes {} {
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        set boxes {}
        if {$wire ne "NULL"} {
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set kind [$via getName]
                } else {
                    set kind [[$shape getTechLayer] getName]
                }
                lappend boxes [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        dict set nets [$net getName] [lsort $boxes]
    }
    return $nets
}

proc corner_slacks {} {
    global corners
    set slacks {}
    foreach corner $corners {
        dict set slacks $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    return $slacks
}

set places_before [cell_places]
set wires_before [wire_shapes]
tree_constraints [list read_spef $build/$level/eco/$level.spef]
report_corners ${stage}_start
set slacks_before [corner_slacks]
set violations_before "not recorded"
if {[file exists $reports/eco.txt]} {
    regexp -line {^router_violations (\d+)} [read [set in [open $reports/eco.txt]]][close $in] -> violations_before
}

# edits
# A pin or net that is not there, a driver that is no spare, a second driver on a net and an
# input left open all need more than metal. Every fault of the file is listed before the stage
# stops, and nothing is saved.
proc fault {message} { lappend ::faults $message }

proc find_pin {number name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 $slash-1]]
    if {$slash < 1 || $inst eq "NULL"} {
        fault "line $number: no instance [string range $name 0 $slash-1]"
        return ""
    }
    set term [$inst findITerm [string range $name $slash+1 end]]
    if {$term eq "NULL"} {
        fault "line $number: [$inst getName] ([[$inst getMaster] getName]) has no pin [string range $name $slash+1 end]"
        return ""
    }
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
        fault "line $number: $name is a supply pin"
        return ""
    }
    return $term
}

proc find_net {number name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fault "line $number: no net $name"
        return ""
    }
    if {[$net getSigType] in {POWER GROUND}} {
        fault "line $number: $name is a supply net"
        return ""
    }
    return $net
}

proc drivers {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { lappend found "[[$term getInst] getName]/[[$term getMTerm] getName]" }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] in {INPUT INOUT}} { lappend found [$port getName] }
    }
    return $found
}

proc loads {net} {
    set count 0
    foreach term [$net getITerms] { if {[$term isInputSignal]} { incr count } }
    foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { incr count } }
    return $count
}

# Spares and their tie nets are kept from repair, which also bars the database from changing
# their pins. The mark is lifted for the edit and put back.
proc edit_pin {term net} {
    set inst [$term getInst]
    set held [list $inst [$inst isDoNotTouch]]
    foreach other [list [$term getNet] $net] {
        if {$other ne "NULL" && $other ne ""} { lappend held $other [$other isDoNotTouch] }
    }
    foreach {object mark} $held { $object setDoNotTouch 0 }
    if {$net eq ""} { $term disconnect } else { $term connect $net }
    foreach {object mark} $held { $object setDoNotTouch $mark }
}

# A net may be named by a pin that it reaches in the routed database, as @INSTANCE/PIN. Such a
# name holds across layouts of the same netlist, where the names that repair gives its new
# nets (netNNNN) do not. Each is resolved before the first edit.
set named {}
foreach edit $edits {
    foreach word [lrange $edit 2 end] {
        if {[string index $word 0] ne "@" || [dict exists $named $word]} continue
        set term [find_pin [lindex $edit 0] [string range $word 1 end]]
        if {$term eq ""} continue
        if {[$term getNet] eq "NULL"} { fault "line [lindex $edit 0]: [string range $word 1 end] is not connected"; continue }
        dict set named $word [[$term getNet] getName]
        puts "net $word is [[$term getNet] getName]"
    }
}
if {[llength $faults]} { stage_fail "$changes:\n[join $faults \n]" }
set edits [lmap edit $edits {
    lmap word $edit { expr {[dict exists $named $word] ? [dict get $named $word] : $word} }
}]

global_route -start_incremental
set touched {}
set opened {}
set made {}
foreach edit $edits {
    lassign $edit number verb first second
    switch $verb {
        net {
            if {[$block findNet $first] ne "NULL"} { fault "line $number: net $first exists already"; continue }
            odb::dbNet_create $block $first
            dict set made $first $number
            dict set touched $first 1
        }
        reroute {
            if {[set net [find_net $number $first]] eq ""} continue
            dict set touched $first 1
        }
        disconnect {
            if {[set term [find_pin $number $first]] eq ""} continue
            set net [$term getNet]
            if {$net eq "NULL"} { fault "line $number: $first is not connected"; continue }
            if {[$term isOutputSignal] && ![is_spare [$term getInst]]} {
                fault "line $number: $first is no spare; its loads would need a new cell to drive them"
                continue
            }
            dict set touched [$net getName] 1
            edit_pin $term ""
            if {[$term isInputSignal]} { dict set opened $first $number }
        }
        connect {
            if {[set term [find_pin $number $first]] eq ""} continue
            if {[set net [find_net $number $second]] eq ""} continue
            if {[$term getNet] ne "NULL"} {
                fault "line $number: $first is on [[$term getNet] getName]; disconnect it first"
                continue
            }
            if {[$term isOutputSignal]} {
                if {![is_spare [$term getInst]]} {
                    fault "line $number: $first is no spare; a new driver of $second needs a new cell"
                    continue
                }
                if {[llength [drivers $net]]} {
                    fault "line $number: $second is driven already by [join [drivers $net]]"
                    continue
                }
            }
            edit_pin $term $net
            dict unset opened $first
            dict set touched $second 1
        }
    }
}

# Every net that the file touched ends with one driver, or with no load at all.
dict for {name number} $opened { fault "line $number: $name is left open" }
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set sources [drivers $net]
    if {[llength $sources] > 1} { fault "$name has [llength $sources] drivers: [join $sources]" }
    if {![llength $sources] && [loads $net]} { fault "$name has [loads $net] loads and no driver" }
    if {[dict exists $made $name] && ![llength [$net getITerms]]} { fault "line [dict get $made $name]: $name joins nothing" }
}
if {[llength $faults]} { stage_fail "$changes needs more than metal:\n[join $faults \n]" }
puts "eco_metal: [llength $edits] edits on [dict size $touched] nets"

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# detailed route
# The router loads the wires that are left and routes the rest, and it may move a neighbour
# to make room, so the rerouted nets are counted from the wires themselves. A net that it
# cannot leave as it is can be named in a reroute line of the change file.
set drc_report $reports/${stage}_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    stage_fail "the router stopped: $message"
}
if {![file exists $drc_report]} { stage_fail "the router wrote no report of violations" }
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [set in [open $drc_report]]][close $in]]]
global_connect

# checks after the change
# The self-test moves one cell here, which the comparison below must find.
if {[info exists ::env(ECO_SELFTEST_MOVE)]} {
    set inst [$block findInst $::env(ECO_SELFTEST_MOVE)]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus $status
}

set places_after [cell_places]
set changed {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} { lappend changed "$name removed"; continue }
    lassign $place master location orient status
    lassign [dict get $places_after $name] new_master new_location new_orient new_status
    if {$new_master ne $master} { lappend changed "$name changed from $master to $new_master" }
    if {$new_location ne $location} { lappend changed "$name moved from $location to $new_location" }
    if {$new_orient ne $orient} { lappend changed "$name flipped from $orient to $new_orient" }
    if {$new_status ne $status} { lappend changed "$name changed from $status to $new_status" }
}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} { lappend changed "$name added as [lindex $place 0]" }
}
if {[llength $changed]} { stage_fail "[llength $changed] cell changes in a metal-only stage:\n[join [lrange $changed 0 19] \n]" }
if {$violations} { stage_fail "$violations router violations, listed in $drc_report" }
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }
check_macros
check_obstructions
check_supplies 1

set wires_after [wire_shapes]
set rerouted {}
dict for {name boxes} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $boxes} { lappend rerouted $name }
}
set out [open $folder/rerouted_nets.txt w]
puts $out [join [lsort $rerouted] \n]
close $out

stage_save $stage

# timing after
extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
write_spef $folder/$level.spef
tree_constraints [list read_spef $folder/$level.spef]
check_endpoints
report_corners $stage
report_paths $stage
set slacks_after [corner_slacks]

# report
report_stage $stage
set out [open $reports/$stage.txt a]
puts $out "change_file $changes"
puts $out "edits [llength $edits]"
puts $out "nets_edited [dict size $touched]"
puts $out "nets_rerouted [llength $rerouted]"
puts $out "cells_changed 0"
puts $out ""
puts $out [format "%-20s %12s %12s" figure start $stage]
foreach corner $corners {
    foreach kind {setup hold} index {0 1} {
        puts $out [format "%-20s %12.1f %12.1f" ${kind}_wns_ps_$corner \
            [lindex [dict get $slacks_before $corner] $index] [lindex [dict get $slacks_after $corner] $index]]
    }
}
puts $out [format "%-20s %12s %12d" router_violations $violations_before $violations]
close $out
file copy -force $reports/$stage.txt $folder/report.txt
