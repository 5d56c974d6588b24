# threshold voltage mix
# At most 28% of the level's cells may be SLVT. An SLVT cell goes back to its LVT twin wherever
# its own paths still meet and the worst setup slack holds, those with the most slack first.
# If the share is still over the cap, the level needs SLVT beyond it, and the stage fails.
set slvt_cap 0.28
set db [ord::get_db]

proc vt_census {} {
    set counts {L 0 R 0 SL 0}
    set slvt {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
            if {$vt eq "SL"} { lappend slvt $inst }
        }
    }
    list $counts $slvt
}

proc cell_slack {inst} {
    set worst inf
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

lassign [vt_census] counts slvt
set total [tcl::mathop::+ {*}[dict values $counts]]
set start_wns [worst_slack -max]
set floor [expr {min($start_wns, 0.0)}]

set ranked [lsort -real -decreasing -index 1 [lmap inst $slvt { list $inst [cell_slack $inst] }]]
set restored 0
foreach entry $ranked {
    lassign $entry inst slack
    set name [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {_SL$} $name _L]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    if {[cell_slack $inst] < 0 || [worst_slack -max] < $floor - 0.5} {
        $inst swapMaster [$db findMaster $name]
    } else {
        incr restored
    }
}

lassign [vt_census] counts slvt
set share [expr {$total ? double([dict get $counts SL]) / $total : 0.0}]
set out [open $reports/vt_mix.txt w]
puts $out [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%, cap %.0f%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $slvt_cap}]]
puts $out [format "SLVT cells returned to LVT: %d, worst setup slack %.1f ps before, %.1f ps after" \
    $restored $start_wns [worst_slack -max]]
close $out
puts [read [set in [open $reports/vt_mix.txt]]][close $in]
if {$share > $slvt_cap} {
    stage_fail [format "SLVT share %.1f%% over the cap of %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_cap}]]
}
