# ============================================================================
# slvt_everywhere.tcl    Deliberate test bug: every logic cell in SLVT
# ============================================================================

# Usage: tclsh scripts/faults/slvt_everywhere.tcl DEF
# Turns every LVT standard cell of a DEF but taps, fill and decap into its
# SLVT twin, of the same size and pins. The SLVT share check must then fail.

set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < $start} {
    puts stderr "slvt_everywhere: no COMPONENTS in $path"
    exit 1
}
set section [string range $text $start $end]
set swapped [regsub -all {(\n\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_L\M} $section {\1_ASAP7_75t_SL} section]
if {!$swapped} {
    puts stderr "slvt_everywhere: no LVT cell in $path"
    exit 1
}
set text [string replace $text $start $end $section]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
