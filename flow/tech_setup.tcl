#!/usr/bin/env tclsh
# usage: tclsh flow/tech_setup.tcl OUT_DIR

set out [lindex $argv 0]
if {$out eq ""} { set out build/tech }
file mkdir $out/lib

set flow_home /opt/orfs/flow
if {[info exists env(FLOW_HOME)]} { set flow_home $env(FLOW_HOME) }
set platform [file join $flow_home platforms asap7]
if {![file isdirectory $platform]} { error "no ASAP7 platform in $platform" }

proc kit_file {path} {
    if {![file isfile $path]} { error "missing from the kit: $path" }
    return [file normalize $path]
}

# technology and cell views
set tech_lef [kit_file $platform/lef/asap7_tech_1x_201209.lef]
set vts {L R SL}
set cell_lefs {}
foreach vt $vts {
    lappend cell_lefs [kit_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set macros {fakeram7_256x32 fakeram_256x64}
set macro_lefs [lmap name $macros { kit_file $platform/lef/$name.lef }]

# cell names, from the LEF views
set cells {}
foreach lef $cell_lefs {
    set channel [open $lef]
    foreach line [split [read $channel] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} { dict set cells $name 1 }
    }
    close $channel
}
proc cell {base vt} {
    set name ${base}_ASAP7_75t_$vt
    if {![dict exists $::cells $name]} { error "cell $name is not in the kit" }
    return $name
}

# liberty per corner
# The kit packs most Liberty files with gzip. Plain copies are written for tools that read no .gz.
proc liberty {path} {
    global out
    set path [kit_file $path]
    if {[file extension $path] ne ".gz"} { return $path }
    set plain [file normalize $out/lib/[file rootname [file tail $path]]]
    if {![file exists $plain] || [file mtime $plain] < [file mtime $path]} {
        set in [open $path rb]
        zlib push gunzip $in
        set copy [open $plain.part wb]
        fcopy $in $copy
        close $in
        close $copy
        file rename -force $plain.part $plain
    }
    return $plain
}

set lib_dir $platform/lib/NLDM
set lib_files {}
foreach corner {SS TT FF} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files [liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
        foreach group {AO OA SIMPLE} {
            lappend files [liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
        }
        lappend files [liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    }
    # the SRAM models have a typical view only, used at every corner
    foreach name $macros { lappend files [liberty $lib_dir/$name.lib] }
    dict set lib_files $corner $files
}

# SRAM views without power
# Sign-off gives each SRAM the specification's power at full read rate, which adds to what its
# Liberty view holds. These copies drop the view's internal and leakage power, so that the
# specification's figure stands alone. The flow itself reads the kit's views.
foreach name $macros {
    set in [open [kit_file $lib_dir/$name.lib]]
    set text [read $in]
    close $in
    set kept {}
    set skip 0
    foreach line [split $text \n] {
        if {!$skip && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} { set skip 1 }
        if {$skip} {
            incr skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$skip == 1} { set skip 0 }
            continue
        }
        regsub {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+} $line {\10} line
        lappend kept $line
    }
    set copy [open $out/lib/$name.no_power.lib w]
    puts -nonewline $copy [join $kept \n]
    close $copy
}

# dont-use
set platform_dont_use {}
set channel [open [kit_file $platform/config.mk]]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
        lappend platform_dont_use {*}$words
    }
}
close $channel
if {"*xp*_ASAP7*" ni $platform_dont_use} { error "platform dont-use list changed: $platform_dont_use" }

# Scan replacement swaps DFFHQN for SDFH, so flops without a scan twin are barred.
# Clock gates enter only through the clock gate wrapper.
set no_scan_twin {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*}
set dont_use [concat [lsearch -all -inline -not $platform_dont_use SDF*] $no_scan_twin]
# Synthesis maps plain flops only. Layout may size the scan flops it swaps in.
set synth_dont_use [concat $dont_use {SDF*}]

# clock tree cells, LVT
set clock_buffers [lmap size {4 6f 8 12f 16f} { cell BUFx$size L }]
set clock_inverters [lmap size {8 10 12 16 20} { cell CKINVDCx$size L }]

# The delay cells match the dont-use pattern *xp*, so hold repair must free them itself.
set hold_cells [lmap size {1 2 3 4} { cell HB${size}xp67 L }]
lappend hold_cells [cell BUFx2 L]

# tie, fill and tap
set tie_high [list [cell TIEHIx1 L] H]
set tie_low [list [cell TIELOx1 L] L]
set fill_cells {}
foreach vt $vts {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells [cell $base $vt] }
}
set tap_cell [cell TAPCELL L]

# wire parasitics, per um
# The kit gives M8 and M9 no resistance. The sign-off extraction rules use 8.4e-3 and 8.9e-3 kohm/um.
set layer_rc {}
set wire_rc {}
set channel [open [kit_file $platform/setRC.tcl]]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[string match #* $line] || $line eq ""} continue
    set words [lassign $line command]
    set values [dict create]
    set key ""
    foreach word $words {
        switch -- $word {
            -layer - -via { set key layer }
            -resistance { set key resistance }
            -capacitance { set key capacitance }
            -signal - -clock { dict set values kind [string range $word 1 end]; set key "" }
            default { if {$key ne ""} { dict set values $key $word; set key "" } }
        }
    }
    switch -- $command {
        set_layer_rc { dict set layer_rc [dict get $values layer] [dict remove $values layer] }
        set_wire_rc { dict set wire_rc [dict get $values kind] [dict remove $values kind] }
    }
}
close $channel
dict set layer_rc M8 resistance 8.4e-3
dict set layer_rc M9 resistance 8.9e-3

foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V4 V8} {
    if {![dict exists $layer_rc $layer resistance]} { error "no resistance for $layer in the kit" }
}

# tech.tcl for the layout scripts
set tcl [open $out/tech.tcl.part w]
puts $tcl "set tech_platform [list [file normalize $platform]]"
foreach name {tech_lef cell_lefs macro_lefs macros dont_use synth_dont_use clock_buffers clock_inverters
              hold_cells tie_high tie_low fill_cells tap_cell layer_rc wire_rc} {
    puts $tcl "set tech_$name [list [set $name]]"
}
puts $tcl "array set tech_lib_files [list $lib_files]"
puts $tcl {
proc tech_set_rc {} {
    dict for {layer values} $::tech_layer_rc {
        set option [expr {[string match V* $layer] ? "-via" : "-layer"}]
        set words {}
        dict for {key value} $values { lappend words -$key $value }
        set_layer_rc $option $layer {*}$words
    }
    dict for {kind values} $::tech_wire_rc {
        set_wire_rc -$kind -resistance [dict get $values resistance] -capacitance [dict get $values capacitance]
    }
}}
close $tcl
file rename -force $out/tech.tcl.part $out/tech.tcl

# tech.mk for make, with the flow's variable names where it has one
set mk [open $out/tech.mk.part w]
puts $mk "TECH_PLATFORM = [file normalize $platform]"
puts $mk "TECH_LEF = $tech_lef"
puts $mk "SC_LEF = [lindex $cell_lefs 0]"
puts $mk "CELL_LEFS = $cell_lefs"
puts $mk "MACRO_LEFS = $macro_lefs"
puts $mk "ADDITIONAL_LEFS = [concat [lrange $cell_lefs 1 end] $macro_lefs]"
dict for {corner files} $lib_files { puts $mk "LIB_FILES_$corner = $files" }
puts $mk "DONT_USE_CELLS = $dont_use"
puts $mk "SYNTH_DONT_USE_CELLS = $synth_dont_use"
puts $mk "CLOCK_BUFFERS = $clock_buffers"
puts $mk "CLOCK_INVERTERS = $clock_inverters"
puts $mk "HOLD_CELLS = $hold_cells"
puts $mk "TIEHI_CELL_AND_PORT = $tie_high"
puts $mk "TIELO_CELL_AND_PORT = $tie_low"
puts $mk "FILL_CELLS = $fill_cells"
puts $mk "TAP_CELL_NAME = $tap_cell"
close $mk
file rename -force $out/tech.mk.part $out/tech.mk
