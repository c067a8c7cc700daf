.. ============================================================================
.. r02_top_first_placement.rst    First top placement on the early RTL
.. ============================================================================

===============================
Run r02: First Top Placement
===============================

1. Setup
========

The top was synthesized from its first compiling RTL with the slice as a
black box, and placed with the abstract and slow timing view of the r01c
slice (105.57 by 86.13 um). The outline followed from the slice: four
columns with 12 um channels and 6 um edges give a die of 470.29 by
235.17 um, and the band under the two slice rows was 43.2 um high. Soft
blockages kept the shared logic out of the channels.

2. Findings
===========

Synthesis gave 109,151 cells, 22,547 of them registers, against the plan's
32,000 and the sign-off limit of 96,000 (1.5 times the 64,000 of the top's
limits). Registers by unit are listed below.

=========================  ==========
Unit                       Registers
=========================  ==========
u_position_merger          5,517
u_varying_generator        5,368
u_memory_side              4,783
u_position_generator       2,932
u_decoder                  2,466
u_arbiter                  408
slice links (8 x 130)      1,040
=========================  ==========

The cells, 135,371 after repair, do not fit the band. Placement spilled into
the channels between the south-row slices, and the trial global route found
38% of the die over capacity, up to 815% near (343, 63) um:

.. code-block:: text

   [WARNING GRT-9012] 38% of the die asks for more than detailed routing can
   fill, up to 815% near (343.1, 62.7) um.

clk_mem missed by 335 ps at placement, on 5,988 endpoints (TNS
-458,258 ps). The worst paths ran from ``g_slice[3]`` ``res_data`` to the
east pre-merge register of ``u_position_merger``, through 15 repeaters that
detour around the crowded band, and through the address multiply of the
varying walkers (``u_address.product_q``), which is logic depth, not wire.
clk_shd met.

3. Consequence
==============

The top as written is 3.4 times its estimate and over its size limit, so the
band cannot hold it at any usable density. Either the top RTL comes down
toward its estimate, or the band grows, which needs a wider slice. The band
height is twice the amount by which the slice's width exceeds its height,
plus 6 um. These figures rest on an incomplete RTL and are not counted
toward the targets.
