# ============================================================================
# mirror_cache_ram.tcl    Deliberate test bug: tag RAM pins face away
# ============================================================================

# Usage: tclsh scripts/faults/mirror_cache_ram.tcl DEF
# Mirrors the tag RAM of a placed slice DEF in place, so that its pin edge
# turns away from the spine. The floorplan check must then fail.

set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

set pattern {(u_tag_ram\S* fakeram7_128x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(FN|N|FS|S) }
if {![regexp -indices $pattern $text -> head orientation]} {
    puts stderr "mirror_cache_ram: no tag RAM in $path"
    exit 1
}
set mirrored [dict get {FN N N FN FS S S FS} [string range $text {*}$orientation]]
set text [string replace $text {*}$orientation $mirrored]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
