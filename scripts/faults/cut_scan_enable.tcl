# ============================================================================
# cut_scan_enable.tcl    Deliberate test bug: one scan flop never shifts
# ============================================================================

# Usage: tclsh scripts/faults/cut_scan_enable.tcl NETLIST
# Ties the scan enable of the first scan flop of a netlist low, so that in
# shift mode it takes its functional input and its chain carries that
# instead. The chain stays connected, so only the shift simulation can fail.

set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

if {![regexp -indices {SDFH\w+\s+\S+\s*\([^;]*?\.SE\(([^)]+)\)} $text -> net]} {
    puts stderr "cut_scan_enable: no scan flop in $path"
    exit 1
}
set text [string replace $text {*}$net "1'b0"]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
