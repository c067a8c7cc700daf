# ============================================================================
# drop_upper_rows.tcl    Deliberate test bug: half the slice's rows lost
# ============================================================================

# Usage: tclsh scripts/faults/drop_upper_rows.tcl DEF
# Deletes the rows of the upper half of the die from a DEF, which shrinks the
# core that the cells stand in. The utilization check must then fail.

set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
    puts stderr "drop_upper_rows: no DIEAREA in $path"
    exit 1
}
set middle [expr {($y0 + $y1) / 2}]
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^ROW \S+ \S+ -?\d+ (-?\d+) } $line -> y] && $y > $middle} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    puts stderr "drop_upper_rows: no row above the middle of $path"
    exit 1
}

set channel [open $path w]
puts -nonewline $channel [join $kept "\n"]
close $channel
