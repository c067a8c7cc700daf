.. ============================================================================
.. r15_scan_enable_and_slice_core.rst    Scan enable tree, slice core, whole runs
.. ============================================================================

====================================================
Run r15: Scan Enable Tree, Slice Core and Whole Runs
====================================================

1. Slew at the Top's Scan Enable Pins
=====================================

On the layout of run r14 sign-off read 54 scan enable pins of the top over
the slew limit at the slow corner (worst 0.342 ns against 0.32 ns at
``load_slew121072/A``). The router's timing engine reproduced the same pins
within 0.5 ps once case analysis on ``scan_en`` was lifted, with sign-off's
parasitics; with case analysis in place it reports no slew on the tree at
all, since the net is constant.

The 54 pins hang on three nets, each driven by a BUFx2 with 22 to 30 scan
enable loads over 103 to 172 um of wire. The same three buffers were
BUFx12f after the clock tree. The tree's buffers were compared between the
clock tree stage and the routed layout: 48 of the 676 had gone from BUFx12f
to BUFx2, and none had grown. Timing repair at the routing stage sizes
cells for slack and area; on the scan enable's tree it sees no timing and no
slew, because case analysis holds the net, so it took those buffers down for
area. The electrical repair after routing then added 85 load buffers on some
of these nets and left the rest over the limit. The slice's tree (104
buffers, all BUFx12f) kept its sizes in every stage.

Fix: the routing stage marks every buffer of the scan enable's tree, from
the ``scan_en`` port down to the scan flops and clock gates, as not to be
touched, so that the tree keeps the sizes that electrical repair gave it
after the clock tree (commit 5b6e889). On the old slice core (build B,
four threads) the top's electrical check then passed every item, and its
slack check passed at every corner and mode.

2. Slice Utilization
====================

The slice's whole run on the layout of run r14 failed on one item: the
fault entry ``slice_rows_lost`` found that the own utilization check fails
on the clean layout as well, at 64.13% (standard cells 3,716.1 um2 and
macros 2,367.6 um2 over a 9,486.1 um2 core) against the specification's 63%
within one point. The core had been sized for a growth of 1.21 from the
synthesized cell area (2,967.4 um2), and the routed cells had grown by 1.25.
The core is now sized for a growth of 1.25 (commit 3966683): 118.48 by
81.54 um, and the top 530.55 by 265.14 um. The bump array is unchanged
(``scripts/bump_sources.py`` gives the same file from the new DEF).

3. Layouts
==========

Both levels were built with four threads, as CI builds them, at the commits
above. The flow's figures are listed below.

======================  ====================  ====================
Figure (flow report)    Slice                 Top
======================  ====================  ====================
clk_mem setup, SS       +11.1 ps              +18.1 ps
clk_shd setup, SS       +79.4 ps              +177.7 ps
hold, FF                +9.6 ps               +12.8 ps
router markers          0                     0
area                    6,125 um2, 63%        97,742 um2, 70%
======================  ====================  ====================

The top's routed repair went from -2.6 ps after the first detailed route to
+20.5 ps in three rounds. ``make check`` passed at both levels on the
placed designs (slice 57.5% placed, between 50.4% and 63%; channels of
11.34 to 11.99 um; 8 top chains of 2,775, 524 and 525 top flops).

4. Sign-off
===========

The slice's whole run ``signoff run signoff/kyanite_vaf_slice.toml -j 8
--record`` passed all 28 checks that apply, DRC, LVS, equivalence, gate
simulation, IR drop, mutants and the fault entries among them:

.. code-block:: text

   SIGNOFF PASS kyanite_vaf_slice: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, goals, record
   setup_slack_ns=0.013144 hold_slack_ns=0.012047 power_mw=51.218
   die_area_um2=10097 core_area_um2=9660.5 cell_area_um2=3705.2

Its mutant draw caught enough to pass; the survivors it listed are in the
staging read pointer and its synchronizer, the cache's squash and pending
bits, and the replay queue's state.

Before the top's whole run, ``signoff run signoff/kyanite_vaf.toml --only
routing,slack,electrical,ir,grid`` on the same layouts passed grid and
slack, and passed every electrical item; the electrical check failed only
on the pending row for the scan enable, under which nothing failed any
more, and that row was then removed.

The top's whole run ``signoff run signoff/kyanite_vaf.toml -j 9 --record``
took 106 minutes and passed 29 checks, DRC, LVS, equivalence, gate
simulation, crossings, IR drop, power, electrical, slack, mutants and
levels among them (the level check reads the slice's passing run). It failed
one fault entry:

.. code-block:: text

   ERROR faults  5 of 6 items passed
                 error slice_clock_delayed: the command fails without the fault:
                 make: *** [mk/signoff.mk:78: check-clock-skew] Error 1

======================================  ====================================
Figure (top's whole run)                Value
======================================  ====================================
setup, SS                               +20.3 ps (idx_data[64] to the decoder)
hold, FF                                +12.3 ps
static drop                             0.56% VDD, 0.71% VSS (limit 2.0%)
power                                   441.0 mW, of it 409.7 mW in macros
DRC                                     0 judged markers
mutants                                 29 of 30, control 17 of 20
cells, all levels                       191,608
======================================  ====================================

5. Own Checks
=============

``make own-checks`` on these layouts passed every check but one: flat timing
at setup +19.3 ps and hold +11.5 ps, every scan chain shifting exactly its
length, no control output unknown after reset, SLVT 15.0% in the slice and
16.5% at the top, slice utilization 63.40% and channels of 11.34 to 11.99 um.
The clock skew across the hierarchy missed its target by 0.1 ps:

.. code-block:: text

   clock_skew FAIL: slow clk_mem 60.1 ps over 60 ps (g_slice[2].u_slice/
   u_cache.u_queue.head_q[2]$_SDFF_PP0_/CLK to
   g_slice[7].u_slice/u_cache.g_data_ram[0].u_data_ram.u_macro/clk)

Each slice spreads its own sinks over 43.5 ps, from its earliest register
to its latest macro clock pin, and the top's tree reached the eight slice
clk_mem pins within 16.6 ps (185.4 ps at slice 2 to 202.0 ps at slice 7,
flow extraction). Each slice pin has a leaf buffer of its own. Those of
slices 3, 4, 5 and 7 are BUFx4f, and the north slices hang on longer wires.
A skew limit of 40 ps for the top's tree builder, tried on the same inputs,
gave the same layout. The same miss fails the fault entry above, since that
entry needs the check to pass on the clean layout. Both stand in
``signoff/pending``.
