proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set build [setting BUILD build]
set tech_tcl [setting TECH_TCL $build/tech/tech.tcl]
set signoff_dir [setting SIGNOFF_DIR ""]
set corner [setting CORNER TT]
set out [setting OUT ""]
set clock_ports [setting CLOCK_PORTS clk]
if {$signoff_dir eq "" || $out eq ""} { fail "SIGNOFF_DIR and OUT must be set" }
set lower [string tolower $corner]

# inputs of the sign-off power check's run
# A layout of the flow (DEF and SPEF) can be read in place of the check's, with the activity
# of the check's run on an earlier layout: cells that the earlier run lacks then take the
# activity propagated from their inputs, so the figure is an estimate.
set def [setting DEF ""]
set odb $signoff_dir/layout/final.odb
set spef [setting SPEF $signoff_dir/parasitics/$corner.spef]
set ports $signoff_dir/power/ports.sdc
set activity $signoff_dir/activity/activity.tcl
foreach file [list [expr {$def eq "" ? $odb : $def}] $spef $ports $activity] {
    if {![file readable $file]} { fail "cannot read $file" }
}

source $tech_tcl
if {![info exists tech_lib_files($corner)]} { fail "no corner $corner in $tech_tcl" }
# The macros keep the views of the power check (the fixed figures of the SRAMs and partitions)
# at TT. At another corner they have no view, since only the logic's leakage is read there.
foreach liberty $tech_lib_files($corner) {
    if {[string match *fakeram* $liberty]} continue
    read_liberty $liberty
}
if {$corner eq "TT"} {
    foreach liberty [glob -nocomplain $signoff_dir/power/macro*.lib] { read_liberty $liberty }
}
if {$def eq ""} {
    read_db $odb
} else {
    read_lef $tech_tech_lef
    foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
    foreach lef [setting EXTRA_LEFS ""] { read_lef $lef }
    read_def $def
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
# the check's port loads are written in pF
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
set_cmd_units -capacitance fF
namespace eval ::so {}
source $activity

# clock network, traced forward from the clock ports through buffers, inverters and clock gates
proc cell_kind {instance} {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} { return physical }
    set name [get_name $cell]
    if {[string match fakeram* $name] || $name eq "map_lane"} { return macro }
    if {[string match ICG* $name]} { return gate }
    if {[$cell is_buffer] || [$cell is_inverter]} { return buffer }
    if {[string match *DFF* $name] || [string match SDF* $name] || [string match DHL* $name] || [string match DLL* $name]} { return register }
    return logic
}

set clock_nets {}
set clock_cells {}
set sinks {}
set queue {}
foreach port $clock_ports {
    set found [get_nets -quiet $port]
    if {$found eq ""} { fail "no net of the clock port $port" }
    lappend queue $found
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $clock_nets $net_name]} continue
    dict set clock_nets $net_name $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set instance [$pin instance]
        set kind [cell_kind $instance]
        set pin_name [get_property $pin lib_pin_name]
        if {$kind eq "buffer" || ($kind eq "gate" && $pin_name eq "CLK")} {
            dict set clock_cells [get_full_name $instance] $kind
            foreach output [get_pins -quiet -of_objects $instance -filter "direction==output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} { lappend queue $next }
            }
        } else {
            dict set sinks [get_full_name $pin] $kind
        }
    }
}
puts "clock network: [dict size $clock_nets] nets, [dict size $clock_cells] cells, [dict size $sinks] sinks"

# instance power as the check computes it
set table [open $out.instances.tsv w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w"
set registers {}
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    set kind [cell_kind $instance]
    if {[dict exists $clock_cells [get_full_name $instance]]} { set kind clock_[dict get $clock_cells [get_full_name $instance]] }
    if {$kind eq "register" || $kind eq "gate"} { lappend registers $instance }
    puts $table [join [list $name [get_property $instance ref_name] $kind {*}[lrange [sta::instance_power $instance [sta::cmd_scene]] 0 2]] \t]
}
close $table

# clock nets: wire and pin capacitance
set table [open $out.clock_nets.tsv w]
puts $table "net\tdriver\tpin_ff\twire_ff"
dict for {net_name net} $clock_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set driver_name [expr {$driver eq "" ? "port" : [string map {\\ {}} [get_full_name [$driver instance]]]}]
    sta::redirect_string_begin
    report_net [get_full_name $net]
    set text [sta::redirect_string_end]
    # a range of rise and fall figures counts at its middle
    if {![regexp {Pin capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> pin_low pin_high] || ![regexp {Wire capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> wire_low wire_high]} {
        fail "report_net of $net_name has no pin and wire capacitance"
    }
    set pin_cap [expr {$pin_high eq "" ? $pin_low : ($pin_low + $pin_high) / 2.0}]
    set wire_cap [expr {$wire_high eq "" ? $wire_low : ($wire_low + $wire_high) / 2.0}]
    puts $table [join [list [string map {\\ {}} $net_name] $driver_name $pin_cap $wire_cap] \t]
}
close $table

# register clock pins: the registers' power with every pin but the clock held still
if {$corner eq "TT"} {
    foreach instance $registers {
        foreach pin [get_pins -quiet -of_objects $instance] {
            if {[dict exists $sinks [get_full_name $pin]]} continue
            if {[get_property $pin direction] eq "output" && [cell_kind $instance] eq "gate"} continue
            sta::set_power_pin_activity $pin 0 [expr {[get_property $pin direction] eq "output" ? 0.5 : 0}]
        }
    }
    set table [open $out.clock_pins.tsv w]
    puts $table "instance\tinternal_w"
    foreach instance $registers {
        puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [lindex [sta::instance_power $instance [sta::cmd_scene]] 0]] \t]
    }
    close $table
}
puts "power breakdown of $signoff_dir at $corner written to $out.*"
