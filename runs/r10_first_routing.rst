.. ============================================================================
.. r10_first_routing.rst    First clock trees, routing and sign-off run
.. ============================================================================

=====================================================
Run r10: First Clock Trees, Routing and Sign-off Run
=====================================================

1. Slice
========

The slice went through the new clock tree, routing and finishing stages at
commit 71cf869 with the placement of run r09. The first detailed route left
three spacing markers on M4, each at the top corner of a data RAM whose top
edge abutted the macro above it. A pin at that corner cannot be reached
without coming too close to the neighbour, so the stacked macros now keep a
gap of 2.16 um. The next route had no marker.

The first tree hung each SRAM clock pin on the nearest register leaf. A
search that followed clock gates toward the root connected two data RAMs to
gated leaves, which would have clocked them only when the gate was enabled.
The search now follows buffers only. The whole sign-off run on this layout
(``signoff run signoff/kyanite_vaf_slice.toml``, 29 minutes) passed
equivalence, DRC, LVS, IR drop and every slack check, and failed on the items
below. The pending rows of the checks that had not run before failed as
well, because nothing failed under them.

.. code-block:: text

   crossings   stage 1 of 2 (u_staging.u_link.u_write_pointer_sync.stage_first[3])
               must feed one flip-flop of its own clock and nothing else,
               and feeds scan_out[3]
   clocks      slew/func/TT: 82.286 ps (at most 60),
               u_cache.u_queue.valid_q[13]$_SDFFE_PP0P_/CLK; 15 of 4504 pins over
   electrical  port_buffers: 9 ports meet logic with no buffer or pad between:
               fill_error, fill_miss[1], fill_miss[2], fill_miss[3], fill_valid and 4 more
   placement   utilisation_pct 70.3 (specification 63)

The scan chain's last eight flops were the bits of the write pointer
synchronizer, so moving the last flop one place did not help. The stitching
now moves the last member that is no first stage to the end. The clock slew
came from two RAM clock pins of 25 fF each on one BUFx8 leaf (63.7 fF), so
every SRAM clock pin now gets a BUFx4f leaf buffer of its own, driven by the
net that drives the nearest register leaf. Every input port now gets a
buffer, as the outputs already had. The core had been sized at 63% of the
synthesized area, and the tree, repair and taps grew the cells by 20%, so
the core is now sized for 63% of the routed layout.

=====================  ==================  ==================
Slice figure           r09 (placed)        r10 (routed)
=====================  ==================  ==================
clk_mem setup, SS      +33.3 ps            +22.8 ps
hold, FF               -8.1 ps (placed)    +2.0 ps
router markers         not routed          0
DRC, LVS               not run             pass
IR drop                not run             0.77% (limit 1.0)
power                  not run             50.9 mW (44.7 mW macros)
utilization            65%                 70.3%
=====================  ==================  ==================

Sign-off figures are from ``build/so_slice1/report.json``. The bench, gate
simulation, coverage and mutant items of that run are not counted here,
because the testbench was being changed while it ran.

2. Top
======

The top's global route failed (GRT-0116) with 14,925 tracks of overflow,
almost all vertical on M3, M5 and M7, along the column channels between the
middle slices. M7 was only 13% used. The nets in a channel were those of the
north-row slices, and repair had put their repeaters into the channel:

.. code-block:: text

   _019866_: kyanite_vaf_slice/res_data[3](258,168) BUFx5_ASAP7_75t_L/A(256,139)
   _019870_: kyanite_vaf_slice/res_data[7](258,168) BUFx12f_ASAP7_75t_L/A(253,136)
   _020003_: kyanite_vaf_slice/vry_data[11](258,168) BUFx4_ASAP7_75t_L/A(254,143)

A repeater in a 12 um channel pulls the route of its net into the channel
instead of letting it cross the south row on M7. The column channels and the
die edges beside the slices now lose their rows, so they take no cell at all.
Global routing then left 3,968 tracks of horizontal overflow in the channel
between the rows above slice 1, against the reserve of 25%, with no gcell
edge short of real tracks, and the router's own forecast said the design
would route.

That run reached detailed routing with no marker in 98 s, but the electrical
repair on the global routes had inserted 36,476 buffers for nets over the
slices, and setup fell to -703 ps. The repair on extracted wires gained about
100 ps a round (-457, -358, -321, -278 ps) and the run was stopped. A
global route of the same placement without that repair, timed on its own,
met setup on the miss paths (+20.1 ps), so run r11 drops it.
