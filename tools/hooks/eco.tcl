# ============================================================================
# eco.tcl    Router's checks after the top's ECO
# ============================================================================

# Markers left by the router, and opens by metal alone
set markers [finish_route]
set faults [check_wiring]
puts "eco: $markers router markers and $faults wiring faults left"
