# ============================================================================
# flat_timing.tcl    Top and slices timed flat at one corner and mode
# ============================================================================

# Run by the router with KIT, CORNER, MODE, SDC and SLICE_SDC (the mode's
# constraints of both levels), TOP_NETLIST, SLICE_NETLIST, TOP_SPEF,
# SLICE_SPEF, OUT and THREADS in the environment. Writes the slack of each
# clock and the clock arrival at every register and macro clock pin to
# OUT/CORNER_MODE.*.csv; the judging is left to flat_judge.tcl.

foreach name {KIT CORNER MODE SDC SLICE_SDC TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF OUT THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {KIT SDC SLICE_SDC TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
    if {![file readable $::env($name)]} {
        error "cannot read $::env($name)"
    }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set prefix $::env(OUT)/${corner}_$mode
file mkdir $::env(OUT)
file delete -force $prefix.slack.csv $prefix.arrival.csv $prefix.pins.csv $prefix.boundary.csv

source $::env(KIT)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# One corner a session: with several, every corner would take the slow
# corner's clock latency up to the clock gates.
foreach lib [concat $kit(libs_$corner) $kit(macro_libs)] {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design kyanite_vaf

set slices [get_cells -hierarchical -filter "ref_name == kyanite_vaf_slice"]
if {[llength $slices] != 8} {
    error "the top holds [llength $slices] slice instances, not 8"
}

proc read_parasitics {slices} {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
}
read_parasitics $slices

# The SDC picks its port reference pin from the clock arrivals, so it is read
# with parasitics in place. Its set_load then needs them read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The top's SDC holds what its own logic needs. Flat, the slices' logic
# also needs the slice's clock crossing bounds and the derates of its
# typical-only memories, which name clocks and library cells only and so
# apply unchanged; they are taken from the slice's SDC of the same mode.
set channel [open $::env(SLICE_SDC) r]
set slice_sdc [string map {"\\\n" " "} [read $channel]]
close $channel
foreach line [split $slice_sdc "\n"] {
    if {[regexp {get_ports|get_pins|get_cells|get_nets} $line]} {
        continue
    }
    if {[regexp {^\s*(set_max_delay|set_false_path|set_multicycle_path)\s.*get_clocks} $line]
        || [regexp {^\s*set\s+\w+\s+\[get_lib_cells\s} $line]
        || [regexp {^\s*set_timing_derate\s.*\$\w+\s*$} $line]} {
        puts "flat_timing: from the slice's SDC: [string trim $line]"
        eval $line
    }
}

read_parasitics $slices

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
    }
}

# ----------------------------------------------------------------------------
# Slack of each clock
# ----------------------------------------------------------------------------

# Paths are counted by the clock that captures them, so the delay bounds of
# the crossings count with their receiving clock.
set channel [open $prefix.slack.csv.part w]
puts $channel "analysis,clock,wns_ps,tns_ps,failing_endpoints,worst_endpoint"
foreach {analysis delay} {setup max hold min} {
    array unset worst
    array unset endpoint
    foreach clock [all_clocks] {
        set total([get_name $clock]) 0.0
        set failing([get_name $clock]) 0
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![info exists worst($clock)] || $slack < $worst($clock)} {
            set worst($clock) $slack
            set endpoint($clock) [string map {, ;} [get_full_name [get_property $path endpoint]]]
        }
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set clock [get_name [get_property $path endpoint_clock]]
        incr failing($clock)
        set total($clock) [expr {$total($clock) + [get_property $path slack]}]
    }
    foreach clock [lsort [array names total]] {
        if {![info exists worst($clock)]} {
            error "no $analysis path ends on $clock"
        }
        puts $channel [format "%s,%s,%.1f,%.1f,%d,%s" $analysis $clock $worst($clock) \
            $total($clock) $failing($clock) $endpoint($clock)]
    }
}
close $channel
file rename -force $prefix.slack.csv.part $prefix.slack.csv

# ----------------------------------------------------------------------------
# Scan paths across the slice boundary
# ----------------------------------------------------------------------------

# Shift paths into and out of the slices' chains, timed through the slices'
# own netlists: each slice scan_in and scan_out pin gets its worst setup and
# hold path. The scan enable is held by case analysis in both modes and
# carries no timed path.
if {$mode eq "shift"} {
    set channel [open $prefix.boundary.csv.part w]
    puts $channel "pin,setup_ps,hold_ps"
    foreach slice $slices {
        foreach pin [get_pins -of_objects $slice] {
            if {![string match scan_in* [get_name $pin]] && ![string match scan_out* [get_name $pin]]} {
                continue
            }
            set slacks {}
            foreach delay {max min} {
                set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
                if {[llength $paths] == 0} {
                    error "no $delay path through [get_full_name $pin]"
                }
                lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
            }
            puts $channel "[string map {, ;} [get_full_name $pin]],[join $slacks ,]"
        }
    }
    close $channel
    file rename -force $prefix.boundary.csv.part $prefix.boundary.csv
}

# ----------------------------------------------------------------------------
# Clock arrival at registers and macros
# ----------------------------------------------------------------------------

# Register clock pins, and the clock pins of the memories, whose write clocks
# carry only setup and hold checks and are no registers to the timer
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
}

# The arrival of a pin is the mean of its early and late arrival of the edge
# that rises at the pin, less that edge's time at the source. Both clocks
# rise at 0 and fall at half the period in every mode.
set pins [open $prefix.pins.csv.part w]
puts $pins "clock,pin,arrival_ps"
set found {}
foreach pin $sinks {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        set arrival ""
        foreach {edge offset} [list ^ 0.0 v [expr {[get_property $clock period] / 2.0}]] {
            set pattern "\\($name \\$edge\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
            if {[regexp $pattern $text -> early late]} {
                set arrival [expr {($early + $late) / 2.0 - $offset}]
                break
            }
        }
        if {$arrival eq ""} {
            error "no arrival of $name at [get_full_name $pin]: $text"
        }
        set pin_name [string map {, ;} [get_full_name $pin]]
        puts $pins [format "%s,%s,%.1f" $name $pin_name $arrival]
        dict lappend found $name [list $arrival $pin_name]
    }
}
close $pins
file rename -force $prefix.pins.csv.part $prefix.pins.csv

set channel [open $prefix.arrival.csv.part w]
puts $channel "clock,sinks,min_ps,max_ps,skew_ps,min_pin,max_pin"
dict for {name arrivals} $found {
    set ordered [lsort -real -index 0 $arrivals]
    lassign [lindex $ordered 0] low low_pin
    lassign [lindex $ordered end] high high_pin
    puts $channel [format "%s,%d,%.1f,%.1f,%.1f,%s,%s" $name [llength $ordered] $low $high \
        [expr {$high - $low}] $low_pin $high_pin]
}
close $channel
file rename -force $prefix.arrival.csv.part $prefix.arrival.csv
puts "flat_timing: $corner $mode written"
