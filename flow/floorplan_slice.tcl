# ============================================================================
# floorplan_slice.tcl    Slice outline, memories, taps, pins and grid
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

# Cells count with the area of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set site [kit_site]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# The utilization is that of the finished layout, so the synthesized area
# is scaled by the growth that the clock tree, repair and taps bring.
set core_area   [expr {($cell_area * $slice(cell_growth) + $macro_area) / $slice(utilization)}]
set excess      $slice(width_excess)
set core_width  [expr {($excess + sqrt($excess * $excess + 4.0 * $core_area)) / 2.0}]
set core_height [expr {$core_area / $core_width}]
set sites       [expr {int(ceil($core_width / $site_width))}]
set rows        [expr {int(ceil($core_height / $row_height))}]
set margin      $slice(core_margin)

initialize_floorplan -site $kit(site) -rows $rows -sites $sites -core_space $margin
source $kit(tracks)
routing_layers

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows)" \
    $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows]

# ----------------------------------------------------------------------------
# Cache cluster
# ----------------------------------------------------------------------------

# Five fakeram7_128x64 around a vertical spine in the middle of the core:
# the tag RAM and way 0 to the west, mirrored so that their pin edges face
# the spine, way 1 to the east in R0. Below the tag RAM the two ways of each
# bank face each other across the spine. Macro rows snap to 2.16 um, the
# common step of the cell rows and the M4 tracks of the macro pins.

set tag_ram  {}
set data_ram {}
set regfiles {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master_name eq "fakeram7_128x64"} {
        if {[string match *tag* $name]} {
            lappend tag_ram $inst
        } elseif {[regexp {data_ram\\?\[([0-9])\\?\]} $name -> index]} {
            dict set data_ram $index $inst
        }
    } elseif {$master_name eq "fakeregfile_128x64"} {
        lappend regfiles $inst
    }
}
if {[llength $tag_ram] != 1 || [dict size $data_ram] != 4 || [llength $regfiles] != 2} {
    error "floorplan: expected 1 tag RAM, 4 data RAMs and 2 register files"
}

set ram_master  [$db findMaster fakeram7_128x64]
set ram_width   [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height  [expr {double([$ram_master getHeight]) / $dbu}]
set macro_step  2.16

set spine_x     [expr {($core_x0 + $core_x1) / 2.0}]
set west_x      [snap [expr {$spine_x - $slice(spine_width) / 2.0 - $ram_width}] $site_width]
set east_x      [snap [expr {$spine_x + $slice(spine_width) / 2.0}] $site_width]
set tag_y       [snap_down [expr {$core_y1 - $slice(cluster_top_gap) - $ram_height}] $macro_step]
set bank0_y     [snap_down [expr {$tag_y - $slice(macro_gap) - $ram_height}] $macro_step]
set bank1_y     [snap_down [expr {$bank0_y - $slice(macro_gap) - $ram_height}] $macro_step]

# RAM 2w+b holds bank b of way w.
set cluster [list \
    [lindex $tag_ram 0]          $west_x $tag_y   MY \
    [dict get $data_ram 0]       $west_x $bank0_y MY \
    [dict get $data_ram 1]       $west_x $bank1_y MY \
    [dict get $data_ram 2]       $east_x $bank0_y R0 \
    [dict get $data_ram 3]       $east_x $bank1_y R0]

foreach {inst x y orientation} $cluster {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %-50s %-3s at %7.2f %7.2f" [$inst getName] $orientation $x $y]
}

# ----------------------------------------------------------------------------
# Staging buffer
# ----------------------------------------------------------------------------

# The two register files stand at the west edge over the varying-link pins,
# mirrored so that their pins face the link logic.
set regfile_master [$db findMaster fakeregfile_128x64]
set regfile_height [expr {double([$regfile_master getHeight]) / $dbu}]
set staging_x [snap [expr {$core_x0 + 0.0}] $site_width]
set staging_y [snap [expr {$core_y0 + $macro_step}] $macro_step]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles] {
    place_macro -macro_name [$inst getName] -location [list $staging_x $staging_y] -orientation MY -exact
    puts [format "floorplan: %-50s %-3s at %7.2f %7.2f" [$inst getName] MY $staging_x $staging_y]
    set staging_y [snap [expr {$staging_y + $regfile_height}] $macro_step]
}

# ----------------------------------------------------------------------------
# Taps, pins and power grid
# ----------------------------------------------------------------------------

tapcell -distance $taps(distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
    -halo_width_x [lindex $taps(halo) 0] -halo_width_y [lindex $taps(halo) 1]

source $flow_dir/pins.tcl
source $flow_dir/pdn_slice.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl

write_db $results/floorplan.odb
report_design_area
