# ============================================================================
# widen_channel.tcl    Deliberate test bug: a slice moved off its column
# ============================================================================

# Usage: tclsh scripts/faults/widen_channel.tcl DEF
# Moves slice 1 of a top-level DEF 3 um east, which widens the channel to
# slice 0 past the limit. The channel check must then fail.

set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

if {![regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
    puts stderr "widen_channel: no units in $path"
    exit 1
}
set pattern {\\?g_slice\\?\[1\\?\]\.u_slice kyanite_vaf_slice \+ (?:FIXED|PLACED) \( (-?\d+) -?\d+ \)}
if {![regexp -indices $pattern $text -> x]} {
    puts stderr "widen_channel: no slice 1 in $path"
    exit 1
}
set moved [expr {[string range $text {*}$x] + 3 * $dbu}]
set text [string replace $text {*}$x $moved]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
