# ============================================================================
# clock_insertion.tcl    Clock insertion and register skew of one level
# ============================================================================

# Run by the router with the flow's stage environment (KIT, LEVEL, RESULTS,
# SDC, THREADS, and BLOCK_LEF and BLOCK_LIB at the top) and OUT. Reads the
# level's final database and slow-corner parasitics and writes, for each
# clock, its sinks and the range of their insertion delay at the slow
# corner. A pin's insertion is the mean of its early and late clock arrival,
# as the flat check counts arrivals. A figure that cannot be read stops the
# script with an error, so a missing file never gives an empty table.

source [file join [file dirname [info script]] .. flow load.tcl]

load_stage final
set ::clock_tree_built 1
load_constraints
read_spef $results/final_slow.spef

set channel [open $::env(OUT).part w]
puts $channel "clock,sinks,min_ps,max_ps,registers,register_min_ps,register_max_ps,register_skew_ps,max_pin"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set all {}
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set insertion [expr {($early + $late) / 2.0}]
        lappend all [list $insertion [get_full_name $pin]]
        if {[get_property $pin name] eq "CLK"} {
            lappend registers $insertion
        }
    }
    if {[llength $all] == 0 || [llength $registers] == 0} {
        error "no register clock pin on $name"
    }
    set all [lsort -real -index 0 $all]
    set registers [lsort -real $registers]
    puts $channel [format "%s,%d,%.1f,%.1f,%d,%.1f,%.1f,%.1f,%s" $name [llength $all] \
        [lindex $all 0 0] [lindex $all end 0] [llength $registers] [lindex $registers 0] [lindex $registers end] \
        [expr {[lindex $registers end] - [lindex $registers 0]}] [lindex $all end 1]]
}
close $channel
file rename -force $::env(OUT).part $::env(OUT)
puts "clock_insertion $level: [file tail $::env(OUT)] written"
