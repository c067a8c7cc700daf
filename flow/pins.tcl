# ============================================================================
# pins.tcl    South-edge pins in the order of the pin table
# ============================================================================

# Each row of flow/pin_order.csv gives a group of ports and its stretch of
# the south edge, as shares of the die width from west to east. Groups keep
# the table's order, and buses run from bit 0 in the west.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]

set layer [[ord::get_db_tech] findLayer $pins(layer)]
set track_grid [$block findTrackGrid $layer]
set track_origin [expr {double([lindex [$track_grid getGridPatternX 0] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$track_grid getGridPatternX 0] 2]) / $dbu}]

set bterm_names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend bterm_names [$bterm getName]
    }
}
set pin_width [expr {double([$layer getWidth]) / $dbu}]

set table [open $flow_dir/pin_order.csv r]
gets $table
set placed {}
while {[gets $table line] >= 0} {
    lassign [split $line ,] row_level group ports start end
    if {$row_level ne $level} {
        continue
    }

    set names {}
    foreach pattern $ports {
        if {[string match {*\[\*\]} $pattern]} {
            set base [string range $pattern 0 end-3]
            set bits {}
            foreach name $bterm_names {
                if {[regexp "^[regsub -all {[][\\.]} $base {\\&}]\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
                    lappend bits $bit
                }
            }
            foreach bit [lsort -integer $bits] {
                lappend names "$base\[$bit\]"
            }
        } elseif {$pattern in $bterm_names} {
            lappend names $pattern
        }
    }
    if {[llength $names] == 0} {
        puts "pins: group '$group' matches no port"
        continue
    }

    set x_start [expr {$die_x0 + $start * $die_width}]
    set x_end   [expr {$die_x0 + $end * $die_width}]
    set step    [expr {($x_end - $x_start) / [llength $names]}]
    if {$step < $pins(min_pitch)} {
        error "pins: group '$group' needs [expr {[llength $names] * $pins(min_pitch)}] um, has [expr {$x_end - $x_start}] um"
    }

    set index 0
    foreach name $names {
        set x [expr {$x_start + ($index + 0.5) * $step}]
        set track [expr {round(($x - $track_origin) / $track_pitch)}]
        set x [expr {$track_origin + $track * $track_pitch}]
        place_pin -pin_name $name -layer $pins(layer) \
            -location [list $x [expr {$pins(length) / 2.0}]] \
            -pin_size [list $pin_width $pins(length)] -force_to_die_boundary
        lappend placed $name
        incr index
    }
    puts [format "pins: %-26s %4d pins, %7.2f to %7.2f um" $group [llength $names] $x_start $x_end]
}
close $table

set missing {}
foreach name $bterm_names {
    if {$name ni $placed} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "pins: no table row for [llength $missing] ports, such as [lrange $missing 0 4]"
}
