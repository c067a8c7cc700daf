.. ============================================================================
.. r28_release_1_2.rst    Faults, layout and sign-off of release 1.2
.. ============================================================================

===================================================
Run r28: Faults, Layout and Sign-off of Release 1.2
===================================================

1. What Was Run
===============

Release 1.2 mends three faults and lays out both levels again. The RTL
changes are commits 55933da (one deferred epoch), a142e63 (staging pointer
assertions) and e0e4bc1 (total miss queue head read), with the equivalence
job back at ``golden_x: free`` (a4279e0). The tests are commits fc053ae to
5686425, with the CI step 534cd62 and the bench fix a70381f. The layout
changes are 61671e4 (band height) and 00af965 (ECO stage of the top).

Both levels were built at four threads in an empty build folder on this
machine, the top through runs r28a and r28b and the ECO stage. ``make
THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff`` then rebuilt what
had changed and ran the sign-off command on the slice (13:27 to 13:40 UTC on
2026-12-26). Its top run was stopped when the top's bench was seen to fail
in the command's own simulator (section 3), and after the fix ``signoff run
signoff/kyanite_vaf.toml -j 8 --record`` ran on the unchanged layout from
13:46, followed by ``make own-checks``.

2. Faults and Their Tests
=========================

Each fault got a test that was run on the RTL of release 1.1 (commit
935b571) with the new testbench, and on the mended RTL.

==============================  ===================================  ================================
Test                            RTL of release 1.1                   Mended RTL
==============================  ===================================  ================================
``make bench-late-sync``,       ``BENCH FAIL``: slice 3's link owes  ``BENCH PASS`` in both variants
slice synchronizer late         4 beats 1,500 cycles after the
                                resets, at 6 of 25 offsets
``make bench-late-sync``,       ``BENCH FAIL``: every link owes 4    ``BENCH PASS``
top synchronizer late           beats, at 6 of 25 offsets
``reset_slow_shd``              stops on ``write_pointer_jump``      ``BENCH PASS``
(clk_shd 2.727 ns)              (pointer 1a became 00)
``reset_slow_mem``              stops on ``read_pointer_jump``       ``BENCH PASS``
(clk_mem 2.856 ns)              (pointer 1e became 00)
``reset_order``                 ``BENCH PASS``, since no view is     ``BENCH PASS``
                                late in plain simulation
``make bench-fault-staging``    fails on ``write_pointer_jump``,     fails on ``write_pointer_jump``,
                                as it must                           as it must
``make equiv``, x of the RTL    top: no answer after 1,278 s (run    slice 7 s, top 25 s, both
free                            r27)                                 ``EQUIVALENT``
==============================  ===================================  ================================

The reset runs at the rated clocks and the twelve runs of release 1.1 give
the figures that they gave before (2.000 positions and 8.000 varyings per
cycle, hit latency 13, deferred latency 16.22, miss bytes 26.95).

A probe of the ``reset_shd`` run at clk_shd 2.727 ns, which is not one of the
bench's runs, found wrong data on links 0 to 3. The tile start of tile 4 is
accepted while the deferred pass is still held from the reset before,
leaves the decoder after the next reset, and the design delivers that tile,
as Kyanite-VAF Interface, Section 6.3 says, while the link checker takes a
tile start at its acceptance and expects tile 5. The checker's weakness is
listed in the design review.

3. The Bench in the Sign-off Simulator
======================================

The top's first sign-off run failed ``design`` (15 bench runs, at most 12)
and ``bench``: ``reset_order`` stopped with ``rst_mem_n rose at 125000 ps
and rst_shd_n fell at 125000 ps, planned 124534 and 124536``. In the
command's simulator, ``$realtime * 1000.0`` came out in whole nanoseconds,
which a two-line test showed (124000 against 124534). The bench now reads
the time into a real variable first (commit a70381f), and the three new runs
form an extra bench of the top's configuration. All fifteen runs then
passed in that simulator as in the project's.

4. Sizes
========

The slice synthesizes to 19,706 cells (5,340 um2), against 19,450 (5,332
um2) in release 1.1. The extra area moved the core up one row, to 118.42 by
89.64 um in 332 rows, so the slice is 120.58 by 91.80 um (11,069 um2). The
top synthesizes to 60,620 cells and is 530.33 by 265.14 um (140,613 um2).

5. The Top's Layout
===================

The top's row snap of 2.16 um turned the slice's extra row into a whole step
of the band: the first layout put the south row at 62.64 um (run r28a) and
missed by -74.1 ps, with 180 V6 spacing markers on the supply vias above the
band. The south row now stays at the band height of the slice settings, so
the band keeps 64.80 um and the channel between the rows has 9.72 um (commit
61671e4, run r28b). The runs that followed are listed below, each from the
top's synthesized netlist at four threads unless the table says otherwise.
Run r28r rebuilt release 1.1's top on this machine and gave its figures of
run r27 (+19.3 ps), so the machine repeats the earlier runs.

====  ==============================================  ===================  ===================================
Run   Change                                          First global route   Result
====  ==============================================  ===================  ===================================
r28a  release 1.2 RTL, band 62.64 um                  27,153 tracks over   -74.1 ps, 180 markers
r28b  band kept at 64.80 um                           985 tracks over      -17.9 ps flow, -15.3 ps sign-off
                                                                           (22 endpoints), 180 markers
r28c  slice rows rounded to nearest (91.53 um)        50,366 tracks over   -222.5 ps, detours over slice 5
r28d  r28c with tree limit 55 ps                      55,595 tracks over   -430.1 ps
r28m  r28b with tree limit 55 ps at the top           29,871 tracks over   -33.8 ps
r28e  r28b with grid halo 1.5 um                      83,736 tracks over   stopped, placement moved
r28f  r28b with the via cleanup in the floorplan      not reached          stopped, placement moved
====  ==============================================  ===================  ===================================

The markers of r28b lie on the power grid alone: a check of the floorplan
database found the same 180. Where the slices' grid and the core grid cross
one M6 strap, the grid generator puts a one-row M6-M7 via 40 nm beside the
full array of the crossing. A halo of 1.5 um or a cleanup of those vias in
the floorplan removed them, but both moved the placement and routed far
worse (r28e, r28f), so the cleanup is made after routing.

The setup misses of r28b run into registers of the varying generator's
attribute walk behind clock gates, which the tree reaches 50 to 65 ps before
the walker registers that feed them, and into the miss collection from slice
5, through an INVx1 that drives a 280 ps edge onto the long wire. The flow's
extraction counts no via resistance, and sign-off's takes the kit's values,
so the routing stage's repair did not see all of them. The ECO stage (commit
00af965) therefore removes the 90 one-row vias, gives the cut layers the
kit's via resistances, writes and reads the parasitics for both corners,
sizes cells on the failing paths and routes the changed nets again. Its
variants were judged by ``signoff run --only slack``, as listed below.

====  ==============================================  =====================================
Run   ECO of r28b                                     Sign-off slack (setup, hold)
====  ==============================================  =====================================
r28g  two rounds of the router's own repair           -12.2 ps in the flow (42 endpoints)
r28h  cell sizes on written parasitics, margin 5 ps   -8.8 ps (19 endpoints), +7.1 ps
r28i  r28h in two rounds, threshold swaps, 10 ps      -18.5 ps (29 endpoints), +7.1 ps
r28j  r28h and a BUFx2 before 72 early clock pins     -8.7 ps (30 endpoints), -7.5 ps
r28k  r28h with threshold swaps                       -8.5 ps (23 endpoints), +7.1 ps
r28l  r28h with threshold swaps, margin 10 ps         -67.0 ps (30 endpoints), +7.1 ps
====  ==============================================  =====================================

Run r28h was kept, as the one with the fewest misses and hold met. Its worst
path goes from ``u_varying_generator.g_walker[3].u_walker.count_q[0]`` to
``u_varying_generator.u_walk.descriptor_q[11]`` with the capture clock 63 ps
before the launch. Three different attempts (the band, the slice's rows and
the ECO) have missed the setup target, so it is listed in
``signoff/pending`` with this figure and cause.

6. Verdicts
===========

The slice gave SIGNOFF OPEN, with its mutant draw (24 of 30, control 19 of
20) and its outline (11,069 um2) open and every other check passing. The
top gave SIGNOFF FAIL on ``slack``, ``electrical`` and ``faults``, with
``levels`` open while the slice is; all other checks passed. A rerun of
``faults`` alone passed six of its seven entries once the floorplan fault
was given the slice's placed DEF, which its copy of the project lacked
(``cannot read build/flow/kyanite_vaf_slice/place.def``), and the seventh is
open. The main figures are listed below.

.. code-block:: text

   slice  setup/func/SS  +10.2 ps   hold +11.8 ps   IR 0.72% VDD, 0.71% VSS
   top    setup/func/SS   -8.8 ps (19 of 42259 endpoints miss, by 0.06037 ns in all)
          hold            +7.1 ps   IR 0.62% VDD, 0.80% VSS
          slew/func/SS    10 pins over; worst rebuffer3802/A 0.3715 ns (at most 0.32)
   top    mutants 29 of 30, control 17 of 20; coverage 100% lines and branches
   own    flat_timing FAIL: worst setup -14.6 ps (slow func clk_mem); worst hold 7.3 ps
          clock_skew PASS: slow clk_mem 50.8 ps, slow clk_shd 47.1 ps (limit 60 ps)
          scan_shift, reset_x, vt_share, slice_utilization, slice_channels, check_views PASS
   equiv  slice EQUIVALENT 7 s, top EQUIVALENT 25 s, x of the RTL free

The slew pins carry the via resistance that sign-off's extraction counts
and the flow's limit repair does not; an ECO variant that repaired limits
added 5,288 buffers and lost 116 ps (run r28n). The flat clk_mem skew, open
in release 1.1 at 75.3 ps, now meets its limit, so its pending row and the
fault that depended on it are removed.

7. CI
=====

``.ci/run`` ran on a clean clone of commit 5bef163 with an empty HOME from
14:44 to 15:07 UTC and passed in 1,357 s, every step with status 0. The
longest chains were the mutant draw (988 s) and the top's layout with its
ECO stage followed by the routing check (504 s) and the slack check (352 s).

8. Not Run or Not Checked
=========================

The release run with ``--release`` was not made, since rows are open. The
sign-off of the top was made once in full on the layout of run r28; its
``faults`` group alone was run again after the configuration fix.
