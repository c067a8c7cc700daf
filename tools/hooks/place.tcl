# ============================================================================
# place.tcl    Router's repair options at placement
# ============================================================================

# The scan enable is held by case analysis in the functional constraints,
# and its net keeps all its loads unless repair is told to buffer it too;
# its slew then missed the fast corner's limit at the top (run r11).
lappend ::tool_options(repair_design) -case_ports
