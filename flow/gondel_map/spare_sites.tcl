# spare group sites
# Twelve groups on a 4 x 3 grid over the control region between the two SRAMs, three up each
# of the east and west strips and one in each channel between lanes.
set lanes {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] { um $value }]
    if {[$master getName] in $partitions} { lappend lanes $box } else { lappend srams $box }
}
set lanes [lsort -real -index 1 $lanes]
set srams [lsort -real -index 0 $srams]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [lindex $lanes 0] lane_x0 lane_y0 lane_x1
set lane_top [lindex $lanes end 3]
set control_x0 [lindex $srams 0 2]
set control_x1 [lindex $srams end 0]

set spare_sites {}
foreach column {1 3 5 7} {
    foreach row {1 3 5} {
        lappend spare_sites [list [expr {$control_x0 + ($control_x1 - $control_x0) * $column / 8.0}] \
                                  [expr {$core_y0 + ($lane_y0 - $core_y0) * $row / 6.0}]]
    }
}
foreach row {1 3 5} {
    lappend spare_sites [list [expr {($lane_x1 + $core_x1) / 2}] [expr {$lane_y0 + ($lane_top - $lane_y0) * $row / 6.0}]]
}
foreach row {1 3 5} {
    lappend spare_sites [list [expr {($core_x0 + $lane_x0) / 2}] [expr {$lane_y0 + ($lane_top - $lane_y0) * $row / 6.0}]]
}
foreach below [lrange $lanes 0 end-1] above [lrange $lanes 1 end] {
    lappend spare_sites [list [expr {($lane_x0 + $lane_x1) / 2}] [expr {([lindex $below 3] + [lindex $above 1]) / 2}]]
}
