# ============================================================================
# route.tcl    Global and detailed routing of one level
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage cts
set ::clock_tree_built 1
load_constraints
routing_layers
run_hook route

set reports $results/reports
file mkdir $reports

# Case analysis holds the scan enable in the functional constraints, so
# timing repair sees no slew on its tree and shrinks the tree's buffers for
# area: 48 of them went from BUFx12f to BUFx2 at the top in run r14, and 54
# pins then broke the slew limit at the slow corner. The tree keeps the
# sizes that electrical repair gave it after the clock tree: its buffers
# and inverters, from the scan_en port down to the scan flops and clock
# gates, are not touched again.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set tree {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend tree $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $tree
}

set kept 0
foreach inst [scan_enable_tree] {
    $inst setDoNotTouch 1
    incr kept
}
puts "route: $kept buffers of the scan enable's tree kept as sized"

# ----------------------------------------------------------------------------
# Global routing and repair on its wires
# ----------------------------------------------------------------------------

global_route -congestion_report_file $reports/route_congestion.rpt {*}$tool_options(global_route)

# No electrical repair here: on global routes the nets over the slices ask
# for tens of thousands of buffers that the routed wires do not need (run
# r11). Limits are repaired after detailed routing, on extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement
check_placement -verbose
global_connect

# Repair moved cells and added hold buffers, so every net is routed again.
# An incremental route took none of the new nets and stopped on an
# overflow of 77,346 tracks (run r29a).
global_route -congestion_report_file $reports/route_congestion_repair.rpt {*}$tool_options(global_route)

estimate_parasitics -global_routing
clock_slack $reports/groute_clocks.csv

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The kit's technology LEF holds no antenna rules, so there is nothing to
# repair before detailed routing; the check below reads the same rules.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route(iterations) \
    -bottom_routing_layer $place(min_layer) -top_routing_layer $place(max_layer,$level) \
    -verbose 1 {*}$tool_options(detailed_route)
check_antennas -report_file $reports/route_antennas.rpt
run_hook route_repair

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------

# The tree builder gave the north slices smaller leaf buffers on longer
# wires, so their clk_mem pins were reached up to 16.6 ps after the earliest
# slice's. With a slice's own spread from its first register to its last
# macro (43.5 ps) the flat skew was then 60.1 ps against 60 (run r15). A
# slice pin reached more than 12 ps after the earliest one of its clock gets
# the largest tree buffer as its leaf, and the touched nets are routed again.
set block_clocks      {clk_mem}
set block_pin_spread  12.0
set leaf_master       [[ord::get_db] findMaster $cts(root_buffer)]
set block             [ord::get_db_block]

extract_parasitics -ext_model_file $kit(rcx_rules)
set late_leaves {}
foreach clock_pin $block_clocks {
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "kyanite_vaf_slice"} {
            continue
        }
        set driver [[[$inst findITerm $clock_pin] getNet] getFirstOutput]
        set arrival [get_property [get_pins [$inst getName]/$clock_pin] arrival_max_rise]
        lappend arrivals [list [$driver getInst] $arrival]
    }
    if {[llength $arrivals] == 0} {
        continue
    }
    set earliest [lindex [lsort -real -index 1 $arrivals] 0 1]
    foreach entry $arrivals {
        lassign $entry leaf arrival
        if {$arrival > $earliest + $block_pin_spread && [$leaf getMaster] ne $leaf_master} {
            puts [format "route: %s at %.1f ps, %.1f ps after the earliest, %s to %s" [$leaf getName] \
                $arrival [expr {$arrival - $earliest}] [[$leaf getMaster] getName] [$leaf_master getName]]
            lappend late_leaves $leaf
        }
    }
}

if {[llength $late_leaves] > 0} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }

    global_route -start_incremental
    foreach leaf $late_leaves {
        $leaf swapMaster $leaf_master
    }
    detailed_placement
    check_placement -verbose

    # Nets of resized and moved cells lose their wires.
    set touched {}
    foreach inst [$block getInsts] {
        if {[$inst getLocation] eq [dict get $places [$inst getName]] && $inst ni $late_leaves} {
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
    puts "route: [dict size $touched] nets routed again around [llength $late_leaves] resized leaves"
    global_route -end_incremental

    detailed_route -output_drc $reports/route_eco_drc.rpt -droute_end_iter $route(iterations) \
        -bottom_routing_layer $place(min_layer) -top_routing_layer $place(max_layer,$level) \
        -verbose 1 {*}$tool_options(detailed_route)
    global_connect

    set markers 0
    if {[file exists $reports/route_eco_drc.rpt]} {
        set report [open $reports/route_eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    puts "route: $markers router markers left after the leaves were resized"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $results/route.odb
