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
