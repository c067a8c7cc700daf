.. ============================================================================
.. r05_band_height.rst    Band of shared units raised from 45 to 80 um
.. ============================================================================

=================================
Run r05: Height of the Top Band
=================================

1. Cause
========

With the RTL of 22:48 the top synthesized to 96,275 cells, three times the
plan's 32,000, and the plan's band of 45 um could not hold them. In run r04b
the placer filled the band and spilled into the channels of the south row,
and the trial global route left 388,578 tracks of overflow:

.. code-block:: text

   [WARNING GRT-9012] 34% of the die asks for more than detailed routing can
   fill, up to 641% near (354.5, 90.1) um.

The band height follows from the slice shape alone. With four columns, two
rows, 12 um channels and 6 um edges, a 2:1 top leaves a band of twice the
amount by which the slice's width exceeds its height, plus 6 um, so a taller
band needs a wider and lower slice of the same area.

2. Fix
======

The floorplan setting for the band was raised from 45 to 80 um. The slice
outline then became 114.32 by 77.49 um instead of 103.79 by 84.51 um, at the
same 63%, and the top 505.28 by 252.72 um with a band of 77.76 um. Both
levels were placed again from the same netlists in a trial folder.

The table below compares the two top placements.

==========================  ==============  ==============
Figure                      Band 43.2 um    Band 77.8 um
==========================  ==============  ==============
Top die (um)                463 x 232       505 x 253
Overflow (tracks)           388,578         4,689
Die over capacity           34%             2.0%
Tightest gcell              641%            114%
clk_mem WNS                 -422.3 ps       -311.8 ps
clk_mem TNS                 -984,842 ps     -797,069 ps
Utilization (die)           86%             74%
==========================  ==============  ==============

The slice met clk_shd with 74.6 ps and missed clk_mem by 13.0 ps in the new
shape, against 4.3 ps before, and the channels now hold only repeaters.
The remaining top misses are logic depth in the RTL: the address multiply
of the varying walkers and position lanes and the decoder's table reads
feed a product register in one cycle, 300 to 420 ps over the period.

3. Open Points
==============

The band keeps 80 um until the top's RTL reaches its final size, when the
height is set again from its placed area. The lower slice leaves about
8 um between the cache cluster and the south pins, so the unpack logic now
lies beside the cluster more than under it.
