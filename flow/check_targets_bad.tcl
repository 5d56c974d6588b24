set partition_views 1
source flow/stage.tcl

# A bad copy of the routed database for the targets check: a third of the cells moved to
# SLVT, every clock buffer cut to its weakest size, and at the top one partition moved 10 um
# north, away from its neighbour. The spare cells are left as they are, since a spare of
# another kind stops the check before its clock items.
stage_open eco
set block [ord::get_db_block]
set db [ord::get_db]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|CLKBUF|HB\d)x\d+\w*?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind vt]} {
            set weak [$db findMaster BUFx2_ASAP7_75t_$vt]
            if {$weak ne "NULL"} {
                $inst setDoNotTouch 0
                $inst swapMaster $weak
            }
        }
    }
}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    if {[is_spare $inst]} continue
    if {[incr count] % 3 == 0 && [regsub {_(L|R)$} [[$inst getMaster] getName] _SL fast]} {
        set master [$db findMaster $fast]
        if {$master ne "NULL"} {
            $inst setDoNotTouch 0
            $inst swapMaster $master
        }
    }
}
if {$partitions ne ""} {
    set lane [$block findInst u_lane0]
    if {$lane eq "NULL"} { stage_fail "no u_lane0 to move" }
    lassign [$lane getLocation] x y
    $lane setPlacementStatus PLACED
    $lane setLocation $x [expr {$y + [ord::microns_to_dbu 10.0]}]
}
set folder $build/$level/targets_bad
file mkdir $folder
write_db $folder/$level.odb
file copy -force $build/$level/eco/$level.spef $folder/$level.spef
