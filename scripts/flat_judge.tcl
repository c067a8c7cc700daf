# ============================================================================
# flat_judge.tcl    Verdicts on the flat timing sessions
# ============================================================================

# Usage: tclsh scripts/flat_judge.tcl timing DIR CORNERS MODES
#        tclsh scripts/flat_judge.tcl skew DIR CORNERS LIMITS
# Reads the tables that flat_timing.tcl wrote into DIR. 'timing' fails on
# negative setup or hold slack in any session; 'skew' judges the clock
# arrivals of the functional sessions against LIMITS, given as
# CORNER/CLOCK=PS words. A session without its table fails, and so does a
# shift session without the slack of every slice scan pin.

lassign $argv check dir corners last

proc read_table {path} {
    set channel [open $path r]
    set header [split [gets $channel] ,]
    set rows {}
    while {[gets $channel line] >= 0} {
        set values [split $line ,]
        if {[llength $values] != [llength $header]} {
            error "$path: unreadable line '$line'"
        }
        set row {}
        foreach key $header value $values {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $channel
    return $rows
}

switch -- $check {
    timing {
        set modes $last
        set missing {}
        set failed {}
        set worst(setup) {}
        set worst(hold) {}
        set results 0
        foreach corner $corners {
            foreach mode $modes {
                set path $dir/${corner}_$mode.slack.csv
                if {[catch {read_table $path} rows] || [llength $rows] == 0} {
                    lappend missing "$corner $mode"
                    continue
                }
                foreach row $rows {
                    incr results
                    dict with row {
                        puts [format "flat_timing: %-4s %-5s %-5s %-7s WNS %10.1f ps  TNS %12.1f ps  %6d failing  %s" \
                            $corner $mode $analysis $clock $wns_ps $tns_ps $failing_endpoints $worst_endpoint]
                        if {$wns_ps < 0} {
                            lappend failed "$analysis $corner $mode $clock"
                        }
                        if {$worst($analysis) eq "" || $wns_ps < [lindex $worst($analysis) 0]} {
                            set worst($analysis) [list $wns_ps "$corner $mode $clock"]
                        }
                    }
                }
            }
        }
        # Shift paths through the slices' scan pins: eight scan_in and
        # scan_out pins on each of the eight slices, each with a setup and a
        # hold path.
        set boundary_pins 64
        foreach corner $corners {
            if {"shift" ni $modes} {
                break
            }
            set path $dir/${corner}_shift.boundary.csv
            if {[catch {read_table $path} rows] || [llength $rows] != $boundary_pins} {
                lappend missing "$corner shift boundary ($boundary_pins scan pins)"
                continue
            }
            set low_setup ""
            set low_hold ""
            foreach row $rows {
                dict with row {
                    if {$setup_ps < 0 || $hold_ps < 0} {
                        lappend failed "boundary $corner $pin"
                    }
                    if {$low_setup eq "" || $setup_ps < $low_setup} {
                        set low_setup $setup_ps
                    }
                    if {$low_hold eq "" || $hold_ps < $low_hold} {
                        set low_hold $hold_ps
                    }
                }
                incr results
            }
            puts [format "flat_timing: %-4s shift slice scan pins: %d, worst setup %.1f ps, worst hold %.1f ps" \
                $corner [llength $rows] $low_setup $low_hold]
        }

        set summary [list]
        foreach kind {setup hold} {
            if {$worst($kind) ne ""} {
                lappend summary [format "worst %s %.1f ps (%s)" $kind {*}$worst($kind)]
            }
        }
        if {[llength $missing]} {
            lappend summary "no result for [join $missing {, }]"
        }
        if {[llength $failed]} {
            lappend summary "negative slack in [llength $failed] of $results results"
        }
        set verdict [expr {[llength $missing] || [llength $failed] ? "FAIL" : "PASS"}]
        puts "flat_timing $verdict: [join $summary {; }]"
    }
    skew {
        set limits {}
        foreach word $last {
            if {![regexp {^(\w+)/(\w+)=([0-9.]+)$} $word -> corner clock limit]} {
                puts "clock_skew FAIL: unreadable limit '$word', expected CORNER/CLOCK=PS"
                exit 1
            }
            dict set limits $corner/$clock $limit
        }
        set missing {}
        set failed {}
        set judged 0
        foreach corner $corners {
            set path $dir/${corner}_func.arrival.csv
            if {[catch {read_table $path} rows] || [llength $rows] == 0} {
                lappend missing $corner
                continue
            }
            foreach row $rows {
                dict with row {
                    set limit [expr {[dict exists $limits $corner/$clock] ? [dict get $limits $corner/$clock] : ""}]
                    puts [format "clock_skew: %-4s %-7s %6d sinks  arrival %8.1f to %8.1f ps  skew %7.1f ps  limit %s" \
                        $corner $clock $sinks $min_ps $max_ps $skew_ps [expr {$limit eq "" ? "none" : "$limit ps"}]]
                    if {$limit ne ""} {
                        incr judged
                        if {$skew_ps > $limit} {
                            lappend failed [format "%s %s %.1f ps over %s ps (%s to %s)" $corner $clock $skew_ps $limit $min_pin $max_pin]
                        }
                    }
                }
            }
        }
        if {[llength $missing]} {
            puts "clock_skew FAIL: no functional session at [join $missing {, }]"
            exit 1
        }
        if {$judged != [dict size $limits]} {
            puts "clock_skew FAIL: [dict size $limits] limits given, $judged matched a clock and corner"
            exit 1
        }
        if {[llength $failed]} {
            puts "clock_skew FAIL: [join $failed {; }]"
            exit 1
        }
        puts "clock_skew PASS: $judged clock and corner skews within their limits"
        exit 0
    }
    default {
        puts "flat_judge: unknown check '$check'"
        exit 1
    }
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
