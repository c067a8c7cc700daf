# ============================================================================
# cts.tcl    Clock trees and timing repair of one level
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage place
load_constraints
routing_layers
set_wire_rc -clock -layer $cts(wire_layer)
run_hook cts

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

set detached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "kyanite_vaf_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $cts(macro_clock_pins)} {
            continue
        }
        set net [$iterm getNet]
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $detached] macro clock pins detached"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    {*}$tool_options(cts)

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each macro clock pin gets a leaf buffer of its own beside the pin, driven
# by the net that drives the nearest register leaf buffer of its clock. The
# macro then sits at the depth of the register leaves, and its 25 fF pin
# does not slow an existing leaf. Only buffers are followed toward the root,
# so a leaf behind a clock gate never serves a macro.
proc tree_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver_input ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    set driver_input [$inst findITerm A]
                }
            }
        }
        if {$driver_input eq "" || $driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} {
            return ""
        }
        set net [$driver_input getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [string match BUF* $master_name]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} $master_name]} {
            incr flops
        }
    }
    if {$driver ne "" && $flops > 0} {
        dict lappend leaves [tree_root $net] [list $driver {*}[$driver getLocation]]
    }
}

set leaf_master [[ord::get_db] findMaster $cts(macro_leaf_buffer)]
set count 0
foreach entry $detached {
    lassign $entry iterm root
    if {![dict exists $leaves $root]} {
        error "cts: no register leaf on $root for [[$iterm getInst] getName]"
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves $root] {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]

    incr count
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_macro_$count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "cts: %s/%s on %s, beside %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$buffer getName] [$best getName]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# The constraints are read again with the tree built, so that clocks are
# propagated and port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer $cts(wire_layer)
run_hook cts_repair

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early capture clocks
# ----------------------------------------------------------------------------

# The tree builder balances clock arrivals, and on-chip variation then
# reaches a capture register early against its launch wherever the two
# branches part near the root. At the top the gated registers of the
# attribute walks were so clocked up to 63 ps before the walker registers
# that feed them, and their setup paths missed (run r28). Each clock gate
# and each leaf buffer whose registers have less setup slack on the paths
# into them than on the paths out of them gets a delay buffer ahead of its
# clock pin. A buffer stays only if it raises the worse of the two slacks
# and leaves its registers no more than early_over after the clock's latest
# register, which bounds what the tree's skew can grow.
proc clock_group {driver} {
    set registers {}
    set nets [list [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                return {}
            }
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                lappend registers [$inst getName]
            } else {
                return {}
            }
        }
    }
    return $registers
}

proc worst_slack {args} {
    set worst 1e30
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc latest_arrival {registers} {
    set latest 0.0
    foreach pin [get_pins -quiet [lmap name $registers {string cat $name /CLK}]] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# Clock gates, and leaf buffers that drive registers alone
set groups {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
        set input CLK
    } elseif {[string match BUF* $name] && [string match clkbuf_leaf_* [$inst getName]]} {
        set input A
    } else {
        continue
    }
    set registers [clock_group $inst]
    if {[llength $registers] > 0} {
        lappend groups [list $inst $input $registers]
    }
}

set clock_latest {}
foreach clock [all_clocks] {
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    dict set clock_latest [get_name $clock] $latest
}

set early_slack  30.0
set early_over   $cts(early_over,$level)
set early_gap    20.0
set early_most   3
set early_master [[ord::get_db] findMaster $cts(early_delay_buffer)]
set early_count  0
foreach group $groups {
    lassign $group driver input registers
    set cells [get_cells $registers]
    set slack_in [worst_slack -to $cells]
    if {$slack_in > $early_slack} {
        continue
    }
    set slack_out [worst_slack -from $cells]
    set clock [get_name [lindex [get_property [lindex [get_pins [lindex $registers 0]/CLK] 0] clocks] 0]]
    set clock_pin [$driver findITerm $input]
    for {set step 0} {$step < $early_most && $slack_out - $slack_in > $early_gap} {incr step} {
        set parent [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $early_master "clkbuf_early_[expr {$early_count + 1}]"]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        set net [odb::dbNet_create $block "clknet_early_[expr {$early_count + 1}]"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        estimate_parasitics -placement
        set new_in [worst_slack -to $cells]
        set new_out [worst_slack -from $cells]
        if {min($new_in, $new_out) <= min($slack_in, $slack_out) || [latest_arrival $registers] > [dict get $clock_latest $clock] + $early_over} {
            $clock_pin connect $parent
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            break
        }
        incr early_count
        puts [format "cts: %s delayed by %s, setup in %.1f to %.1f ps, out %.1f to %.1f ps" [$driver getName] \
            [$buffer getName] $slack_in $new_in $slack_out $new_out]
        set slack_in $new_in
        set slack_out $new_out
    }
}
puts "cts: $early_count delay buffers ahead of [llength $groups] clock gates and leaves"

repair_design -slew_margin $place(slew_margin,$level) {*}$tool_options(repair_design)
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $results/cts.odb

estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
clock_slack $reports/cts_clocks.csv
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold.rpt
report_tns -digits 1 > $reports/cts_tns.rpt
report_wns -digits 1 >> $reports/cts_tns.rpt
report_worst_slack -min -digits 1 >> $reports/cts_tns.rpt
report_design_area > $reports/cts_area.rpt
