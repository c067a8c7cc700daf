# ============================================================================
# eco_top.tcl    Via and cell-size repairs on the routed top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage route
set ::clock_tree_built 1
load_constraints
routing_layers

set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# One-row vias beside full via arrays
# ----------------------------------------------------------------------------

# Where the slices' grid and the core grid cross one M6 strap, the grid
# generator adds a one-row M6-M7 via beside the full array of the crossing,
# 40 nm from its cuts, which breaks the V6 spacing rule (180 markers in run
# r28b). The array alone joins the two straps, so the one-row via goes. The
# fix is made here and not in the floorplan, because any change to the grid
# there moved the placement that followed (runs r28e, r28f).
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        set arrays {}
        set singles {}
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set via [$box getBlockVia]
            if {![string match via6_7_* [$via getName]]} {
                continue
            }
            lassign [$box getViaXY] x y
            if {[[$via getViaParams] getNumCutRows] > 1} {
                lappend arrays [list $x $y]
            } else {
                lappend singles [list $x $y $box]
            }
        }
        foreach single $singles {
            lassign $single x y box
            foreach array $arrays {
                lassign $array array_x array_y
                if {$array_x == $x && abs($array_y - $y) < 0.3 * $dbu} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "eco: $removed one-row M6-M7 vias beside full arrays removed"

# ----------------------------------------------------------------------------
# Cell sizes on sign-off's parasitics
# ----------------------------------------------------------------------------

# Failing paths are repaired by cell sizes alone on parasitics that are
# written and read again for every corner, so that no net loses its
# parasitics.
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $results/eco_input.spef
if {[llength $corners] > 1} {
    foreach spef_corner $corners {
        read_spef -corner $spef_corner $results/eco_input.spef
    }
} else {
    read_spef $results/eco_input.spef
}

# Cell sizes on failing paths. A second round, or threshold swaps as well,
# ended worse at sign-off (runs r28i, r28l).
set eco(setup_margin) 5.0
set eco(moves)        size

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getMaster]]
}
global_route -start_incremental
repair_timing -setup -sequence $eco(moves) -setup_margin $eco(setup_margin)

# ----------------------------------------------------------------------------
# Early capture clocks on the routed wires
# ----------------------------------------------------------------------------

# The clock tree stage delays early clock gates and leaves on estimated
# wires, and on the routed top a capture register can still read early
# against its launch, as the position walk's stride registers did against
# the control queue's count (-0.8 ps at the slow corner, run r29). Each
# clock buffer that drives registers with under early_slack of setup slack
# on the paths into them is tried in every size of the tree's library, and
# keeps the size that gives the best worse slack of the paths into and out
# of its registers, with hold at the fast corner above the routing stage's
# margin, the edge at its registers within the tree's slew aim, and its
# registers no later than the clock tree stage allows. A smaller buffer
# clocks its registers a few ps later and a larger one earlier; the wires
# stay, so the extracted parasitics still hold.
proc leaf_registers {buffer} {
    set registers {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]]} {
            return {}
        }
        lappend registers [[$iterm getInst] getName]
    }
    return $registers
}

proc group_slacks {cells sinks} {
    set timing {}
    foreach {delay direction} {max -to max -from min -to} {
        set worst 1e30
        foreach path [find_timing_paths $direction $cells -path_delay $delay -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend timing $worst
    }
    set slew 0.0
    set latest 0.0
    foreach pin $sinks {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    lappend timing $slew $latest
    return $timing
}

set eco(early_slack) 10.0
set eco(clock_slew)  50.0
set eco(early_over)  $cts(early_over,$level)

set clock_latest {}
foreach clock [all_clocks] {
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    dict set clock_latest [get_name $clock] $latest
}
set sizes {}
foreach name {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
    lappend sizes [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
}

set count 0
set tried 0
foreach buffer [$block getInsts] {
    if {[[$buffer getMaster] getName] ni [lmap master $sizes {$master getName}]
        || [[[$buffer findITerm A] getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set registers [leaf_registers $buffer]
    if {[llength $registers] == 0} {
        continue
    }
    set cells [get_cells $registers]
    set sinks [get_pins [lmap register $registers {string cat $register /CLK}]]
    lassign [group_slacks $cells $sinks] slack_in slack_out hold_in slew latest
    if {$slack_in > $eco(early_slack)} {
        continue
    }
    incr tried
    set clock [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
    set bound [expr {[dict get $clock_latest $clock] + $eco(early_over)}]
    set original [$buffer getMaster]
    set best $original
    set best_worst [expr {min($slack_in, $slack_out)}]
    foreach master $sizes {
        if {$master eq $original} {
            continue
        }
        $buffer swapMaster $master
        lassign [group_slacks $cells $sinks] new_in new_out new_hold new_slew new_latest
        set worst [expr {min($new_in, $new_out)}]
        if {$worst > $best_worst + 0.1 && $new_hold >= $route(hold_margin) && $new_slew <= $eco(clock_slew)
            && $new_latest <= $bound} {
            set best $master
            set best_worst $worst
        }
    }
    $buffer swapMaster $best
    if {$best ne $original} {
        incr count
        puts [format "eco: %s from %s to %s, worse setup slack %.1f to %.1f ps" [$buffer getName] \
            [$original getName] [$best getName] [expr {min($slack_in, $slack_out)}] $best_worst]
    }
}
puts "eco: $count clock leaves resized for early capture registers, of $tried tried"
detailed_placement
check_placement -verbose

# Cells that moved or changed size lose the wires of their nets, and the
# router takes them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [$inst getMaster]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets of resized or moved cells routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route(iterations) \
    -bottom_routing_layer $place(min_layer) -top_routing_layer $place(max_layer,$level) \
    -verbose 1 {*}$tool_options(detailed_route)
global_connect

# Router markers and opens
run_hook eco

write_db $results/eco.odb
