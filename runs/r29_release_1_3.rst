.. ============================================================================
.. r29_release_1_3.rst    Layout and sign-off of release 1.3
.. ============================================================================

===========================================
Run r29: Layout and Sign-off of Release 1.3
===========================================

1. What Was Run
===============

Release 1.3 lays out both levels again with four layout changes and no
change to the RTL or the tests. Every stage now gives the cut layers the
kit's via resistances (commit 519d5b8), each SRAM clock pin has a BUFx12f
leaf (67fd439), the routing stage routes every net globally again after its
repairs (af8ec21), the top's tree is built to a 40 ps skew limit (845007e to
e617e06), the clock tree stage delays clock gates and leaves whose registers
are clocked early against their launch (cca9789), and the top's ECO stage
resizes the clock leaves of such registers on the routed wires (46df67c,
with the bound of the commit that follows it).

The trials below were each built at four threads from the top's synthesized
netlist on the new slice, or from the slice itself, in folders of their own.
``make THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff`` then rebuilt
both levels from the committed flow and signed off the slice (17:58 to
18:12 UTC on 2026-12-26). The top's run was stopped before its sign-off,
because its rebuilt CTS stage did not repeat trial r29g (section 4); the ECO
stage was extended, and ``signoff run signoff/kyanite_vaf.toml -j 4
--record`` ran on the layout that it gave (19:49 to 21:15 UTC), with ``make
own-checks``. Two earlier starts of it, at eight jobs, were stopped by the
machine's memory limit. The slice's sign-off was run once more with
``--record`` on its unchanged layout, since its first record had been
discarded with the stopped run.

2. Causes
=========

Three causes from run r28 were mended.

The flow's extraction counted no via resistance. The technology LEF gives the
cut layers none, and only the top's ECO stage set the kit's values, so the
routed repair of both levels, the written SPEF and the slice's timing views
saw lighter wires than sign-off. A test on the routed slice gave the same
estimates with and without the cut layers' values, and a heavier SPEF with
them, so the estimates before detailed routing already counted the vias
through the kit's wire settings and only the extraction lacked them.

The cache macros' BUFx4f clock leaves drove the 25 fF macro pin with an 82
ps edge and reached the macros at up to 224 ps (``make
report-clock-insertion`` on run r28's slice), 17 ps after the latest
register and past the slice's 220 ps target. With BUFx12f leaves the slice's
clk_mem sinks lie from 183.7 to 214.7 ps, and the latest is a register.

The top's tree was built to a 70 ps limit and its registers lay 62 ps apart.
The gated registers of the attribute walks were reached about 13 ps after
their launch registers in late arrival, and the 5% derate on branches that
part at the tree's second level added the rest of the 63 ps. At 40 ps, with
the early gates and leaves delayed, the worst walker-to-walk path's launch
and capture registers are reached within 7 ps of each other in trial r29g.

3. Trials
=========

The trials are listed below, with the top's worst setup slack at the slow
corner after the routing stage's repair unless the table says otherwise.

=====  ================================================  ===========================================
Run    Change                                            Result
=====  ================================================  ===========================================
r29a   via resistance, BUFx12f macro leaves, tree        stopped in global routing: the incremental
       limit 70 ps                                       route took none of the repaired nets and
                                                         overflowed by 77,346 tracks (GRT-0232),
                                                         also with its start moved ahead of the
                                                         repairs
r29b   r29a with every net routed again                  -19.2 ps, 723 pins at or over a limit
r29c   r29a with the top's tree limit at 40 ps           +4.6 ps in the flow; sign-off +3.8 ps
                                                         setup, +11.7 ps hold, no slew pin over;
                                                         flat +1.9 ps; walk path skew -63 ps
r29d   r29c with every net routed again                  -24.5 ps
r29e   r29d with skew on purpose (30 ps) in the tree     no room under the 40 ps limit (CTS-0911),
                                                         tree as r29d, stopped
r29f   r29c with early gates and leaves delayed          -32.8 ps
r29g   r29d with early gates and leaves delayed          +4.2 ps in the flow; sign-off +7.7 ps
                                                         setup, +11.6 ps hold, no slew pin over;
                                                         flat +4.2 ps, clk_mem flat skew 48.1 ps
=====  ================================================  ===========================================

A new layout of the top moves every path, so the trials differ by several
tens of ps for small changes, as in run r28. Trial r29g was kept: it carries
every mend and routes every net again, which the stop of r29a asks for.

4. The Rebuilt Top
==================

The rebuild from the committed flow gave the same synthesis, floorplan and
placement figures as trial r29g, and its clock tree stage delayed the same
18 gates and 7 leaves with the same slacks, but the stage's repairs ended at
+0.2 ps where r29g's ended at +2.2 ps. Two more runs of that stage from the
rebuild's placement gave +0.2 ps both, so the stage repeats on its input,
and CI's build on a clean clone later gave the rebuild's final DEF byte for
byte (section 6). What differed in trial r29g's input was not found. The routing stage then
ended at -0.9 ps, on the position walk's stride registers from the control
queue's count, which the ECO stage's cell sizes could not mend.

The ECO stage now tries every clock buffer that drives registers with under
10 ps of setup slack on the paths into them in each size from BUFx2 to
BUFx16f, on the routed wires, and keeps the size with the best worse slack
of the paths into and out of its registers, hold at the fast corner at or
above 12 ps and the register clock edge within 50 ps. It resized 52 of 52
such leaves, mostly gated leaves from BUFx12f to BUFx2 (about 5 ps later),
and the flow's final setup went from -0.8 to +1.8 ps.

5. Verdicts
===========

The slice gave SIGNOFF OPEN, with its mutant draw (24 of 30, control 19 of
20) and its outline (11,069 um2) open and every other check passing. The top gave SIGNOFF OPEN with
every check passing but ``levels``, which is open while the slice is, its
faults (7 of 7) included.
The main figures are listed below.

.. code-block:: text

   slice  setup/func/SS  +8.7 ps   hold +10.2 ps   IR 0.80% VDD, 0.78% VSS
          power 52.2 mW, clock insertion clk_mem 183.7 to 214.7 ps, clk_shd 89.8 to 104.8 ps
   top    setup/func/SS  +4.2 ps   hold +9.2 ps    IR 0.52% VDD, 0.71% VSS
          slew: no pin over; worst g_slice[7].u_slice/scan_en 0.2705 ns (SS, at most 0.3187)
          power 449.0 mW, mutants 29 of 30, control 17 of 20, coverage 100% lines and branches
   own    flat_timing PASS: worst setup 1.8 ps (slow func clk_mem); worst hold 9.7 ps
          clock_skew PASS: slow clk_mem 59.1 ps, slow clk_shd 28.1 ps (limit 60 ps)
          scan_shift, reset_x, vt_share, slice_utilization, slice_channels, check_views PASS

The flat clk_mem skew meets its limit by 0.9 ps. Its latest pin is a gated
register of the position walk (``descriptor_q[56]``), whose gate the clock
tree stage delayed and whose leaf the ECO stage made larger.

6. CI
=====

``.ci/run`` ran on a clean clone of commit 4dd360d with an empty HOME from
18:43 to 19:04 UTC and passed in 1,208 s, every step with status 0. Its
build of the top gave a final DEF identical to run r29's, with the same 25
delay buffers at the clock tree stage and 52 leaf sizes at the ECO stage.
The longest chains were the mutant draw (1,207 s) and the top's layout with
its ECO stage followed by the routing check (501 s) and the slack check
(390 s). The sign-off run of the top started beside it at 18:34 was
stopped by the machine's memory limit at 18:50, and so was a second start
alone at eight jobs; the third, at four jobs, peaked at 37 GB.

7. Not Run or Not Checked
=========================

The release run with ``--release`` was not made, since the slice's rows are
open. The cause of the rebuild's difference from trial r29g at the clock
tree stage was not found.
