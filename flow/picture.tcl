source $::env(TECH_TCL)
read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
foreach partition $::env(PARTITIONS) {
    read_lef $::env(BUILD)/$partition/abstract/$partition.lef
}
read_def $::env(DEF)

set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}
# spare groups
# Each group is marked by an M2 obstruction over its cells, in this session only.
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set grow [ord::microns_to_dbu 1.0]
set marker [[ord::get_db_tech] findLayer M2]
dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create [ord::get_db_block] $marker [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]
}

# spares in use
# PICTURE_MARK names instances, such as the spares that a metal-only change took, each marked
# by an M4 obstruction. With PICTURE_MARGIN (um) the picture shows only the window round them.
if {[info exists ::env(PICTURE_MARK)]} {
    set marker [[ord::get_db_tech] findLayer M4]
    set grow [ord::microns_to_dbu 0.5]
    set window {}
    foreach name $::env(PICTURE_MARK) {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "PICTURE_MARK names $name, which the layout does not hold" }
        set box [$inst getBBox]
        odb::dbObstruction_create [ord::get_db_block] $marker [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
        if {![llength $window]} { set window $corners }
        set window [list [expr {min([lindex $window 0], [lindex $corners 0])}] [expr {min([lindex $window 1], [lindex $corners 1])}] \
                         [expr {max([lindex $window 2], [lindex $corners 2])}] [expr {max([lindex $window 3], [lindex $corners 3])}]]
    }
    if {[info exists ::env(PICTURE_MARGIN)]} {
        set margin $::env(PICTURE_MARGIN)
        lappend options -area [list [expr {[lindex $window 0] - $margin}] [expr {[lindex $window 1] - $margin}] \
                                    [expr {[lindex $window 2] + $margin}] [expr {[lindex $window 3] + $margin}]]
    }
}

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image {*}$options -width $width $::env(PNG)
