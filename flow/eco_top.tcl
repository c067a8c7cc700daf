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
# Parasitics written and read again for every corner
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
