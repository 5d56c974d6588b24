# usage: tclsh flow/check_selftest.tcl DEF OUT_DIR
lassign $argv source out
set level $::env(LEVEL)
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set tech_tcl $::env(TECH_TCL)
source $tech_tcl

if {![file readable $source]} { puts "cannot read $source"; exit 1 }
file delete -force $out
file mkdir $out
set channel [open $source]
set clean [read $channel]
close $channel

proc section {text name} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text $start]
    if {$start < 0 || $end < 0} { error "no $name section" }
    list $start $end
}
proc write_case {name text} {
    set channel [open $::out/$name.def w]
    puts -nonewline $channel $text
    close $channel
}
proc replace_line {text from to} {
    set index [string first $from $text]
    if {$index < 0} { error "line not found: $from" }
    string replace $text $index [expr {$index + [string length $from] - 1}] $to
}

regexp {UNITS DISTANCE MICRONS (\d+)} $clean -> units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $clean -> die_x0 die_y0 die_x1 die_y1
lassign [section $clean COMPONENTS] start end
set components [split [string range $clean $start $end] \n]
set macro_line ""
set cell_line ""
foreach line $components {
    if {![regexp {^\s+- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) \S+ ;$} $line -> master]} continue
    if {$master in $tech_macros} {
        if {$macro_line eq ""} { set macro_line $line }
    } elseif {$cell_line eq "" && ![string match TAPCELL* $master]} {
        set cell_line $line
    }
}
if {$macro_line eq "" || $cell_line eq ""} { puts "no placed macro or standard cell in $source"; exit 1 }

# faults
write_case clean $clean

regexp {^(.*\) )(\S+)( ;)$} $macro_line -> head orient tail
write_case macro_r90 [replace_line $clean $macro_line "${head}W$tail"]

regexp {\( (-?\d+) (-?\d+) \)} $macro_line -> macro_x macro_y
set moved [regsub {\+ \S+ \( -?\d+ -?\d+ \) \S+ ;$} $cell_line \
    "+ PLACED ( [expr {$macro_x + $units}] [expr {$macro_y + $units}] ) N ;"]
write_case cell_on_macro [replace_line $clean $cell_line $moved]

lassign [section $clean PINS] start end
set pin [string first "\n    - dac_code\[0\] " $clean $start]
if {$pin < 0 || $pin > $end} { puts "no pin dac_code\[0\] in $source"; exit 1 }
set statement_end [string first ";" $clean $pin]
set statement [string range $clean $pin $statement_end]
set north [regsub {\+ (FIXED|PLACED) \( -?\d+ -?\d+ \) \S+ ;$} $statement \
    "+ \\1 ( [expr {($die_x0 + $die_x1) / 2}] $die_y1 ) N ;"]
write_case dac_north [string replace $clean $pin $statement_end $north]

lassign [section $clean NETS] start end
set cut ""
foreach line [split [string range $clean $start $end] \n] {
    if {[regexp {^\s+- .* QN \).* SI \)} $line] || [regexp {^\s+- .* SI \).* QN \)} $line]} {
        set cut $line
        break
    }
}
if {$cut eq ""} { puts "no flop to flop link of a chain in $source"; exit 1 }
regexp {\( (\S+) SI \) } $cut -> cut_flop
write_case chain_cut [replace_line $clean $cut [regsub {\( \S+ SI \) } $cut ""]]
puts "chain_cut opens the scan input of $cut_flop"

# The flow scripts are copied and one more routing layer setting, up to the top metal,
# is added to the floorplan of the level.
file mkdir $out/flow/$level
foreach script [concat [glob flow/*.tcl] [glob flow/$level/*.tcl]] {
    if {[string match check_* [file tail $script]]} continue
    file copy $script $out/flow/[string range $script 5 end]
}
set channel [open $out/flow/$level/floorplan.tcl a]
puts $channel "set_routing_layers -signal M2-M9 -clock M2-M9"
close $channel

# cases
# Each faulty copy must fail on the item that covers its fault, with the fault named, and
# the clean copy must pass. A case is: name, layout, flow folder, item, message.
regexp {^\s+- (\S+) } $macro_line -> macro
regexp {^\s+- (\S+) } $cell_line -> cell
set cases [list \
    [list clean $out/clean.def flow "" ""] \
    [list macro_r90 $out/macro_r90.def flow macro_orientation "$macro is R90"] \
    [list dac_north $out/dac_north.def flow pin_sides "dac_code\[0\] on the north edge"] \
    [list chain_cut $out/chain_cut.def flow scan_chains "without reaching scan_out"] \
    [list cell_on_macro $out/cell_on_macro.def flow keepout "$cell at "] \
    [list routing_m9 $out/clean.def $out/flow routing_layers "routes -signal up to M9"] \
    [list no_layout $out/missing.def flow read "cannot read $out/missing.def"] \
]
set wrong 0
foreach case $cases {
    lassign $case name def flow expected message
    set ::env(DEF) $def
    set ::env(FLOW_DIR) $flow
    set status [catch {exec $openroad -exit -no_init -no_splash flow/check_floorplan.tcl 2>@1} output]
    set channel [open $out/$name.log w]
    puts $channel $output
    close $channel
    set failing [lmap line [split $output \n] {
        expr {[regexp {^(\w+)\s.*\sFAIL$} $line -> item] ? $item : [continue]}
    }]
    if {$expected eq ""} {
        set right [expr {!$status && ![llength $failing]}]
    } else {
        set right [expr {$status && $expected in $failing && [string first $message $output] >= 0}]
    }
    set shown [expr {[llength $failing] ? [join $failing {, }] : "none"}]
    puts [format "%-14s exit %d, failing: %-40s %s" $name $status $shown [expr {$right ? "as expected" : "WRONG"}]]
    if {!$right} { incr wrong }
}
if {$wrong} {
    puts "floorplan check self-test: $wrong of [llength $cases] cases wrong"
    exit 1
}
puts "floorplan check self-test: [llength $cases] of [llength $cases] cases as expected"
