# ============================================================================
# slice_utilization.tcl    Utilization of the slice against its target
# ============================================================================

# Run by the router with KIT and DEF (the slice's) in the environment. The
# utilization is taken as the floorplan sizes the core: the area of the
# standard cells (taps counted, fill and decap not) and of the macros over
# the core area. The share of the standard cells in the core area that is
# left outside the macros and their halos is printed beside it, unjudged.

# Specification's utilization and the largest departure from it, in points
set target_pct 63.0
set margin_pct 1.0

proc fail {message} {
    puts "slice_utilization FAIL: $message"
    exit 1
}

foreach name {KIT DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

foreach name {KIT DEF} {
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
read_def $::env(DEF)

set settings [interp create]
$settings eval [list source flow/settings.tcl]
lassign [$settings eval {set slice(macro_halo)}] halo_x halo_y

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set cell_area 0.0
set macro_area 0.0
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set box [$inst getBBox]
        lappend boxes [list \
            [expr {max($core_x0, [$box xMin] / $dbu - $halo_x)}] \
            [expr {max($core_y0, [$box yMin] / $dbu - $halo_y)}] \
            [expr {min($core_x1, [$box xMax] / $dbu + $halo_x)}] \
            [expr {min($core_y1, [$box yMax] / $dbu + $halo_y)}]]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Area of the union of the halo boxes, on the grid of their edges
set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
set blocked 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
                set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
                break
            }
        }
    }
}

} message]} {
    fail "cannot measure $::env(DEF): $message"
}

if {$cell_area <= 0 || $macro_area <= 0} {
    fail "no standard cells or no macros in $::env(DEF)"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placeable [expr {100.0 * $cell_area / ($core_area - $blocked)}]
set verdict [expr {abs($utilization - $target_pct) <= $margin_pct ? "PASS" : "FAIL"}]
puts [format "slice_utilization %s: %.2f%% (standard cells %.1f um2 and macros %.1f um2 over a %.1f um2 core), target %.0f%% within %.0f point; standard cells over the core less macros and %.1f um halos %.2f%%" \
    $verdict $utilization $cell_area $macro_area $core_area $target_pct $margin_pct $halo_x $placeable]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
