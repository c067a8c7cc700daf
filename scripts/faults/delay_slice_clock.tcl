# ============================================================================
# delay_slice_clock.tcl    Deliberate test bug: one slice clock delayed
# ============================================================================

# Usage: tclsh scripts/faults/delay_slice_clock.tcl NETLIST
# Puts a chain of ten buffers between the top's clk_mem tree and the clock
# pin of slice 5 in a top-level netlist, which delays every register of that
# slice by some 150 ps. The clock skew check must then fail.

set path [lindex $argv 0]
set stages 10
set channel [open $path r]
set text [read $channel]
close $channel

set pattern {kyanite_vaf_slice\s+\\g_slice\[5\]\.u_slice\s*\(\s*\.clk_mem\(([^)]+)\)}
if {![regexp -indices $pattern $text instance net]} {
    puts stderr "delay_slice_clock: no clk_mem pin of slice 5 in $path"
    exit 1
}
set source [string range $text {*}$net]
set text [string replace $text {*}$net "clock_fault_net$stages"]

# The buffers go in ahead of the slice, so that their nets are declared
# before the slice uses them.
set chain ""
set input $source
for {set stage 1} {$stage <= $stages} {incr stage} {
    append chain " wire clock_fault_net$stage;\n"
    append chain " BUFx2_ASAP7_75t_L clock_fault_buffer$stage (.A($input ), .Y(clock_fault_net$stage));\n"
    set input clock_fault_net$stage
}
set start [lindex $instance 0]
set text "[string range $text 0 [expr {$start - 1}]]$chain[string range $text $start end]"

set channel [open $path w]
puts -nonewline $channel $text
close $channel
