# ----------------------------------------------------------------------------
# inverted_gate.tcl : netlist copy with one output gate inverted
# ----------------------------------------------------------------------------
#
# Usage: tclsh tests/cases/inverted_gate.tcl PORT NETLIST OUTPUT
# Swaps the inverter that drives PORT for a buffer, or the buffer for an
# inverter, and changes nothing else.

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh inverted_gate.tcl PORT NETLIST OUTPUT"
    exit 2
}
lassign $argv port input_path output_path

set channel [open $input_path r]
set lines [split [read $channel] "\n"]
close $channel

# ----------------------------------------------------------------------------
# Driver of the port
# ----------------------------------------------------------------------------

set drivers [lsearch -all -regexp $lines "\\.Y\\($port\\)"]
if {[llength $drivers] != 1} {
    puts stderr "$input_path: [llength $drivers] cells drive $port, one expected"
    exit 1
}

set index [lindex $drivers 0]
while {$index >= 0 && ![regexp {^\s*(\S+)\s+(\S+)\s+\(} [lindex $lines $index] -> master instance]} {
    incr index -1
}
if {$index < 0} {
    puts stderr "$input_path: no instance found before the driver of $port"
    exit 1
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

if {[regexp {^INV[^_]*_(ASAP7_75t_\w+)$} $master -> flavour]} {
    set swapped BUFx2_$flavour
} elseif {[regexp {^BUF[^_]*_(ASAP7_75t_\w+)$} $master -> flavour]} {
    set swapped INVx1_$flavour
} else {
    puts stderr "$input_path: $port is driven by $master $instance, neither an inverter nor a buffer"
    exit 1
}

set line [lindex $lines $index]
regsub -- "\\m$master\\M" $line $swapped line
lset lines $index $line

set channel [open $output_path w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "$output_path: $instance driving $port is now $swapped, was $master"
