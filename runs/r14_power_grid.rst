.. ============================================================================
.. r14_power_grid.rst    Top power grid, slice pins and routed repair
.. ============================================================================

==============================================
Run r14: Top Power Grid and Routed Repair
==============================================

1. Cause of the Top's Drop
==========================

The top's static drop read 7.72% on VDD in run r12, against the top's share
of 2.0%. The voltage file of that run shows two different drops. The top's
own cells in the channels and the band dropped 1% to 3%, and the eight slice
instances dropped 7.1% to 7.7%, each reported at one point in the middle of
the slice.

The drop analysis draws an instance's current through one node at the
middle of each of its supply pin shapes, joined to the others by a near-zero
resistance. The slice's abstract held each M6 supply strap as one shape
across the slice, so each slice's 51 mW entered the top's grid at 14 points
on a vertical line down the slice's middle. From there it crossed up to
5.4 um of 0.288 um M6 and a few V6 arrays to the nearest M7 straps, at about
5 mA a point. The grid above was thin as well. The M8 and M9 straps were
1.6 um wide at a 21.6 um pitch per net, and the kit allows M8 and M9 of at
most 2 um, so the grid cannot be made stronger with wider straps.

2. Fix
======

The slice's abstract now writes every M6 supply strap as abutting pieces of
5.4 um. The metal is the same. The top's power grid generator places the
same 4,626 V6 arrays over the slices as before. The M8 and M9 straps stay
1.6 um wide and stand every 5.6 um per net, so each layer is 57% covered.
The bump array keeps its 43.2 um pitch and 72 bumps of each net, and each
bump feeds every M9 strap of its net under its 16 um pad at eight points.

The change was judged at the floorplan before any layout run. The top's
grid after the floorplan stage was loaded into OpenROAD with the layer
resistances that sign-off uses, each slice was given 50.9 mW (run r12's
slice power) and the top's own cells none, and the VDD drop was solved
with the bump array as sources. These are estimates of the slices' share
alone.

==============================================  ===========
Grid (estimate, slices only, VDD)               Worst drop
==============================================  ===========
Run r12 grid, whole straps as slice pins        6.82%
Slice pins in 5.4 um pieces                     1.59%
Pieces, M8 and M9 every 5.6 um                  0.36%
==============================================  ===========

3. Other Changes of the Run
===========================

Sign-off read 66 scan enable pins of the top over the slew limit at the slow
corner (0.384 ns against 0.32, run r12), while the flow read them within
it. Electrical repair at placement and after the clock tree now aims 25%
below the limit at the top (0 in the slice, whose layout is unchanged).

Sign-off read the top's worst setup path 16.5 ps slower than the flow on
the layout of run r13 (-11.0 against +5.5 ps), on the result wire from
slice 7 to the position merger. The repair after detailed routing now takes
a setup margin of 20 ps at the top; the repairs before it keep 10 and 5 ps,
which the band needs to route. The routed repair went from -7.0 ps after
the first detailed route to +15.3 ps in three rounds and undid a fourth.

4. Layouts
==========

Both levels were built at commit ca30d76 with four threads, as CI builds
them. The slice's layout came out exactly as in run r13. The flow's figures
are listed below.

======================  ====================  ====================
Figure (flow report)    Slice                 Top
======================  ====================  ====================
clk_mem setup, SS       +8.2 ps               +15.3 ps
clk_shd setup, SS       +79.9 ps              +76.4 ps
hold, FF                +12.0 ps              +13.0 ps
router markers          0                     0
area                    6,084 um2             95,942 um2
======================  ====================  ====================

5. Sign-off on the Layouts
==========================

CI's routed checks and the checks that the changes concern were run with
sign-off on these layouts (``--only``). No whole run was made on them, so DRC, LVS and the
antenna check did not judge the new M8 and M9 straps and their vias.

.. code-block:: text

   slice  routing  6 of 6 items passed
   slice  slack    36 of 36 items passed; setup +8.9 ps, hold +7.7 ps
   top    routing  passed
   top    slack    every corner and mode met; setup +23.9 ps (SS),
                   hold +12.5 ps (FF)
   top    ir       drop/VDD: 0.54414 % (at most 2), 3.81 mV at clkbuf_leaf_72_clk_mem
                   drop/VSS: 0.57486 % (at most 2), 4.02 mV at clkbuf_0__020744_
   top    grid     7 of 7 items passed
   top    electrical
                   slew/func/SS: 54 pins over; worst load_slew121072/A 0.342 ns
                   (at most 0.32); port_buffers: 0 ports without a buffer

The top's static drop fell from 7.72% to 0.54% on VDD and from 5.70% to
0.57% on VSS, well inside the top's 2.0%, and its worst point is now a clock
buffer in the band. The top's setup at the slow corner went from -11.0 ps
(run r13) to +23.9 ps. Equivalence of both routed netlists with the RTL
passed again, and so did both levels' early runs on their placed DEF.

The scan enable's slew improved from 66 pins and 0.384 ns to 54 pins and
0.342 ns, and still fails. The slow nets are routed scan enable nets behind
the repair's load buffers. The routed repair leaves them alone, since case
analysis holds the scan enable, and its earlier trial on them kept about
3,200 pins at their limits (run r12, section 4). The next fix is a repair
of that tree alone after routing, with its own slew target.

======================================  ===============  ===============
Check (sign-off)                        Run r12 or r13   Run r14
======================================  ===============  ===============
Top static drop, VDD                    7.72%            0.54%
Top static drop, VSS                    5.70%            0.57%
Top setup at SS                         -11.0 ps (r13)   +23.9 ps
Top hold at FF                          met              +12.5 ps
Top slew at SS, pins over               66               54
Slice setup and hold                    met (r13)        +8.9 / +7.7 ps
======================================  ===============  ===============
