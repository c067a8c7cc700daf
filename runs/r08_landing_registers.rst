.. ============================================================================
.. r08_landing_registers.rst    Slice outputs landed in registers at the top
.. ============================================================================

=====================================
Runs r08 and r09: Landing Registers
=====================================

1. Cause
========

Run r08 placed the top again after the slice array was snapped so that no
channel exceeds 12 um (11.61 um between columns, 10.80 um between rows). The
outline barely moved, but clk_mem fell from -26.3 ps (r07b) to -90.4 ps on 15
endpoints. Every failing path started at an output pin of slice 7 in the
north-east corner and crossed about 460 ps of repeaters before reaching logic
in the band:

.. code-block:: text

   g_slice[7].u_slice/res_valid      149.3   (slice clock-to-output)
   rebuffer1739 .. rebuffer35427     577.4   (six repeaters)
   FAx1, XNOR2, XOR2, NOR2           755.2   u_position_merger.g_result[7].u_fifo.full_q/D
   slack                             -90.4

   g_slice[7].u_slice/req_ready[1]   123.0
   repeaters                         455.4
   AND3, AO21, FAx1, XOR2, AO33      705.6   u_position_merger.reserved_q[15]/D
   slack                             -35.6

The swing between r07b and r08 came from the repeater chains on these wires,
not from logic, so the paths had to end at a register.

2. Fix
======

``res_valid`` now lands in a register with no logic in front of it, as
``res_data`` already did, and the result buffer counts the landed flag as a
valid entry in the next cycle, so the binning latency is unchanged.
``req_ready`` lands in a register in front of the arbiter and the walkers.
That adds one request in flight after ``req_ready`` falls, so the slice's
reserve went from three to four requests (twelve usable replay-queue entries).
All twelve testbench runs pass, with the hit latency still 13 cycles.

3. Result
=========

The table below compares the two placements, both from clean synthesis.

=========================  ==============  ==============
Figure                     r08             r09
=========================  ==============  ==============
Top clk_mem WNS / TNS      -90.4 / -441.6  -4.3 / -5.7
Top failing endpoints      15              3
Top clk_shd WNS            +258.3          +254.9
Slice clk_mem WNS          +35.9 (r06b)    +33.3
Slice clk_shd WNS          +36.0 (r06b)    +67.6
Top cells (synthesis)      58,847          57,776
=========================  ==============  ==============

The three endpoints left fail by 0.5 to 4.3 ps, from the ``pos_ready`` input
(285 ps budget) into the merger's counters and from the decoder into a walker
product register. Both levels are within the bounds of the trial netlist
(clk_mem no worse than -36 ps, clk_shd no worse than -45 ps).

4. Not Met or Not Checked
=========================

The trial global route of r09 reports 15,055 tracks of overflow at the top,
against 759 in r07b, concentrated in horizontal gcells at the top of the band
just under the south row (y about 79 um). This is design review finding 11;
it is judged at the top's real global route in the next milestone, before
detailed routing. Hold at placement is -7.4 ps at the top and -8.1 ps in the
slice, with ideal clocks and before any hold repair; it is not judged here.

5. Checks Added After r09
=========================

The floorplan check gained two targets: every macro inside the core, on the
manufacturing grid, fixed and overlapping no other, and every supply pin of
every instance on its supply net. On the r09 slice the supply target failed
at once, with 9,008 pins (the VDD and VSS pins of all 4,504 flops) off their
nets, because the scan swap replaced the flops' masters after the power grid
had connected them. The swap and the placement stage now end with a global
connect; the same placement, rebuilt, passes both targets at both levels with
unchanged timing. The macro target was seen to fail on a copy of the slice DEF
with one data RAM moved onto its neighbour.
