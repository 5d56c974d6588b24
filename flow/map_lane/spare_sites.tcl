# spare group sites
# Nine groups on a 3 x 3 grid over the datapath east of the SRAMs, one in the strip of input
# registers west of them and one in each channel between SRAM pairs.
set macro_boxes [lsort -real -index 0 [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box xMax]]
}]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set columns [lsort -unique -real -index 0 $macro_boxes]
set west [lindex $columns 0 0]
set east [tcl::mathfunc::max {*}[lmap box $columns { lindex $box 1 }]]

set spare_sites {}
foreach column {1 3 5} {
    foreach row {1 3 5} {
        lappend spare_sites [list [expr {$east + ($core_x1 - $east) * $column / 6.0}] \
                                  [expr {$core_y0 + ($core_y1 - $core_y0) * $row / 6.0}]]
    }
}
lappend spare_sites [list [expr {($core_x0 + $west) / 2}] $middle_y]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > 2.0} { lappend spare_sites [list [expr {[lindex $left 1] + $gap / 2}] $middle_y] }
}
