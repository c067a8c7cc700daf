.. ============================================================================
.. r06_complete_rtl.rst    Cell counts, lane count and placement at RTL freeze
.. ============================================================================

===================================
Run r06: Placement of the Full RTL
===================================

1. Cell Counts and Lane Count
=============================

The RTL was complete shortly after midnight. The slice was synthesized at each allowed
lane count, the top once with the slice as a black box timed by its slow
view. The counts are listed below.

=====================  =============  ===========  ==========  ==========
Level                  UNPACK_LANES   Cells        Registers   Area (um2)
=====================  =============  ===========  ==========  ==========
kyanite_vaf_slice      2              15,879       4,401       4,803.8
kyanite_vaf_slice      3              15,951       4,453       4,823.6
kyanite_vaf_slice      4              16,847       4,504       4,908.4
kyanite_vaf            (4 in slices)  64,546       17,612      n/a
=====================  =============  ===========  ==========  ==========

Every lane count leaves the slice at about half of the plan's 34,000 cells,
and 4 lanes come nearest, so the RTL default of 4 stands and the throughput
target stays at 8.0 varyings per clk_shd cycle. The lane count moves the
slice by under 1,000 cells. The top is at twice its estimate of 32,000 but
under its limit of 96,000, and the slice far under its limit of 102,000.

2. Placement
============

The slice outline followed from its own area at 63%: a core of 112.37 by
75.60 um, macros included, with the 80 um band of run r05. The top became
506.14 by 252.99 um. The figures at placement are given below, at the SS
corner with ideal clocks, 5% derates and the specification's uncertainty.

==================  ===========  ===========  ===========  ===========
Figure              Slice (a)    Slice (b)    Top (a)      Top (b)
==================  ===========  ===========  ===========  ===========
clk_mem WNS         35.1 ps      35.9 ps      -39.5 ps     -108.6 ps
clk_mem TNS         0            0            -1,452.5 ps  -10,149 ps
clk_shd WNS         78.2 ps      36.0 ps      220.9 ps     269.5 ps
Overflow (tracks)   n/a          2            990          748
Utilization         n/a          65%          n/a          70%
SLVT share          n/a          7.9%         n/a          22.1%
==================  ===========  ===========  ===========  ===========

At this size the top's cells fill about 43% of the 80 um band, and the
trial route leaves only 0.2% of the die over capacity, so the band has
room to spare.

Run (b) put a BUFx4f buffer on every slice output, because the first top
placement showed ``req_ready[1]`` leaving slice 7 at a slew of 145 ps
through a 22.7 fF load. In (b) the same pin leaves at 36 ps, but the top
was synthesized and placed again from the new view, and its worst paths
moved:

.. code-block:: text

   Startpoint: g_slice[7].u_slice
   Endpoint: u_position_merger.reserved_q[15]$_DFF_P_
        6.5   36.4  108.5  108.5 v g_slice[7].u_slice/req_ready[0]
   ...
   -108.6   slack (VIOLATED)

3. Diagnosis
============

The slice meets both clocks. The top misses only on paths from the
north-east slice (slice 7) to the credit and reservation counters of the
position generator, position merger and varying walkers, which sit in the
middle of the band about 300 um away: some 250 ps of repeated wire, then an
adder of the counter in the same cycle. Both runs show the same ends; the
difference between them lies in where the counters were placed. No layout
setting shortens that wire. A register on ``req_ready`` and ``res_valid``
at the top, placed near each slice, or counters that take the slice's
ready one cycle later, would give the counter logic a cycle of its own.

The top therefore misses its placement target of -36 ps for clk_mem. The
DRC column stays empty at placement, since nothing is routed. Figures
marked n/a were not kept when the next run wrote its reports.
