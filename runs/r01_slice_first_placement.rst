.. ============================================================================
.. r01_slice_first_placement.rst    First slice placement on the early RTL
.. ============================================================================

=================================
Run r01: First Slice Placement
=================================

1. Setup
========

The slice was synthesized from the first compiling RTL, in which the cache
part was still being written (19,020 cells, 4,414 registers, UNPACK_LANES at
its default of 4). The floorplan script sized the core at 63% from the
synthesized area with the scan twins counted, which gave a core of
103.19 by 83.70 um. The five cache macros were placed around the spine as
planned, the two staging register files at the west edge over the
varying-link pins, and the pins on the south edge in the order of the pin
table. Timing is at the SS corner with ideal clocks, 5% derates (10% on the
macros) and the specification's uncertainty.

2. Cause and Fix
================

The first placement (r01a) missed clk_mem by 83 ps on 579 endpoints. The
worst paths all began at ``rst_mem_n``, whose port delay is 500 ps of the
714 ps cycle and which fans out to the synchronous reset of some 4,000
flops without a register in between:

.. code-block:: text

   Startpoint: rst_mem_n (input port clocked by clk_mem)
   Endpoint: u_cache.replace_q[0]$_SDFFE_PP0P_
   -83.4   slack (VIOLATED)

The placement stage had only electrical repair. Setup repair was added after
it (r01b), which buffered the reset tree and resized the cone. The rest of
the misses then lay in the replay queue and miss register logic of the cache
part, which was still changing. The data read from the five macros through
the tag compare and way/bank multiplexer to the window register met with
54 ps to spare (macro access 239.8 ps with the 10% derate), so the cluster
around the spine holds the risk that the plan names.

The table below compares the runs.

======  ============================  ==============  ===============  ==========
Run     Change                        clk_mem WNS     clk_mem TNS      Failing
======  ============================  ==============  ===============  ==========
r01a    electrical repair only        -83.4 ps        -10,394.5 ps     579
r01b    setup repair after it         -18.3 ps        -1,586.2 ps      346
r01c    same flow, newer RTL          -10.1 ps        -285.8 ps        92
======  ============================  ==============  ===============  ==========

clk_shd met in every run (60.9 ps of slack in r01c). The trial global route
of r01c found no overflow, and SLVT cells were 23.5% of the total.

3. Open Points
==============

The reset port keeps a 500 ps budget into a fan-out of thousands of flops.
A register on ``rst_mem_n`` and ``rst_shd_n`` at the slice's pins, as
every other slice input has, would give the reset tree a whole cycle. These runs are
not counted toward the targets, because the RTL was incomplete.
