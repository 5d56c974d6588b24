# usage: gatesyn tools/synth.tcl LEVEL OUT_DIR TECH_TCL SDC THREADS RTL_FILES..
set rtl_files [lassign $argv level out tech_tcl sdc threads]
file mkdir $out
source $tech_tcl

# libraries
# LVT only. SLVT is kept back for repair in layout, within its cap.
set libraries [lsearch -all -inline -regexp $tech_lib_files(SS) {_LVT_|fakeram}]
read_liberty $libraries
set_dont_use $tech_synth_dont_use
set_tie_cells -high $tech_tie_high -low $tech_tie_low
read_lef -tech $tech_tech_lef
read_lef -library [lrange $tech_cell_lefs 0 1]
read_lef -library $tech_macro_lefs
tech_set_rc
set_thread_count $threads

# design
if {$level eq "gondel_map"} {
    read_rtl -top $level -blackbox map_lane $rtl_files
} else {
    read_rtl -top $level $rtl_files
}

# registers
# The precoder state copies, the amplitude table replicas and the shadow table are equal
# from reset on, and must stay as written, stored without inversion.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# clock gates instantiated by the wrapper stay, also those held open
set gates [get_cells -hierarchical *.u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# The base partition is built with a price on switching power (doc/plan.rst, Power recovery).
# The top keeps its netlist, whose cell names revision 2's change file uses, and a speed
# grade keeps the balanced goal.
set grade [expr {[info exists ::env(SDC_TAG)] ? $::env(SDC_TAG) : ""}]
set goal [expr {$level eq "map_lane" && $grade eq "" ? {-power 1} : {}}]
synthesize {*}$goal -stages $out/stages -removed $out/removed.txt

write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# summary
set total 0
set area 0.0
set flops 0
set boxes 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        incr boxes
        if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
        continue
    }
    incr total
    incr by_vt($vt)
    set area [expr {$area + $cell_area}]
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
}
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "cells $total"
puts $summary "flops $flops"
puts $summary "macros_and_blocks $boxes"
puts $summary [format "area_um2 %.1f" $area]
foreach vt {L R SL} {
    puts $summary [format "cells_%s %d %.1f%%" $vt $by_vt($vt) [expr {$total ? 100.0 * $by_vt($vt) / $total : 0}]]
}
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
