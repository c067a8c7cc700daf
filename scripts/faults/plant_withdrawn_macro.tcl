# ============================================================================
# plant_withdrawn_macro.tcl    Deliberate test bug: withdrawn SRAM instanced
# ============================================================================

# Usage: tclsh scripts/faults/plant_withdrawn_macro.tcl FILE
# In a DEF, turns the first fakeram7_128x64 into the withdrawn
# fakeram_256x128; in a Verilog netlist, adds an instance of it to the last
# module. The file is changed in place, and the withdrawn-macro check must
# then fail.

set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

if {[string match *.def $path]} {
    set planted [regsub { fakeram7_128x64 \+} $text { fakeram_256x128 +} text]
} else {
    set last [string last "endmodule" $text]
    set planted [expr {$last >= 0}]
    if {$planted} {
        set text [string replace $text $last $last+8 "  fakeram_256x128 u_withdrawn ();\nendmodule"]
    }
}
if {!$planted} {
    puts stderr "plant_withdrawn_macro: nothing to replace in $path"
    exit 1
}

set channel [open $path w]
puts -nonewline $channel $text
close $channel
