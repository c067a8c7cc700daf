.. ============================================================================
.. r23_release_signoff.rst    make signoff of the release commit
.. ============================================================================

===========================================
Run r23: make signoff of the Release Commit
===========================================

1. What Was Run
===============

``make THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff`` ran on a
clean clone of commit c160372 (release 1.0) with an empty build folder, in
one piece, from 10:54 to 13:27 UTC on 2026-12-25 (2 h 33 min), and exited
with status 0. It rebuilt both levels and their views, ran the sign-off
command on the slice and then on the top with ``--record``, and ran ``make
own-checks``. The routed DEFs are byte for byte those of run r22, whose flow
ran on the same commit at the same thread count.

2. Verdicts
===========

Both levels were signed off:

.. code-block:: text

   SIGNOFF PASS kyanite_vaf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS kyanite_vaf: 30 passed; not applicable: frozen, antenna, rebuilt, record
   slice  slack    setup/func/SS  0.013144 ns, fill_valid to u_cache.u_miss.u_fill_gate.u_cell/ENA
   slice  slack    hold/func/FF   0.012047 ns
   slice  ir       drop/VDD 0.72071 % (at most 1), drop/VSS 0.71329 % (at most 1)
   slice  goals    die_area_um2 10097 (at most 10200)
   slice  mutants  93.333 % (28 of 30, 1 set aside), control 95 % (19 of 20)
   top    slack    setup/func/SS  0.0196 ns, fill_data_west[11] to g_slice[4].u_slice/fill_data[11]
   top    slack    hold/func/FF   0.013072 ns
   top    ir       drop/VDD 0.52729 % (at most 2), drop/VSS 0.70014 % (at most 2)
   top    goals    die_area_um2 1.4067e+05 (at most 1.415e+05)
   top    mutants  96.667 % (29 of 30), control 95 % (19 of 20, 1 more proved equivalent)
   both   coverage 100 % of lines and branches

The survivors are those of run r22: 9, 27 and 102 of the slice, and 14 and
106 of the top. ``--record`` renewed seven figures of ``runs/signoff.csv``,
among them the top's wire length (1.48382e+06 um) on which the top's release
run of run r22 failed. The top's release run was not repeated.

3. Own Checks
=============

Every own check passed, with the figures of run r22: flat setup +12.1 ps and
hold +12.4 ps, flat clk_mem skew 57.9 ps and clk_shd 48.1 ps at the slow
corner, the 64 slice scan pins at +4,300.5 / +53.6 ps (slow) and +4,563.0 /
+35.2 ps (fast), all 32 top chains and 4 slice chains shifting exactly their
length, no control output unknown after reset, SLVT 15.0% and 19.1%, slice
utilization 63.40%, channels of 11.34 to 11.99 um, and both levels' views
checked against their routed DEFs.
