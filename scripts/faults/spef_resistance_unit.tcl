# ============================================================================
# spef_resistance_unit.tcl    Deliberate test bug: SPEF resistance in kOhm
# ============================================================================

# Usage: tclsh scripts/faults/spef_resistance_unit.tcl SPEF
# Declares the resistances of an extracted SPEF in kOhm instead of Ohm, so
# every wire of the level is a thousand times as resistive. The flat timing
# check must then fail.

set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

if {![regsub -line {^\*R_UNIT 1 OHM$} $text {*R_UNIT 1 KOHM} text]} {
    puts stderr "spef_resistance_unit: no resistance unit of 1 OHM in $path"
    exit 1
}

set channel [open $path w]
puts -nonewline $channel $text
close $channel
