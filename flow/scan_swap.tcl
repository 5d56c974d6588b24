source flow/stage.tcl

stage_open floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} { stage_fail "$level has no scan_en port" }
set enable [$scan_en getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $scan_en connect $enable
}

# flops
# Every DFFHQN is rebuilt as the scan flop of the same drive and threshold voltage, under its
# own name. SDFH has QN only, so the chains invert at every stage. Until the chains are
# stitched after placement, each scan input hangs on its own flop's output, because an open
# input would be an unconstrained endpoint.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { stage_fail "no scan flop for [$inst getName] ($name)" }
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set flop [$inst getName]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $flop]
        if {$group ne "NULL"} { $group addInst $inst }
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        set output [dict get $nets QN]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${flop}_QN]
            [$inst findITerm QN] connect $output
        }
        [$inst findITerm SI] connect $output
        incr swapped
    } elseif {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match SDFH* $name] &&
              ![string match ICG* $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
if {[llength $plain]} { stage_fail "[llength $plain] flops have no scan twin: [lrange $plain 0 9]" }
puts "scan: $swapped flops swapped"
global_connect

stage_constraints
check_macros
check_supplies
report_stage swap
stage_save swap
