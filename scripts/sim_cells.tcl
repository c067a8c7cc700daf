# ============================================================================
# sim_cells.tcl    Kit cell models renamed for both threshold flavours
# ============================================================================

# Usage: tclsh scripts/sim_cells.tcl PLATFORM_DIR OUT.v
# The kit ships its behavioural cell models under the RVT names only. The
# netlists use LVT and SLVT cells of the same function, so each model is
# written once for each suffix. The clock gate that the RTL instantiates
# keeps the project's own model.

lassign $argv platform out
set models [lsort [glob -nocomplain $platform/verilog/stdcell/asap7sc7p5t_*_RVT_*.v]]
lappend models $platform/verilog/stdcell/empty.v
if {[llength $models] < 6} {
    puts stderr "sim_cells: no cell models under $platform/verilog/stdcell"
    exit 1
}

set own_models {ICGx1_ASAP7_75t_L}

set text ""
foreach path $models {
    set channel [open $path r]
    append text [read $channel] "\n"
    close $channel
}

# Drop one module by name, from its header to its endmodule
proc drop_module {text name} {
    if {![regexp -indices "\\mmodule\\s+$name\\M" $text span]} {
        return $text
    }
    set start [lindex $span 0]
    set end [string first "endmodule" $text $start]
    return [string replace $text $start [expr {$end + 8}] ""]
}

# The primitives are guarded by macros, so the second copy adds none.
set output ""
foreach suffix {L SL} {
    set copy [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$suffix"]
    foreach name $own_models {
        set copy [drop_module $copy $name]
    }
    append output $copy
}

file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel $output
close $channel
