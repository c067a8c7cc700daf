.. ============================================================================
.. r07_top_pipelined_rtl.rst    Top placement after its RTL was cut and piped
.. ============================================================================

========================================
Run r07: Top Placement of the Final RTL
========================================

1. Setup
========

After run r06 the top's RTL was revised. It now has 17,683 registers
against 22,547 in r03, an address multiply that ends in a second register
stage (``u_address.product_sum_q``), and a lookup queue for each slice in
the position generator. The flow was rerun once from a clean build folder and once
incrementally, with the settings of r06 (80 um band, slice output buffers).
The slice did not change and kept the figures of r06 (b).

2. Results
==========

The two runs, each on the RTL of its moment, are listed below.

=====================  ================  ================
Figure                 Clean build       Incremental
=====================  ================  ================
Top cells (synthesis)  58,201            58,847
clk_mem WNS            -18.8 ps          -26.3 ps
clk_mem TNS            -201.0 ps         -60.4 ps
Failing endpoints      32                12
clk_shd WNS            240.4 ps          261.3 ps
Overflow (tracks)      n/a               759
Utilization (die)      n/a               69%
SLVT share             n/a               16.5%
Flow run time          4 min 53 s        2 min 24 s
=====================  ================  ================

Both meet the placement target of -36 ps for clk_mem and -45 ps for
clk_shd. The remaining misses run from the north-east slice to the
counters in the middle of the band, as in r06:

.. code-block:: text

   Startpoint: g_slice[7].u_slice
   Endpoint: u_varying_generator.g_walker[7].u_walker.pending_q[2]$_DFF_P_
   -26.3   slack (VIOLATED)

3. Open Points
==============

The misses are left to repair after the clock tree; the clock tree, hold
repair and routing have not been run. The early sign-off check of the top
failed on constraints, not on layout: two crossing exceptions in each mode
match no path in the final RTL.
