# ============================================================================
# floorplan.tcl    Router's timing aim, kept in the database
# ============================================================================

# Sign-off times from Liberty tables on extracted wires, with no crosstalk.
# Without this aim the router's repairs also sharpen edges against coupling
# over the hardened slices, which took 36,000 buffers at the top after global
# routing and left it 700 ps short (run r10).
set_signoff_aim -placed
