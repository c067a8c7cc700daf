# ============================================================================
# floorplan_top.tcl    Top outline, slice array, band, pins and grid
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_netlist $::env(NETLIST)
load_constraints
run_hook floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four slice columns with 12 um channels and 6 um at the die edges set the
# width; the height is half of it, and what the two rows of slices and the
# channel between them leave at the south is the band of shared units.
set slice_master [$db findMaster kyanite_vaf_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

set site [kit_site]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set channel    $top(channel)
set edge       $top(edge_margin)
set margin     $top(core_margin)
set die_width  [expr {4.0 * $slice_width + 3.0 * $channel + 2.0 * $edge}]
set die_height [expr {$die_width / 2.0}]
set sites      [expr {int(round(($die_width - 2.0 * $margin) / $site_width))}]
set rows       [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]

initialize_floorplan -site $kit(site) -rows $rows -sites $sites -core_space $margin
source $kit(tracks)
routing_layers

set die [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Slice array
# ----------------------------------------------------------------------------

# Slices 0-3 form the south row from west to east and 4-7 the north row,
# all in R0. Columns snap to 0.432 um, where the cell sites and the M5
# tracks of the slice pins meet the top's; rows snap to 2.16 um.
set column_step 0.432
set row_step    2.16
# Both snaps round towards the neighbouring slice, so no channel ends up wider
# than its setting. The band keeps at least the height that the slice's shape
# was derived for, and the channel between the rows takes the rest: a slice
# one cell row taller would otherwise cost the band a whole row step.
set north_y [snap_down [expr {$die_height - $edge - $slice_height}] $row_step]
set south_y [expr {ceil(($north_y - $channel - $slice_height) / $row_step - 1e-6) * $row_step}]
set band_least [expr {ceil($slice(band_height) / $row_step - 1e-6) * $row_step}]
if {$south_y < $band_least} {
    set south_y $band_least
}
set band_height $south_y

set column_x [list [snap $edge $column_step]]
for {set column 1} {$column < 4} {incr column} {
    set west_x [lindex $column_x end]
    lappend column_x [snap_down [expr {$west_x + $slice_width + $channel}] $column_step]
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kyanite_vaf_slice"} {
        if {![regexp {g_slice\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
            error "floorplan: slice instance [$inst getName] has no index"
        }
        dict set slices $index $inst
    }
}
if {[dict size $slices] != 8} {
    error "floorplan: expected 8 slices, found [dict size $slices]"
}

dict for {index inst} $slices {
    set column [expr {$index % 4}]
    set y [expr {$index < 4 ? $south_y : $north_y}]
    set x [lindex $column_x $column]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}
puts [format "floorplan: die %.2f x %.2f um, slices %.2f x %.2f um, band %.2f um" \
    $die_width $die_height $slice_width $slice_height $band_height]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Soft blockages keep the shared logic in the band. The channel between the
# rows may still take repeaters, pipeline flops and clock buffers.
set blocked {}
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {[lindex $column_x $column] + $slice_width}]
    set x1 [lindex $column_x [expr {$column + 1}]]
    lappend blocked [list $x0 $south_y $x1 $die_height]
}
lappend blocked [list 0 [expr {$south_y + $slice_height}] $die_width $north_y]
lappend blocked [list 0 [expr {$die_height - $edge}] $die_width $die_height]
lappend blocked [list 0 $south_y $edge $die_height]
lappend blocked [list [expr {$die_width - $edge}] $south_y $die_width $die_height]
foreach box $blocked {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# The column channels and the die edges beside the slices lose their rows,
# so they take no cells at all. Signals of the north row cross the south row
# on M7, straight over the slices, and a repeater that repair puts into a
# column channel pulls those routes into its 12 um instead (run r10).
cut_rows -halo_width_x [lindex $taps(halo) 0] -halo_width_y [lindex $taps(halo) 1] \
    -row_min_width $top(min_row_width)

# ----------------------------------------------------------------------------
# Taps, pins and power grid
# ----------------------------------------------------------------------------

tapcell -distance $taps(distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
    -halo_width_x [lindex $taps(halo) 0] -halo_width_y [lindex $taps(halo) 1] \
    -row_min_width $top(min_row_width)

source $flow_dir/pins.tcl
source $flow_dir/pdn_top.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl

write_db $results/floorplan.odb
report_design_area
