# ============================================================================
# slice_channels.tcl    Channel widths between the slices at the top
# ============================================================================

# Run by the router with KIT, DEF (the top's) and BLOCK_LEF (the slice's
# abstract) in the environment. Measures the gap between neighbouring slices
# in each row and between the two rows where they face each other.

# Widest channel that the specification allows, in um
set limit_um 12.0

proc fail {message} {
    puts "slice_channels FAIL: $message"
    exit 1
}

foreach name {KIT DEF BLOCK_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

foreach name {KIT DEF BLOCK_LEF} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}

if {[catch {

source $::env(KIT)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Outline of each slice in um, by row (lower edge)
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kyanite_vaf_slice"} {
        continue
    }
    set box [$inst getBBox]
    set outline [list [string map {\\ ""} [$inst getName]] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    dict lappend rows [$box yMin] $outline
}

} message]} {
    fail "cannot read the slices of $::env(DEF): $message"
}

set sizes [lmap {y members} $rows { llength $members }]
if {$sizes ne {4 4}} {
    fail "expected two rows of four slices, found rows of [join $sizes {, }]"
}

set channels {}
foreach {y members} $rows {
    set ordered [lsort -real -index 1 $members]
    foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
        lappend channels [list "[lindex $west 0] to [lindex $east 0]" [expr {[lindex $east 1] - [lindex $west 3]}]]
    }
}

# Between the rows: each south slice against the north slice over it
lassign [lsort -integer [dict keys $rows]] south_y north_y
foreach south [lsort -real -index 1 [dict get $rows $south_y]] {
    foreach north [dict get $rows $north_y] {
        if {[lindex $north 1] < [lindex $south 3] && [lindex $south 1] < [lindex $north 3]} {
            lappend channels [list "[lindex $south 0] to [lindex $north 0]" [expr {[lindex $north 2] - [lindex $south 4]}]]
        }
    }
}

set faults {}
foreach channel $channels {
    lassign $channel between width
    puts [format "slice_channels: %-50s %6.2f um" $between $width]
    if {$width < 0.0 || $width > $limit_um + 1e-3} {
        lappend faults [format "%s %.2f um" $between $width]
    }
}
set widths [lmap channel $channels { lindex $channel 1 }]
set verdict [expr {[llength $faults] == 0 && [llength $channels] == 10 ? "PASS" : "FAIL"}]
puts [format "slice_channels %s: %d channels from %.2f to %.2f um, limit %.0f um%s" $verdict [llength $channels] \
    [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $limit_um \
    [expr {[llength $faults] ? "; outside: [join $faults {, }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
