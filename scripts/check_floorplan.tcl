# ============================================================================
# check_floorplan.tcl    Placed layout against floorplan and scan targets
# ============================================================================

# Run by openroad from the project root, with LEVEL (kyanite_vaf_slice or
# kyanite_vaf), DEF (a placed DEF), KIT (the kit file that the flow writes)
# and CHAINS in the environment, and for the top BLOCK_LEF (the slice's
# abstract). The slice's check writes the traced chain lengths to CHAINS,
# and the top's check reads them from there. Prints one line for each target
# and exits 1 if any is missed or cannot be judged.

foreach name {LEVEL DEF KIT CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_floorplan: FAIL, $name is not set"
        exit 1
    }
}
set level $::env(LEVEL)
if {$level ni {kyanite_vaf_slice kyanite_vaf}} {
    puts "check_floorplan: FAIL, unknown level $level"
    exit 1
}

set failures 0
proc judge {passed item detail} {
    global failures
    if {$passed} {
        puts "check_floorplan: PASS $item: $detail"
    } else {
        puts "check_floorplan: FAIL $item: $detail"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization of the routed slice (cells, taps and macros over the core).
# The placed slice lies below it by the growth still to come from the clock
# tree and repair, and above the target less all of the planned growth.
set utilization_target  63.0

# Top outline and channels between slices
set top_aspect          2.0
set top_aspect_margin   0.02
set channel_limit_um    12.0

# Highest routing layer of each level; M8 and M9 carry power only
set signal_top_layer(kyanite_vaf_slice) M6
set signal_top_layer(kyanite_vaf)       M7
set supply_top_layer(kyanite_vaf_slice) M6
set supply_top_layer(kyanite_vaf)       M9

# Scan chains: clock of each scan_in bit, longest chain, and the spread of
# the lengths of one clock's chains. A top chain passes through slice chains
# of its own clock.
set chain_clocks(kyanite_vaf_slice) {clk_mem clk_mem clk_mem clk_shd}
set chain_clocks(kyanite_vaf)       [concat [lrepeat 30 clk_mem] [lrepeat 2 clk_shd]]
set chain_length_limit  2000
set chain_spread_limit  0.10

# Pin groups of the top from west to east
set top_pin_order {vry0_ vry4_ vry1_ vry5_ idx_ pos_ axi_ar axi_r vry2_ vry6_ vry3_ vry7_}

# ----------------------------------------------------------------------------
# Layout and flow settings
# ----------------------------------------------------------------------------

# A script error means that a target was not judged, which fails too.
if {[catch {

source $::env(KIT)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
if {$level eq "kyanite_vaf"} {
    if {![info exists ::env(BLOCK_LEF)] || ![file exists $::env(BLOCK_LEF)]} {
        puts "check_floorplan: FAIL, the top needs BLOCK_LEF, the slice's abstract"
        exit 1
    }
    read_lef $::env(BLOCK_LEF)
}
if {[catch {read_def $::env(DEF)} message]} {
    puts "check_floorplan: FAIL, cannot read $::env(DEF): $message"
    exit 1
}

set settings [interp create]
$settings eval [list source flow/settings.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER}} {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set unplaced 0
foreach inst [concat $cells $macros] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
judge [expr {$unplaced == 0 && [llength $cells] > 0}] placed \
    "[llength $cells] cells and [llength $macros] macros, $unplaced not placed"

# Macros inside the core, on the placement grid and apart from each other
set illegal {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend illegal "[$inst getName] off the manufacturing grid"
    }
    if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
        lappend illegal "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
}
judge [expr {[llength $illegal] == 0 && [llength $macros] > 0}] macro_legal \
    "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 2]"

# Every supply pin of every instance on its supply net
set unconnected {}
foreach inst [concat $cells $macros] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge [expr {[llength $unconnected] == 0}] supply_pins \
    "[llength $unconnected] supply pins off their supply net [lrange $unconnected 0 2]"

if {$level eq "kyanite_vaf_slice"} {
    set area 0.0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $area / $core_area}]
    set growth [$settings eval {set slice(cell_growth)}]
    set lowest [expr {$utilization_target / $growth}]
    judge [expr {$utilization >= $lowest && $utilization <= $utilization_target}] utilization \
        [format "%.1f%% of a %.1f um2 core, between %.1f%% and the routed target of %.0f%%" \
            $utilization $core_area $lowest $utilization_target]
    set planned [expr {100.0 * [$settings eval {set slice(utilization)}]}]
    judge [expr {abs($planned - $utilization_target) < 0.01}] utilization_setting \
        [format "the floorplan is sized for %.1f%%" $planned]
} else {
    set aspect [expr {$die_width / $die_height}]
    judge [expr {abs($aspect - $top_aspect) <= $top_aspect_margin * $top_aspect}] outline \
        [format "die %.2f x %.2f um, aspect %.3f, target %.1f" $die_width $die_height $aspect $top_aspect]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell may stand inside a macro's halo.
if {$level eq "kyanite_vaf_slice"} {
    lassign [$settings eval {set slice(macro_halo)}] halo_x halo_y
} else {
    lassign [$settings eval {set top(macro_halo)}] halo_x halo_y
}
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[um [$box xMin]] - $halo_x}]
    set y0 [expr {[um [$box yMin]] - $halo_y}]
    set x1 [expr {[um [$box xMax]] + $halo_x}]
    set y1 [expr {[um [$box yMax]] + $halo_y}]
    foreach inst $cells {
        set cell_box [$inst getBBox]
        if {[um [$cell_box xMax]] > $x0 && [um [$cell_box xMin]] < $x1 &&
            [um [$cell_box yMax]] > $y0 && [um [$cell_box yMin]] < $y1} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
judge [expr {[llength $intruders] == 0}] halo \
    "[llength $intruders] cells inside a $halo_x x $halo_y um macro halo [lrange $intruders 0 2]"

# Top: the slices stand in two rows of four, with channels no wider than the
# limit, which hold only repeaters, pipeline flops and clock buffers.
if {$level eq "kyanite_vaf"} {
    set slices {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "kyanite_vaf_slice"} {
            lappend slices $macro
        }
    }
    set rows {}
    foreach slice $slices {
        dict lappend rows [[$slice getBBox] yMin] $slice
    }
    set row_sizes [lmap {y members} $rows { llength $members }]
    judge [expr {[llength $slices] == 8 && $row_sizes eq {4 4}}] slice_rows \
        "[llength $slices] slices in rows of [join $row_sizes { and }]"

    set gaps {}
    set channels {}
    foreach {y members} $rows {
        set ordered [lsort -command {apply {{a b} {
            expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
        }}} $members]
        foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
            set x0 [um [[$west getBBox] xMax]]
            set x1 [um [[$east getBBox] xMin]]
            lappend gaps [expr {$x1 - $x0}]
            lappend channels [list $x0 [um [[$west getBBox] yMin]] $x1 [um [[$west getBBox] yMax]]]
        }
    }
    set row_ys [lsort -real [lmap {y members} $rows { um $y }]]
    if {[llength $row_ys] == 2} {
        set south_top 0.0
        foreach slice [dict get $rows [lindex [dict keys $rows] [lsearch -exact [lmap {y m} $rows { um $y }] [lindex $row_ys 0]]]] {
            set south_top [expr {max($south_top, [um [[$slice getBBox] yMax]])}]
        }
        lappend gaps [expr {[lindex $row_ys 1] - $south_top}]
        lappend channels [list $die_x0 $south_top [expr {$die_x0 + $die_width}] [lindex $row_ys 1]]
    }
    set widest [expr {[llength $gaps] ? max(0, [tcl::mathfunc::max {*}$gaps]) : 0}]
    judge [expr {[llength $gaps] > 0 && $widest <= $channel_limit_um + 1e-3}] channels \
        [format "%d channels of %s um, limit %.0f um" [llength $gaps] [join [lmap gap $gaps { format %.2f $gap }] {, }] $channel_limit_um]

    set logic {}
    foreach inst $cells {
        set box [$inst getBBox]
        set cx [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set cy [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                set name [[$inst getMaster] getName]
                if {![regexp {^(BUF|INV|HB|CKINV|SDF|DFF|TAPCELL|TIE)} $name]} {
                    lappend logic "[$inst getName] ($name)"
                }
                break
            }
        }
    }
    judge [expr {[llength $logic] == 0}] channel_cells \
        "[llength $logic] cells in the channels are neither repeaters, flops nor clock buffers [lrange $logic 0 2]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set off_edge {}
set too_high {}
set pin_x {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend off_edge "$name (no pin)"
        continue
    }
    foreach box $boxes {
        if {[um [$box yMin]] > $die_y0 + 1e-3} {
            lappend off_edge $name
        }
        if {[[$box getTechLayer] getRoutingLevel] > [layer_number $signal_top_layer($level)]} {
            lappend too_high "$name on [[$box getTechLayer] getName]"
        }
        dict set pin_x $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
judge [expr {[llength $off_edge] == 0}] pin_side \
    "[llength $off_edge] of [dict size $pin_x] signal pins are not on the south edge [lrange $off_edge 0 2]"
judge [expr {[llength $too_high] == 0}] pin_layers \
    "[llength $too_high] signal pins above $signal_top_layer($level) [lrange $too_high 0 2]"

# Every pin within its group's stretch of the edge in the committed table
set table [open flow/pin_order.csv r]
gets $table
set outside {}
set listed 0
while {[gets $table line] >= 0} {
    lassign [split $line ,] row_level group ports start end
    if {$row_level ne $level} {
        continue
    }
    set x0 [expr {$die_x0 + $start * $die_width - 1e-3}]
    set x1 [expr {$die_x0 + $end * $die_width + 1e-3}]
    dict for {name x} $pin_x {
        foreach pattern $ports {
            set bus [expr {[string match {*\[\*\]} $pattern] && [string first "[string range $pattern 0 end-3]\[" $name] == 0}]
            if {$bus || $name eq $pattern} {
                incr listed
                if {$x < $x0 || $x > $x1} {
                    lappend outside "$name in $group"
                }
                break
            }
        }
    }
}
close $table
judge [expr {[llength $outside] == 0 && $listed == [dict size $pin_x]}] pin_order \
    "$listed of [dict size $pin_x] pins listed in the pin table, [llength $outside] outside their stretch [lrange $outside 0 2]"

# Top: groups from west to east in the plan's order
if {$level eq "kyanite_vaf"} {
    set spans {}
    foreach prefix $top_pin_order {
        set xs {}
        dict for {name x} $pin_x {
            if {[string match ${prefix}* $name] && !($prefix eq "axi_r" && [string match axi_ar* $name])} {
                lappend xs $x
            }
        }
        if {[llength $xs]} {
            lappend spans [list $prefix [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        } else {
            lappend spans [list $prefix {} {}]
        }
    }
    set order_faults {}
    foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
        if {[lindex $west 2] eq "" || [lindex $east 1] eq "" || [lindex $west 2] >= [lindex $east 1]} {
            lappend order_faults "[lindex $west 0] before [lindex $east 0]"
        }
    }
    judge [expr {[llength $order_faults] == 0}] top_pin_order \
        "[llength $order_faults] groups out of the order [join $top_pin_order { }] [lrange $order_faults 0 2]"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Side of a placed macro that holds its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {([$pin xMin] + [$pin xMax]) / 2.0 < $center} {
            incr west
        } else {
            incr east
        }
    }
    if {$west && !$east} {
        return west
    } elseif {$east && !$west} {
        return east
    }
    return mixed
}

if {$level eq "kyanite_vaf_slice"} {
    # The cache RAMs face the spine between their two columns; other macros
    # face the middle of the core.
    set cache {}
    set others {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "fakeram7_128x64"} {
            lappend cache $macro
        } else {
            lappend others $macro
        }
    }
    set centers [lmap macro $cache { expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2.0} }]
    set spine [expr {[llength $centers] ? ([tcl::mathfunc::min {*}$centers] + [tcl::mathfunc::max {*}$centers]) / 2.0 : 0}]
    set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set facing_away {}
    foreach group [list $cache $others] target [list $spine $middle] {
        foreach macro $group {
            set box [$macro getBBox]
            set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set wanted [expr {$center < $target ? "east" : "west"}]
            set side [pin_side $macro]
            if {$side ne $wanted} {
                lappend facing_away "[$macro getName] [$macro getOrient] pins $side"
            }
        }
    }
    judge [expr {[llength $cache] == 5 && [llength $facing_away] == 0}] macro_orientation \
        "[llength $cache] cache RAMs and [llength $others] other macros, [llength $facing_away] with pins facing away [lrange $facing_away 0 2]"
} else {
    set turned {}
    foreach macro $macros {
        if {[$macro getOrient] ne "R0"} {
            lappend turned "[$macro getName] [$macro getOrient]"
        }
    }
    judge [expr {[llength $turned] == 0}] macro_orientation \
        "[llength $macros] slices, [llength $turned] not in R0 [lrange $turned 0 2]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set setting [$settings eval [list set place(max_layer,$level)]]
judge [expr {$setting eq $signal_top_layer($level)}] layer_setting \
    "the flow routes signals up to $setting, target $signal_top_layer($level)"

# Supply wires up to the level's supply layer
set high_supply {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > [layer_number $supply_top_layer($level)]} {
                lappend high_supply "[$net getName] on [$layer getName]"
            }
        }
    }
}

# Signal wires, where routed, up to the level's signal layer, read from the
# DEF's regular nets
set channel [open $::env(DEF) r]
set text [read $channel]
close $channel
set high_signal {}
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start >= 0 && $end > $start} {
    foreach statement [split [string range $text $start $end] ";"] {
        if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
            continue
        }
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $statement] {
            set tech_layer [$tech findLayer $layer]
            if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > [layer_number $signal_top_layer($level)]} {
                lappend high_signal "$name on $layer"
            }
        }
    }
}
# Top: the slice's abstract leaves M7 free for the wires that cross it
if {$level eq "kyanite_vaf"} {
    set master [$::db findMaster kyanite_vaf_slice]
    set abstract_high {}
    if {$master ne "NULL"} {
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
        }
        foreach box $shapes {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $signal_top_layer(kyanite_vaf_slice)]} {
                lappend abstract_high [$layer getName]
            }
        }
    }
    judge [expr {$master ne "NULL" && [llength $abstract_high] == 0}] slice_abstract_layers \
        "[llength $abstract_high] shapes of the slice's abstract above $signal_top_layer(kyanite_vaf_slice) [lsort -unique $abstract_high]"
}

judge [expr {[llength $high_supply] == 0}] supply_layers \
    "[llength $high_supply] supply shapes above $supply_top_layer($level) [lrange [lsort -unique $high_supply] 0 2]"
judge [expr {[llength $high_signal] == 0}] signal_layers \
    "[llength $high_signal] signal wires above $signal_top_layer($level) [lrange [lsort -unique $high_signal] 0 2]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan inputs of flops and slices reached from a net through buffers and
# inverters only (hold buffers may sit in a chain, and repair may use a clock
# inverter there), and output ports on the way
proc chain_sinks {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$master eq "kyanite_vaf_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list block $inst $bit]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops $inst 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
judge [expr {[llength $plain_flops] == 0 && [dict size $scan_flops] > 0}] scan_flops \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops or latches [lrange $plain_flops 0 2]"

# Lengths of the slice's chains, as its own check traced them
if {$level eq "kyanite_vaf"} {
    set source [open $::env(CHAINS)]
    gets $source
    while {[gets $source line] >= 0} {
        lassign [split $line ,] slice_bit slice_clock slice_length
        set slice_chain_length($slice_bit) $slice_length
    }
    close $source
}

set chain_faults {}
set on_chains 0
set lengths {}
set slice_chains {}
set clock_lengths {}
foreach clock $chain_clocks($level) bit [lsearch -all $chain_clocks($level) *] {
    set port "scan_in\[$bit\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "$port is not connected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set through 0
    set domains {}
    set end ""
    set last ""
    while {1} {
        set sinks [chain_sinks $net]
        set steps [concat [lsearch -all -inline -index 0 $sinks flop] [lsearch -all -inline -index 0 $sinks block]]
        set ports [lsearch -all -inline -index 0 $sinks port]
        # The last flop of a chain may also drive a functional output port,
        # so the chain ends where its own scan_out is among the ports reached.
        set scan_ports [lsearch -all -inline -glob -index 1 $ports "scan_out*"]
        if {[llength $steps] == 0 && [llength $scan_ports] == 1} {
            set end [lindex $scan_ports 0 1]
            break
        }
        if {[llength $steps] != 1} {
            lappend chain_faults "chain $bit forks or stops after $length flops ([llength $steps] scan inputs follow)"
            break
        }
        lassign [lindex $steps 0] kind inst slice_bit
        if {$kind eq "block"} {
            set key "[$inst getName] $slice_bit"
            if {[dict exists $slice_chains $key]} {
                lappend chain_faults "chain $bit passes slice chain $key twice or from another chain"
                break
            }
            dict set slice_chains $key $bit
            dict set domains [lindex $chain_clocks(kyanite_vaf_slice) $slice_bit] 1
            incr through $slice_chain_length($slice_bit)
            set last "[$inst getName] scan_out\[$slice_bit\]"
            set net [[$inst findITerm "scan_out\[$slice_bit\]"] getNet]
            continue
        }
        if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
            lappend chain_faults "chain $bit reaches [$inst getName] twice or from another chain"
            break
        }
        dict set scan_flops $inst 1
        incr length
        set last [$inst getName]
        dict set domains [clock_root [$inst findITerm CLK]] 1
        set output [$inst findITerm QN]
        if {$output eq "NULL"} {
            set output [$inst findITerm Q]
        }
        set net [$output getNet]
    }
    incr on_chains $length
    lappend lengths [expr {$length + $through}]
    dict lappend clock_lengths $clock [expr {$length + $through}]
    if {$end ne "scan_out\[$bit\]"} {
        lappend chain_faults "chain $bit ends at '$end'"
    }
    if {[string match *stage_first* $last]} {
        lappend chain_faults "chain $bit ends on the synchronizer stage $last"
    }
    if {[dict keys $domains] ne [list $clock]} {
        lappend chain_faults "chain $bit holds flops of [join [dict keys $domains] { and }], not $clock alone"
    }
}
if {$level eq "kyanite_vaf"} {
    set expected [expr {8 * [llength $chain_clocks(kyanite_vaf_slice)]}]
    judge [expr {[dict size $slice_chains] == $expected}] slice_chains \
        "[dict size $slice_chains] of $expected slice chains are on a top chain"
}
judge [expr {[llength $chain_faults] == 0}] scan_chains \
    "[llength $lengths] chains of [join $lengths {, }] flops [lrange $chain_faults 0 2]"

set longest [tcl::mathfunc::max 0 {*}$lengths]
judge [expr {[llength $lengths] > 0 && $longest <= $chain_length_limit}] scan_chain_length \
    "longest chain $longest flops, limit $chain_length_limit"
set spreads {}
set spread_passed [expr {[dict size $clock_lengths] > 0}]
dict for {clock clock_chains} $clock_lengths {
    set shortest [tcl::mathfunc::min {*}$clock_chains]
    set spread [expr {double([tcl::mathfunc::max {*}$clock_chains] - $shortest) / max($shortest, 1)}]
    if {$spread > $chain_spread_limit} {
        set spread_passed 0
    }
    lappend spreads [format "%s %.1f%%" $clock [expr {100.0 * $spread}]]
}
judge $spread_passed scan_chain_spread \
    "length spread by clock [join $spreads {, }], limit [expr {100.0 * $chain_spread_limit}]%"

# The slice's chains, for the top's check
if {$level eq "kyanite_vaf_slice"} {
    set table [open $::env(CHAINS) w]
    puts $table "chain,clock,flops"
    foreach clock $chain_clocks($level) length $lengths bit [lsearch -all $chain_clocks($level) *] {
        puts $table "$bit,$clock,$length"
    }
    close $table
}
judge [expr {$on_chains == [dict size $scan_flops]}] scan_coverage \
    "$on_chains of [dict size $scan_flops] scan flops are on a chain"

} message]} {
    puts "check_floorplan: FAIL, the check stopped: $message"
    exit 1
}

if {$failures} {
    puts "check_floorplan: $level FAIL, $failures targets missed"
    exit 1
}
puts "check_floorplan: $level PASS"
