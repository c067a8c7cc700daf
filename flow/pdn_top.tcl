# ============================================================================
# pdn_top.tcl    Top power grid: rails to M6, M7 over the slices, M8 and M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 carry supply only and are the top's pins, for the bump array.
# M7 straps cross the whole die and land on the slices' M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -pitch $grid(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -pitch $grid(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
    -pitch $grid(m5_pitch) -offset $grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -spacing $grid(m6_spacing) \
    -pitch $grid(m6_pitch) -offset $grid(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) -spacing $grid(m7_spacing) \
    -pitch $grid(m7_pitch) -offset $grid(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $grid(m8_width) -spacing $grid(m8_spacing) \
    -pitch $grid(m8_pitch) -offset $grid(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $grid(m9_width) -spacing $grid(m9_spacing) \
    -pitch $grid(m9_pitch) -offset $grid(m9_offset)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid(m8_m9_cut_pitch)

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Each slice's supply pins are its M6 straps; the top's M7 straps that pass
# over a slice take them up.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells kyanite_vaf_slice -halo $top(macro_halo)
add_pdn_stripe -grid slices -layer M7 -width $grid(m7_width) -spacing $grid(m7_spacing) \
    -pitch $grid(m7_pitch) -offset $grid(m7_offset)
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
