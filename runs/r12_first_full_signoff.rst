.. ============================================================================
.. r12_first_full_signoff.rst    First whole sign-off runs of both levels
.. ============================================================================

==============================================
Run r12: First Whole Sign-off Runs
==============================================

1. Layouts
==========

Run r12 rebuilt both levels at commit e1f3755 with eight threads, after the
varying walker fault (commit cd82975) and with a skew limit of 70 ps on each
clock tree, port buffers kept, the scan enable buffered by repair, and the
slice core sized with a cell growth of 1.21. The flow's own reports are
listed below.

======================  ====================  ====================
Figure (flow report)    Slice                 Top
======================  ====================  ====================
clk_mem setup, SS       +2.6 ps               +6.5 ps
clk_shd setup, SS       +87.2 ps              +111.5 ps
hold, FF                +5.7 ps               +7.5 ps
router markers          0                     0
area                    5,913 um2             96,003 um2
outline                 core 117.50 x 80.73   526.66 x 263.25 um
======================  ====================  ====================

``make own-checks`` passed every check on these layouts: flat timing of the
top with its eight slices at setup +6.5 ps and hold +5.7 ps, clock skew
across the hierarchy of 57.4 ps on clk_mem and 42.0 ps on clk_shd at the
slow corner (limit 60 ps), every scan chain shifting exactly its length
(slice 1,444, 1,444, 1,444 and 172 flops, top 8,551 six times, 1,212 and
1,213), no control output unknown after a reset from X at either level,
SLVT 17.6% in the slice and 25.3% at the top, slice utilization 62.34% and
channels of 9.99 to 11.66 um.

2. Slice
========

The whole run ``signoff run signoff/kyanite_vaf_slice.toml --record`` at
commit 0a6afd3 took 43 minutes and passed 26 checks, DRC, LVS, equivalence,
gate simulation, coverage, IR drop (0.72%) and power (50.9 mW, of which
44.7 mW are the macros) among them. It failed two:

.. code-block:: text

   slack    hold/func/FF: -0.001737 ns (at least 0), scan_in[1] to
            u_unpack.g_lane[2].u_convert.fraction_q[16]$_DFF_P_/SI;
            1 of 9906 endpoints miss
   mutants  all: 60 % (at least 85), 18 of 30 caught
            control: 65 % (at least 70), 13 of 20 caught

The flow had timed the same hold path at +5.7 ps. Sign-off references the
port budgets to its own mean clock arrival, which at the fast corner lay
8.7 ps earlier (91.0 against 99.7 ps), so the path lost 7.4 ps. The hold
margin of the repair after the tree and after routing is now 12 ps.

The slice's own mutant draw mutates every slice copy at once and draws other
changes than the top's draw, which passes (29 of 30, control 17 of 20).
Its survivors are in the cache's pending and valid bits, the replay queue,
the kept lines and the staging pointer synchronizers; they stand in
``signoff/pending`` until the testbench catches them.

3. Top
======

The whole run ``signoff run signoff/kyanite_vaf.toml --record`` at commit
0a6afd3 passed structure, placement, grid, LVS, crossings, bench and
coverage in its first 40 minutes, and failed these:

.. code-block:: text

   equiv, rtl  [[inserted]] ports: kyanite_vaf_slice/scan_in* matches no port
               of the final netlist
   slack       setup/func/SS: -0.001965 ns (at least 0),
               g_slice[7].u_slice/res_data[35] to
               u_position_merger.g_result[7].u_fifo.entry_q[163]$_DFFE_PP_/D;
               3 of 39672 endpoints miss
   electrical  slew/func/SS: 66 pins over; worst
               u_position_generator.u_walk.last_q$_DFFE_PP_/SE 0.3839 ns (at most 0.32)
   electrical  port_buffers: pos_ready meets logic with no buffer

An inserted port list takes only the top's own ports, so the slices' scan
inputs are now held low in the comparison, as the RTL ties them; a separate
run of equivalence and the RTL check then passed (``build/so_top_eq``). The
flow had timed the failing setup path at +6.5 ps, so the setup margin of the
repair after routing is now 15 ps. The routed repair had left the scan
enable's net slow, since case analysis holds it, and it is now told to
buffer that net too. Timing repair had folded the buffer of ``pos_ready``
into a rebuilt OR2 although the router was told to keep port buffers, so
the port buffers are now marked as not to be touched.

The top's run also passed grid, LVS, routing, power, gate simulation of the
routed netlist, clocks, constraints and exceptions, and failed the static
drop by far:

.. code-block:: text

   ir  drop/VDD: 7.7217 % (at most 2), 54.1 mV at g_slice[7].u_slice (459.864, 212.577)
   ir  drop/VSS: 5.6991 % (at most 2), 39.9 mV at g_slice[1].u_slice (197.208, 119.313)

The block draws about 0.6 A at 0.7 V (the slices 50.9 mW each, most of it
the macros' figures) over 0.139 mm2, about 3.5 W/mm2, from 72 bumps of each
net at a 43.2 um pitch. The largest currents, about 14 mA, flow on the M9
straps at the bumps, and the drop is largest at the slice pins farthest from
a bump. The straps of 1.6 um on M8 and M9 at a 21.6 um pitch carry this
current over too much resistance. The next grid needs about four times the
bumps (a 21.6 um pitch) and M8 and M9 straps several times wider; both are
free of signals, so neither costs routing. This miss stands in
``signoff/pending``.

The whole top run took 173 minutes and ended with 24 checks passed, DRC,
the top's mutant draw (29 of 30) and the fault entries among them, and
failed on equivalence and the RTL check (the inserted port list, since
fixed and passed on its own), IR drop, setup, electrical and levels, the
last because the slice's run did not pass.

4. After the Runs
=================

The slice's own mutant draw was run again on a testbench with new phases
(lines that differ only in a high address bit, four lines in every set read
back after a rewrite, deferred indices sent twice, deferred requests in every
replay queue entry): 25 of 30 caught, control 15 of 20. That testbench also
held a checker that read each slice's miss ports through the design's
hierarchy, which the design check refuses, so the checker was taken out
again.

The repair margins were raised to 12 ps for hold and 15 ps for setup. At
four threads, as CI builds it, the top's global route then overflowed by
8,385 tracks against 2,783 at six threads with a setup margin of 5 ps, and
the first detailed route took 26 minutes and left five markers. The setup
margins went back to 10 and 5 ps, with the hold margin kept at 12 ps, and
the routed repair no longer buffers the scan enable, which had kept about
3,200 pins at their limits through every round.

5. Run r13: the Layout that CI Builds
=====================================

CI builds both levels at four threads from the final settings. That build
(commit b8fdb2b) routed the top in two minutes with no marker, the global
route 1,617 tracks over the reserve of 25% with no gcell edge short of real
tracks. The flow's figures are listed below.

======================  ====================  ====================
Figure (flow report)    Slice                 Top
======================  ====================  ====================
clk_mem setup, SS       +8.2 ps               +5.5 ps
clk_shd setup, SS       +79.9 ps              +94.1 ps
hold, FF                +12.0 ps              +12.3 ps
router markers          0                     0
area                    6,084 um2, 64%        95,827 um2, 70%
synthesized cells       16,726                58,360
======================  ====================  ====================

CI's routed checks on this layout (``signoff run ... --only routing,slack``)
passed at the slice, routing and slack alike, and at the top passed routing
and failed setup:

.. code-block:: text

   slack  setup/func/SS: -0.01096 ns (at least 0), g_slice[7].u_slice/res_data[15]
          to u_position_merger.g_result[7].u_fifo.entry_q[15]$_DFFE_PP_/D;
          3 of 39672 endpoints miss, by 0.03093 ns in all

The flow timed the same endpoint at +5.5 ps, so sign-off reads the wire
from the north-east slice to the band about 16 ps slower than the flow's
extraction. The miss stands in ``signoff/pending``. The next fix is a
pipeline or landing register placement closer to slice 7 for its result
path, or an ECO on the routed top, since more setup margin crowds the band.

