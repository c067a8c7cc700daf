# ============================================================================
# turn_slice.tcl    Deliberate test bug: one slice mirrored at the top
# ============================================================================

# Usage: tclsh scripts/faults/turn_slice.tcl DEF
# Mirrors the first kyanite_vaf_slice of a placed top DEF in place, keeping
# its outline. The floorplan check must then fail.

set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

set pattern { kyanite_vaf_slice \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) (N) }
if {![regexp -indices $pattern $text -> orientation]} {
    puts stderr "turn_slice: no slice in R0 in $path"
    exit 1
}
set text [string replace $text {*}$orientation FN]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
