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

# Repair moved cells, so their nets are routed again.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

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
# Results
# ----------------------------------------------------------------------------

write_db $results/route.odb
