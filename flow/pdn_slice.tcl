# ============================================================================
# pdn_slice.tcl    Slice power grid on M1 to M6
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps are the slice's supply pins, onto which the top's M7 straps
# land.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -pitch $grid(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -pitch $grid(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
    -pitch $grid(m5_pitch) -offset $grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -spacing $grid(m6_spacing) \
    -pitch $grid(m6_pitch) -offset $grid(m6_offset)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memory macros
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width; the M5 straps that
# pass over them take them down.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $slice(macro_halo)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
