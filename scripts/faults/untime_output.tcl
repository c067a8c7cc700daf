# ============================================================================
# untime_output.tcl    Deliberate test bug: an output without delay arcs
# ============================================================================

# Usage: tclsh scripts/faults/untime_output.tcl LIB
# Removes every timing group of the first output pin of a timing view, as a
# view written without the output's clock would leave it. The view check
# must then fail.

set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

if {![regexp -indices {pin\("[^"]+"\) \{\s*direction : output;} $text pin]} {
    puts stderr "untime_output: no output pin in $path"
    exit 1
}

# End of a group, from the index of its opening brace
proc group_end {text open} {
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "untime_output: unbalanced group in $path"
}

set pin_open [string first "\{" $text [lindex $pin 0]]
set pin_end [group_end $text $pin_open]
set body [string range $text $pin_open $pin_end]

set removed 0
while {[regexp -indices {\n\s*timing\(\) \{} $body group]} {
    set group_open [string first "\{" $body [lindex $group 0]]
    set body [string replace $body [lindex $group 0] [group_end $body $group_open]]
    incr removed
}
if {$removed == 0} {
    puts stderr "untime_output: the first output pin of $path has no timing group"
    exit 1
}
set text [string replace $text $pin_open $pin_end $body]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
