.. ============================================================================
.. r22_release_runs.rst    Release runs of commit c160372
.. ============================================================================

==================================
Run r22: Release Runs of c160372
==================================

1. What Was Run
===============

``make THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release signoff`` ran on a
clean clone of commit c160372 with an empty build folder, in one piece, from
08:19 to 10:47 UTC on 2026-12-25 (2 h 28 min), and exited with status 2.
It rebuilt both levels to GDS and the views of both levels, ran
``signoff run --release`` on the slice and then on the top, and ran
``make own-checks``. The routed DEF of the slice is byte for byte that of
run r15 and the top's that of run r18.

The tree of commit c160372 differs from that of commit bdccb0f, on which CI
ran (Section 4), only in ``README.rst`` and ``doc/integration.rst``.

2. Verdicts
===========

The slice's release run passed. The top's failed on one item of the record
check, and on nothing else:

.. code-block:: text

   SIGNOFF PASS kyanite_vaf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   FAIL  record       21 of 22 items passed, 0 s
           fail wire_length_um: 1.4838e+06, recorded as 1.4436e+06 (within 2.89e+04)
   SIGNOFF FAIL kyanite_vaf (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

A release compares the main figures with ``runs/signoff.csv``, which still
held the top's figures of run r16. The 32 scan chains of run r18 added 2.8%
of wire, over the record's 2% band. The command refuses to record in a
release run, so the record was renewed by the whole run r23 with
``--record``. The top's release run was not repeated after that.

Excerpts of the two reports:

.. code-block:: text

   slice  slack    setup/func/SS  0.013144 ns, fill_valid to u_cache.u_miss.u_fill_gate.u_cell/ENA
   slice  slack    hold/func/FF   0.012047 ns, fill_data[11] to u_cache.u_miss.fill_data_q[11]$_DFF_P_/D
   slice  ir       drop/VDD 0.72071 % (at most 1), drop/VSS 0.71329 % (at most 1)
   slice  goals    die_area_um2 10097 (at most 10200)
   slice  mutants  93.333 % (28 of 30), control 95 % (19 of 20)
   slice  coverage lines 604 of 604, branches 243 of 243
   top    slack    setup/func/SS  0.0196 ns, fill_data_west[11] to g_slice[4].u_slice/fill_data[11]
   top    slack    hold/func/FF   0.013072 ns, return_data[182] to return_data[200] (scan input)
   top    ir       drop/VDD 0.52729 % (at most 2), drop/VSS 0.70014 % (at most 2)
   top    goals    die_area_um2 1.4067e+05 (at most 1.415e+05)
   top    mutants  96.667 % (29 of 30), control 95 % (19 of 20, 1 more proved equivalent)
   top    coverage lines 1324 of 1324, branches 537 of 537
   top    faults   7 of 7 items passed

The slice's survivors are 9, 27 and 102, which the design review argues and
whose proofs gave no answer, and the top's are 14 and 106, which ``make
prove-survivors`` proves equivalent. The top's RTL check passed with the
note that 4 of its 57,012 compare points (the decoder's descriptor table
counters) rest on 20,000 random cycles and not on a proof.

3. Own Checks
=============

Every own check passed:

.. code-block:: text

   flat_timing PASS: worst setup 12.1 ps (slow func clk_mem); worst hold 12.4 ps (fast func clk_mem)
   flat_timing: slow shift slice scan pins: 64, worst setup 4300.5 ps, worst hold 53.6 ps
   flat_timing: fast shift slice scan pins: 64, worst setup 4563.0 ps, worst hold 35.2 ps
   clock_skew: slow clk_mem  51362 sinks  arrival    352.7 to    410.6 ps  skew    57.9 ps  limit 60 ps
   clock_skew: slow clk_shd   2441 sinks  arrival    299.9 to    347.9 ps  skew    48.1 ps  limit 60 ps
   scan_shift PASS kyanite_vaf: 32 chains of 1710, ... 1711, 1212, 1213 flops shift exactly their length
   vt_share PASS kyanite_vaf: SLVT 21409 of 112285 standard cells (19.1%), limit 35%
   slice_utilization PASS: 63.40%
   slice_channels PASS: 10 channels from 11.34 to 11.99 um, limit 12 um
   check_views PASS kyanite_vaf: abstract and 6 timing views

``make handoff`` on the same build then wrote the 28 hand-off files of both
levels in 4 s, and ``sha256sum -c manifest.sha256`` accepted every one.

4. CI
=====

``.ci/run`` on a clean clone of commit bdccb0f, with an empty build folder,
passed in 2,378 s (40 min) on this machine, over CI's aim of 30 minutes.
Its draw of the top's mutants caught 29 of 30 (96.7%) and 19 of 20 in
control logic (95%), and its coverage run gave 100% of lines and branches
at the top, as the release run did.
