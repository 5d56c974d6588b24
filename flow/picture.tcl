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
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image {*}$options -width $width $::env(PNG)
