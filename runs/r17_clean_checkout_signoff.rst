.. ============================================================================
.. r17_clean_checkout_signoff.rst    make signoff from a clean checkout
.. ============================================================================

===========================================
Run r17: make signoff From a Clean Checkout
===========================================

1. What Was Run
===============

A clean clone of commit 2c8cf99, with an empty build folder, ran in one
piece::

   make THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff

That is synthesis, floorplan, placement, clock trees, routing, the ECO
stages, GDS and views of the slice, the same of the top, the whole sign-off
run of the slice, the whole sign-off run of the top, and ``make own-checks``.
The flow ran at four threads, as CI builds it; the sign-off command ran at
eight jobs, which its checks do not depend on. The target started at
00:22:20 and ended at 02:47:13 UTC on 2026-12-25, with exit status 0
(2 h 25 min: flow of both levels 15 min, slice run 23 min, top run 1 h 43
min, own checks 4 min).

The routed DEF of each level is byte for byte that of the layouts of runs
r15 (slice) and r16 (top), which CI builds. The figures that ``--record``
wrote to ``runs/signoff.csv`` equal those already recorded from runs r15
and r16, so that file is unchanged.

2. Verdicts
===========

Excerpts of the two reports:

.. code-block:: text

   slack    setup/func/SS  0.013144 ns (at least 0), fill_valid to u_cache.u_miss.u_fill_gate.u_cell/ENA
   slack    hold/func/FF   0.012047 ns (at least 0), fill_data[11] to u_cache.u_miss.fill_data_q[11]$_DFF_P_/D
   ir       drop/VDD 0.72071 % (at most 1), drop/VSS 0.71329 % (at most 1)
   mutants  all 90 % (27 of 30), control 90 % (18 of 20)
   SIGNOFF PASS kyanite_vaf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

   slack    setup/func/SS  0.020304 ns (at least 0), idx_data[64] to u_decoder.input_q[154]$_DFFE_PP_/D
   slack    hold/func/FF   0.012322 ns (at least 0)
   ir       drop/VDD 0.56 % (at most 2), drop/VSS 0.70757 % (at most 2)
   mutants  all 96.667 % (29 of 30), control 85 % (17 of 20)
   drc, levels, faults: pass
   SIGNOFF PASS kyanite_vaf: 30 passed; not applicable: frozen, antenna, rebuilt, record

The own checks, in the same target:

.. code-block:: text

   flat_timing PASS: worst setup 17.6 ps (slow func clk_mem); worst hold 11.5 ps (fast func clk_shd)
   clock_skew: slow clk_shd   2441 sinks  skew    54.0 ps  limit 60 ps
   clock_skew: slow clk_mem  51362 sinks  skew    55.0 ps  limit 60 ps
   scan_shift PASS kyanite_vaf_slice: 4 chains of 1444, 1444, 1444, 172 flops shift exactly their length
   scan_shift PASS kyanite_vaf: 8 chains of 8551 (six), 1212, 1213 flops shift exactly their length
   reset_x PASS at both levels
   vt_share PASS: SLVT 15.0% (slice), 16.5% (top), limit 35%
   slice_utilization PASS: 63.40%, target 63% within 1 point
   slice_channels PASS: 10 channels from 11.34 to 11.99 um, limit 12 um

3. Conclusion
=============

The design is signed off as the requirements define it: one ``make
signoff`` from a clean checkout gave SIGNOFF PASS at both levels, and every
own check passed. What stays open is the project's own figure of the miss
bandwidth (``signoff/pending``), which no sign-off check judges.
