# ============================================================================
# views.tcl    Abstract and one corner's timing view of the slice
# ============================================================================

# Run once for each corner, each in a session of its own, since a session
# with several corners writes the slow clock-to-output into every view.
source [file join [file dirname [info script]] load.tcl]

load_stage final

# The view is written from constraints without the driving cells, which
# would otherwise be counted into every arc of the model.
set ::writing_timing_views 1
set ::clock_tree_built 1
load_constraints

read_spef $results/final_$corner.spef

set views $results/views
file mkdir $views

# Every layer that the slice uses (M1 to M6) is blocked over the whole
# outline; M7 stays free for the top's wires over the slice.
write_abstract_lef -bloat_occupied_layers $views/$level.lef.whole

# Supply pin straps in pieces
set pin ""
set lines {}
set source [open $views/$level.lef.whole]
foreach line [split [string trimright [read $source] "\n"] "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
    }
    if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set pieces [expr {max(1, int(round(($x1 - $x0) / $grid(pin_piece))))}]
        set step [expr {($x1 - $x0) / $pieces}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            set west [expr {$x0 + $piece * $step}]
            set east [expr {$piece == $pieces - 1 ? $x1 : $x0 + ($piece + 1) * $step}]
            lappend lines [format "%sRECT  %.3f %s %.3f %s ;" $indent $west $y0 $east $y1]
        }
        continue
    }
    lappend lines $line
}
close $source
set channel [open $views/$level.lef w]
puts $channel [join $lines "\n"]
close $channel
file delete $views/$level.lef.whole
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
