# usage: tclsh remove_ports.tcl NETLIST OUT TOP PORT..
# Turns output ports of the top module into plain wires, for a netlist whose scan outputs
# the reference does not have. The netlist must have a port list without directions.
set ports [lassign $argv netlist out top]
set channel [open $netlist]
set text [read $channel]
close $channel

if {![regexp -indices "(?:^|\\n)module\\s+\\\\?$top\\s*\\(" $text head]} { error "no module $top in $netlist" }
set open [lindex $head 1]
set close [string first ");" $text $open]
set names [lmap word [split [string range $text $open+1 $close-1] ,] { string trim $word }]
set body_end [string first "endmodule" $text $close]
set body [string range $text $close $body_end-1]

foreach port $ports {
    set kept [lsearch -all -inline -exact -not $names $port]
    if {[llength $kept] == [llength $names]} { error "port $port not in the port list of $top" }
    set names $kept
    if {![regsub -all "(\\n\\s*)output(\\s+(?:\\\[\[^\]\]+\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body]} {
        error "no output declaration of $port in $top"
    }
}

set header [join $names ",\n    "]
set result "[string range $text 0 $open]$header$body[string range $text $body_end end]"
set channel [open $out w]
puts -nonewline $channel $result
close $channel
