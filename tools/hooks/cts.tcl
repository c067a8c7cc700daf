# ============================================================================
# cts.tcl    Skew limit of the router's tree builder
# ============================================================================

# Without a limit the tree builder spends skew on timing; the top's registers
# then lie 200 ps apart behind a tree of 6 to 13 levels (run r11).
lappend ::tool_options(cts) -max_skew $::cts(max_skew,$::level)

# The scan enable's net, as at placement
lappend ::tool_options(repair_design) -case_ports
