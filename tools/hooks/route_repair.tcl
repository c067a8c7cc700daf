# ============================================================================
# route_repair.tcl    Router's own repair on extracted wires
# ============================================================================

# Setup, hold and limits on extracted parasitics, with routing after each
# round; a round that makes timing worse is taken back.
repair_routed_timing -setup_margin $::route(routed_setup_margin,$::level) -hold_margin $::route(hold_margin) \
    -extract_args [list -ext_model_file $::kit(rcx_rules)] \
    -route_args [list -bottom_routing_layer $::place(min_layer) -top_routing_layer $::place(max_layer,$::level)]

# Markers left by the router, and opens by metal alone
set markers [finish_route]
set faults [check_wiring]
puts "route: $markers router markers and $faults wiring faults left"
