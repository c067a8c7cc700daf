# ============================================================================
# settings.tcl    Layout settings of both levels, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Slice: core from the synthesized area (scan flops counted) at the
# specification's 63%. Its width exceeds its height by half of the top's
# band height less the channel's share, so that four columns and two rows
# give a 2:1 top with that band under them. The plan's band of 45 um left
# the top's logic at 34% of the die over routing capacity (run r05), and
# 80 um brought it to 2%. Release 1.1's slice needs 9.4% more core, so the
# band is lowered to 64 um: the slice becomes squarer and keeps its width,
# and the top keeps its outline.
set slice(utilization)     0.63
# Cells, taps and macros over the core on the routed slice, as sign-off
# measures it. Clock tree, hold and timing repair, port buffers and taps
# grew the cell area from 2,967 um2 after synthesis to between 3,546 and
# 3,626 um2 when routed (runs r10 and r11), the more the tighter the core,
# and to 3,716 um2 once the hold margin was 12 ps (run r14, 64.13% with a
# growth of 1.21 here).
set slice(cell_growth)     1.25
set slice(core_margin)     1.08
set slice(band_height)     64.0
set slice(channel)         12.0
set slice(width_excess)    [expr {($slice(band_height) - $slice(channel) / 2.0) / 2.0}]

# Cache cluster: spine between the two macro columns, measured from the
# facing pin edges. The top pair leaves one row pitch to the core edge.
set slice(spine_width)     24.0
set slice(cluster_top_gap) 2.16
# Stacked macros keep a gap, because a pin at the corner of one abutting the
# next cannot be reached without a spacing violation on M4.
set slice(macro_gap)       2.16
set slice(macro_halo)      {2.0 2.0}

# Top: four slice columns and two rows, 12 um channels, 6 um at the edges.
set top(channel)           12.0
set top(edge_margin)       6.0
set top(core_margin)       1.08
set top(macro_halo)        {1.0 1.0}
# Row pieces narrower than this are dropped: every column channel (12 um
# less the halos) and the 6 um die edges beside the slices.
set top(min_row_width)     14.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pins(layer)            M5
set pins(min_pitch)        0.096
set pins(length)           0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2; M5 and M6 straps in the slice, which exposes its M6
# straps as pins; the top adds M7 straps over the slices, M8 and M9.
# M8 and M9 may be at most 2 um wide, so the top's drop is held by many
# straps close together: 1.6 um straps at 5.6 um per net cover 57% of each
# layer. At 21.6 um they left the top's grid alone at 1.6% against the
# 2.0% share (run r14).
set grid(rail_width)       0.018
set grid(rail_pitch)       0.54
set grid(m5_width)         0.12
set grid(m5_spacing)       0.072
set grid(m5_pitch)         5.4
set grid(m5_offset)        0.3
set grid(m6_width)         0.288
set grid(m6_spacing)       0.096
set grid(m6_pitch)         5.4
set grid(m6_offset)        0.513
set grid(m7_width)         0.544
set grid(m7_spacing)       0.256
set grid(m7_pitch)         10.8
set grid(m7_offset)        2.0
set grid(m8_width)         1.6
set grid(m8_spacing)       1.2
set grid(m8_pitch)         5.6
set grid(m8_offset)        5.0
set grid(m9_width)         1.6
set grid(m9_spacing)       1.2
set grid(m9_pitch)         5.6
set grid(m9_offset)        5.0

# V6 cuts between M6 and M7 straps need 45 nm spacing, which pdngen's
# default arrays break.
set grid(m6_m7_cut_pitch)  {0.34 0.08}
set grid(m8_m9_cut_pitch)  0.114

# The drop analysis at the top draws a block's current through one node in
# the middle of each of its supply pin shapes. The slice's M6 straps are
# therefore written into its abstract as abutting pieces of this length,
# the same metal, so that the current enters along the straps as it does in
# the slice and not at 14 points down its middle (7.7% in run r12).
set grid(pin_piece)        5.4

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set taps(distance)         25
set taps(halo)             {2.0 2.0}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The slice's outputs drive wires of up to 300 um at the top, so each gets
# a buffer of its own at the pin; the timing view then carries its drive.
set place(output_buffer,kyanite_vaf_slice) BUFx4f_ASAP7_75t_L

set place(density,kyanite_vaf_slice) 0.66
set place(density,kyanite_vaf)       0.60
set place(min_layer)       M2
set place(max_layer,kyanite_vaf_slice) M6
set place(max_layer,kyanite_vaf)       M7
set place(clock_min_layer) M4
# Global routing derates every layer by this share. The top's band of 64.8
# um holds its logic at about 50% density, and at 0.25 its first global
# route saw 4,150 tracks over the derated capacity where all real tracks
# were free, mostly in the channel between the rows. Repair then chased the
# detours' delays (-653 ps), and the incremental route failed (run r27).
# At 0.15 the top routes, with 520 tracks over at placement.
set place(layer_adjustment,kyanite_vaf_slice) 0.25
set place(layer_adjustment,kyanite_vaf)       0.15

# Electrical repair aims this share below the slew limit at the top, where
# sign-off's extraction read the scan enable's long nets up to 20% slower
# than the flow (0.384 ns against 0.32, run r12).
set place(slew_margin,kyanite_vaf_slice) 0
set place(slew_margin,kyanite_vaf)       25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's clock wire estimate (51 ohm/um) is that of the lowest layers; the
# tree is routed from M4 up, and M5 has 19 ohm/um.
set cts(wire_layer)        M5
set cts(root_buffer)       BUFx12f_ASAP7_75t_L
set cts(buffers)           {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(cluster_size)      24
set cts(cluster_diameter)  40
# Skew of each tree, what routing may add included; the top's tree also
# balances its registers against the slices' own insertion delay. The tree
# builder leaves a tree as uneven as its limit allows. At 70 ps the top's
# registers lay 62 ps apart (run r28), and with via resistance counted its
# routed setup missed by 19.2 ps (run r29b); at 40 ps it met (run r29c).
set cts(max_skew,kyanite_vaf_slice) 70
set cts(max_skew,kyanite_vaf)       40

# SRAM clock pins are left off the tree builder's sinks and each gets a
# leaf buffer of its own beside the nearest register leaf of its clock, so
# that macros and flops share one balanced tree instead of a separate,
# earlier macro branch. A macro's clock pin takes 25 fF, on which a BUFx4f
# leaf gave an 82 ps edge and reached the cache macros 17 ps after the
# latest register, past the slice's insertion target (run r28); a BUFx12f
# brings them to the latest register.
set cts(macro_clock_pins)  {clk wclk rclk}
set cts(macro_leaf_buffer) BUFx12f_ASAP7_75t_L

# A BUFx2 ahead of an early clock gate or leaf adds about 21 ps. The gated
# registers of the top's walks lie 16 to 24 ps before the top's latest
# register, so their delay may pass it by 5 ps, which the flat skew of
# about 50 ps against its 60 ps limit allows; the slice's groups stay
# within its insertion target.
set cts(early_delay_buffer) BUFx2_ASAP7_75t_L
set cts(early_over,kyanite_vaf_slice) 0
set cts(early_over,kyanite_vaf)       5

# Repair after the tree and after global routing, in ps: setup at the slow
# corner, hold at the fast one. Sign-off takes its own mean clock arrival as
# the reference of the port budgets, which at the fast corner lay 8.7 ps
# earlier than the flow's, so a port's hold path met by 5.7 ps in the flow
# missed by 1.7 ps there (run r12); the hold margin covers that. Its own
# extraction also read the top's worst setup path 8.5 ps slower than the
# flow did (+6.5 against -2.0 ps), but a setup margin of 15 ps made repair
# crowd the band, so that the top's global route overflowed three times as
# much and its detailed route took 26 minutes and left markers (run r12,
# section 4). The setup margins stay at 10 and 5 ps up to global routing.
# After detailed routing the repair touches only the few paths near the
# limit and routes them again, so there the top takes 20 ps: sign-off read
# the top's worst path 16.5 ps slower than the flow (run r13).
set cts(setup_margin)      10
set cts(hold_margin)       12
set route(setup_margin)    5
set route(hold_margin)     12
set route(routed_setup_margin,kyanite_vaf_slice) 5
set route(routed_setup_margin,kyanite_vaf)       20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route(iterations)      64
