.. ============================================================================
.. r16_slice_clock_leaves.rst    Slice clock pin leaves and the top's sign-off
.. ============================================================================

===============================
Run r16: Slice Clock Pin Leaves
===============================

1. Cause
========

On the layouts of run r15 the own clock skew check read 60.1 ps of slow
clk_mem skew across the hierarchy against 60 ps, and so the top's fault
entry ``slice_clock_delayed`` failed on the clean layout. Each slice spreads
its own sinks over 43.5 ps, from its earliest register to its latest macro
clock pin, so the top must reach the eight slice pins within 16.5 ps. It
reached them within 16.6 ps. Each slice pin has a leaf buffer of its own,
and the tree builder gave slices 4 and 7 of the north row a BUFx4f on a
longer wire (flow extraction, slow corner):

=========  =========  ============  ===================================
Slice      Leaf       Pin arrival   After the earliest (slice 2)
=========  =========  ============  ===================================
0          BUFx8      193.5 ps      8.1 ps
1          BUFx8      190.8 ps      5.4 ps
2          BUFx8      185.4 ps      0
3          BUFx4f     192.6 ps      7.2 ps
4          BUFx4f     200.3 ps      14.9 ps
5          BUFx4f     196.4 ps      11.0 ps
6          BUFx8      195.7 ps      10.3 ps
7          BUFx4f     202.0 ps      16.6 ps
=========  =========  ============  ===================================

Swapping cells on the routed top with its extracted parasitics showed that
a BUFx12f leaf brings slice 7's pin 4.4 ps earlier, where a BUFx8 makes it
4.7 ps later, and that a smaller leaf at slice 2 makes its pin earlier too.
A skew limit of 40 ps for the top's tree builder gave the same layout.

2. Fix
======

After the routed repair the routing stage extracts the wires again and
gives every slice clk_mem pin that is reached more than 12 ps after the
earliest a BUFx12f leaf. The resized cells and their neighbours are
legalized, the nets of every resized or moved cell lose their wires, and
the router routes them again. On the top of run r15 this resized the leaves
of slices 4 and 7 and routed 10 nets again, with no marker left. The slice
has no slice instances, so its layout is unchanged.

3. Results
==========

The top was built at four threads, as CI builds it. Its flow figures are
clk_mem setup +17.9 ps, clk_shd +177.7 ps and hold +12.8 ps, with 97,742
um2 of area and no router marker, against +18.1, +177.7 and +12.8 ps before.
The flat skew became 55.0 ps:

.. code-block:: text

   clock_skew: slow clk_mem  51362 sinks  arrival  346.0 to  401.0 ps  skew  55.0 ps  limit 60 ps
   clock_skew PASS: 2 clock and corner skews within their limits

``make own-checks`` passed every check on these layouts: flat timing at
setup +17.6 ps and hold +11.5 ps, the clock skew above, every scan chain
shifting exactly its length, no control output unknown after reset, SLVT
15.0% in the slice and 16.5% at the top, slice utilization 63.40% and
channels of 11.34 to 11.99 um.

4. Sign-off
===========

The slice is that of run r15, whose whole run passed, and its GDS, views and
run report were used as they were. Two whole runs of the top, at 12 jobs
beside the own checks and then at 10 jobs alone, were killed by the kernel
for memory about 10 and 25 minutes in, while the RTL check's two formal
processes (10 GB each) ran beside the run's own 13 GB; neither had failed a
check. The run at eight jobs used up to 40 GB.

The third whole run, ``signoff run signoff/kyanite_vaf.toml -j 8 --record``,
took 117 minutes and signed the top off:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD 0.56 %, drop/VSS 0.70757 % (at most 2)
   PASS  mutants      all 96.667 % (29 of 30), control 85 % (17 of 20)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS kyanite_vaf: 30 passed; not applicable: frozen, antenna,
   rebuilt, record

=======================================  ==============  ==============
Figure                                   Run r15         Run r16
=======================================  ==============  ==============
Flat clk_mem skew, slow corner           60.1 ps         55.0 ps
Slice pins reached within (flow)         16.6 ps         12.2 ps
Top setup at SS (sign-off)               +20.3 ps        +20.3 ps
Top hold at FF (sign-off)                +12.3 ps        +12.3 ps
Top fault entries                        5 of 6          6 of 6
Top verdict                              FAIL            PASS
=======================================  ==============  ==============

The slice pins' spread of 12.2 ps after the fix is the estimate of the cell
swap on run r15's parasitics (slice 2 at 185.4 ps, slice 7 at 197.6 ps); the
flat skew is measured. Not rerun on this layout: ``make signoff`` in one
piece, and the slice's own run, whose inputs did not change.
