# Copy of a netlist whose top has some output ports turned into plain wires
# tclsh tools/strip_ports.tcl IN OUT TOP PORT...

lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

set start [string first "module $top" $text]
if {$start < 0} {
    puts stderr "strip_ports: no module $top in $source"
    exit 1
}
set close [string first ";" $text $start]
set stop [string first "endmodule" $text $close]
set header [string range $text $start $close]
set body [string range $text [expr {$close + 1}] [expr {$stop - 1}]]

set open [string first "(" $header]
set names [lmap name [split [string range $header [expr {$open + 1}] end-2] ","] {string trim $name}]
foreach port $ports {
    if {$port ni $names} {
        puts stderr "strip_ports: $port is not a port of $top"
        exit 1
    }
    set names [lsearch -all -inline -not -exact $names $port]
    set pattern [format {\moutput(\s+\[[^]]*\])?\s+%s\s*;} $port]
    if {![regsub $pattern $body "wire\\1 $port;" body]} {
        puts stderr "strip_ports: $port is not declared as an output of $top"
        exit 1
    }
}
set header "[string range $header 0 $open][join $names {, }]);"

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]
puts -nonewline $channel $header
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $stop end]
close $channel
