.. ============================================================================
.. r25_release_1_0_1.rst    Release runs of release 1.0.1
.. ============================================================================

======================================
Run r25: Release Runs of Release 1.0.1
======================================

1. What Was Run
===============

``make THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release signoff`` ran on a
clean clone of commit 9021589 (release 1.0.1) with an empty build folder, in
one piece, from 17:39 to 19:28 UTC on 2026-12-25 (1 h 49 min), and exited
with status 0. It rebuilt both levels to GDS with their views, ran
``signoff run --release`` on the slice and then on the top, and ran ``make
own-checks``. The routed DEFs and synthesized netlists of both levels are
byte for byte those of release 1.0 (run r23).

2. Verdicts
===========

Both release runs passed, the record check with them:

.. code-block:: text

   SIGNOFF PASS kyanite_vaf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kyanite_vaf: 31 passed; not applicable: frozen, antenna, rebuilt
   slice  slack    setup/func/SS  0.013144 ns, fill_valid to u_cache.u_miss.u_fill_gate.u_cell/ENA
   slice  slack    hold/func/FF   0.012047 ns
   slice  ir       drop/VDD 0.72071 % (at most 1), drop/VSS 0.71329 % (at most 1)
   slice  goals    die_area_um2 10097 (at most 10200)
   slice  mutants  93.333 % (28 of 30, 1 set aside), control 95 % (19 of 20)
   slice  record   22 of 22 items passed
   top    slack    setup/func/SS  0.0196 ns, fill_data_west[11] to g_slice[4].u_slice/fill_data[11]
   top    slack    hold/func/FF   0.013072 ns
   top    ir       drop/VDD 0.52729 % (at most 2), drop/VSS 0.70014 % (at most 2)
   top    goals    die_area_um2 1.4067e+05 (at most 1.415e+05), varyings 8, positions 2, hit latency 13
   top    mutants  96.667 % (29 of 30), control 95 % (19 of 20, 1 more proved equivalent)
   top    record   22 of 22 items passed
   both   coverage 100 % of lines and branches (620 and 243 at the slice, 1340 and 537 at the top)

The survivors are those of release 1.0: 9, 27 and 102 of the slice, and 14
and 106 of the top. Every figure of ``runs/signoff.csv`` was met exactly,
so the record was not renewed.

3. Staging Pointer Assertions
=============================

Commit e466f2b moved the staging buffer's write and read pointer
assertions, with the seven registers that arm them, from a checker that the
testbench bound into the buffer into the buffer's own RTL. The sign-off
command's design check had refused the bound checker at both levels, so
the sign-off bench had run without it. Synthesis reports the seven
registers as removed and unused, and both levels' synthesized netlists are
byte for byte those of release 1.0. The slice's rtl check passed on the
new RTL (324 s, in a run of its own before this one, and again here).

The patch ``scripts/faults/staging_write_pointer_early_clear.patch``, whose
write pointer clears at the first edge of ``rst_mem_n``, is a fault of
both levels' configurations with ``fails = "bench"``. Both runs caught it
in the sign-off bench:

.. code-block:: text

   staging_write_pointer_early_clear | caught by bench:run/test=config_inval,...: %Error:
   vaf_slice_staging.sv:322: Assertion failed in kyanite_vaf_tb.dut.g_slice[0].u_slice.u_staging.write_pointer_jump

``make bench-fault-staging`` applies the same patch and fails the
``reset_mem`` run on the same assertion. A copy whose read pointer clears on
``rst_shd_n`` failed the ``reset_shd`` and ``reset_both`` runs on the read
pointer assertion. Coverage counts the arming registers (805 points at the
top, 796 before), and stays at 100%.

4. Own Checks
=============

Every own check passed, with the figures of release 1.0: flat setup +12.1
ps and hold +12.4 ps, flat clk_mem skew 57.9 ps and clk_shd 48.1 ps at the
slow corner, the 64 slice scan pins at +4,300.5 / +53.6 ps (slow) and
+4,563.0 / +35.2 ps (fast), all 32 top chains and 4 slice chains shifting
exactly their length, no control output unknown after reset, SLVT 15.0% and
19.1%, slice utilization 63.40%, channels of 11.34 to 11.99 um, and both
levels' views checked against their routed DEFs.

5. Not Run
==========

``make handoff`` and ``make prove-survivors`` are not part of ``make
signoff`` and were not run on this build. ``make bench``, with the deferred
hit latency at the staging write, ran in CI on the same commit (run r24).
