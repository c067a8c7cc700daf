# ============================================================================
# unreset_output.tcl    Deliberate test bug: an output register loses reset
# ============================================================================

# Usage: tclsh scripts/faults/unreset_output.tcl NETLIST PORT
# Finds the scan flop behind an output port of a netlist, through its output
# buffer and inverters, and feeds the flop's own output back to its data
# input. The flop then toggles from its unknown start and no reset reaches
# it, so the four-state reset check must fail.

lassign $argv path port
set channel [open $path r]
set text [read $channel]
close $channel

# Cell statements by the net that each drives
set drivers {}
foreach statement [split $text ";"] {
    if {[regexp {\.(?:Y|QN)\(([^)]+)\)} $statement -> net]} {
        dict set drivers [string trim $net] $statement
    }
}

set net $port
for {set depth 0} {$depth < 16} {incr depth} {
    if {![dict exists $drivers $net]} {
        puts stderr "unreset_output: nothing drives $net in $path"
        exit 1
    }
    set statement [dict get $drivers $net]
    if {[regexp {^\s*SDFH} $statement]} {
        break
    }
    if {![regexp {^\s*(BUF|INV|HB)\w*\s.*\.A\(([^)]+)\)} $statement -> kind input]} {
        puts stderr "unreset_output: $net comes from no register through buffers"
        exit 1
    }
    set net [string trim $input]
}
if {![regexp {^\s*SDFH} $statement]} {
    puts stderr "unreset_output: no register behind $port"
    exit 1
}

set start [string first $statement $text]
if {![regexp -indices {\.D\(([^)]+)\)} $statement -> data] || $start < 0} {
    puts stderr "unreset_output: cannot rewire the register behind $port"
    exit 1
}
set text [string replace $text [expr {$start + [lindex $data 0]}] [expr {$start + [lindex $data 1]}] "$net "]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
