# ============================================================================
# floorplan.tcl    Router's timing aim and repair settings
# ============================================================================

# Sign-off times from Liberty tables on extracted wires, with no crosstalk.
# Without this aim the router's repairs also sharpen edges against coupling
# over the hardened slices, which took 36,000 buffers at the top after global
# routing and left it 700 ps short (run r10).
set_signoff_aim -placed

# Port buffers stay where repair would take out one that does not pay,
# because sign-off wants a buffer at every port that switches (vry7_credit
# lost its buffer in run r11).
set_opt_config -keep_port_buffers 1
