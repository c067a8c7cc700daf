.. ============================================================================
.. integration.rst    Integration notes for Kyanite-VAF
.. ============================================================================

=============================
Kyanite-VAF Integration Notes
=============================

1. Block
========

Kyanite-VAF is delivered as a hardened top level, ``kyanite_vaf``, that
contains eight copies of the hardened slice ``kyanite_vaf_slice``. Every port
is on the south long edge of the top outline, where the abstract places it.
The SRAM mapping is given in the Kyanite-VAF Specification, Section 4.

The hand-off holds the files below for each level, together with a SHA-256
checksum of every file.

==========================  ===================================================
View                        Contents
==========================  ===================================================
Layout (GDS)                routed layout, the top with the slices merged in
Abstract (LEF)              the top with M1 to M7 blocked and its M8 and M9
                            supply straps as pins for the bump array, the
                            slice with M1 to M6 blocked and M7 free
Timing (Liberty)            slow, typical and fast corners, each in functional
                            and in shift mode
Netlist (Verilog)           routed netlist
Parasitics (SPEF)           slow, typical and fast corners
Constraints (SDC)           functional and shift mode
==========================  ===================================================

The timing views are written without port driving cells, and the top's
views time each slice by its own view of the same corner and mode.
``scan_en`` carries no arc in either view, because each mode holds it
constant.

2. Clocks and Resets
====================

``clk_mem`` must be 1.4 GHz or slower and ``clk_shd`` 1.1 GHz or slower. The
two clocks may have any phase and frequency relation. ``clk_mem`` enters at the
middle of the south edge.

Both resets are synchronous and active low. Each must be asserted and
released on an edge of its own clock, and each must be held low for at least
16 cycles of its own clock and 16 cycles of the other clock. Either reset may
be asserted alone. The effect of each is given in the Kyanite-VAF Interface,
Section 6.3.

``rst_mem_n`` is the reset of the AXI interface. The L2 port must be reset by
the same signal, because the AXI protocol allows no transfer to be outstanding
across a reset of either side. The block drives ``axi_arvalid`` and
``axi_rready`` low from the first ``clk_mem`` edge at which it samples
``rst_mem_n`` low.

A receiver of a varying link is reset with ``rst_shd_n``. It returns credits
only after that reset, one per cycle at most, and never more than 63 in all
without beats in return.

3. AXI Port
===========

The port issues single-beat 32-byte reads. The integration ties ``ARLEN`` to
0, ``ARSIZE`` to 5, ``ARBURST`` to INCR (1) and the other optional AR signals
to their defaults, and leaves ``RLAST`` open. Reads may complete in any ID
order. A response with ``RRESP`` of SLVERR or DECERR is delivered to the
shaders and the binner as four quiet NaNs for every attribute that uses the
line, until the line is invalidated or replaced.

4. Software Rules
=================

A configuration packet applies to the indices that follow it. When software
rewrites a vertex buffer that the block may have cached, it must send a
cache-invalidate packet after the write is visible to the L2 and before the
first index that should see the new data. Every deferred pass must begin with a
tile-start packet, and after a reset of ``clk_shd`` the deferred pass resumes
at the next tile-start packet.

A shader receiver may make its credits on one link depend on beats of another
link only within the vertices that the block can buffer ahead. The staging
buffer of each link holds 128 beats.

5. Scan
=======

Scan shift runs at 200 MHz on both clock pins with ``scan_en`` high. The top
has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``: chains 0 to 5 are
clocked by ``clk_mem`` and chains 6 and 7 by ``clk_shd``. Each chain holds
flip-flops of one clock only.

6. Power
========

The top is fed from a bump array on M9. M8 and M9 carry power only, and
signals route on M1 to M7. The static IR-drop limit of 3% per rail is shared
as 1.0% in the slice and 2.0% at the top. The IR analysis counts 1.5 mW for
each fakeram7_128x64 and 2.0 mW for each fakeregfile_128x64 in addition to the
clock-pin power of their typical Liberty views. These macro figures are
estimates, so every power and drop figure that rests on them is an estimate.
