.. ============================================================================
.. r21_coverage.rst    RTL coverage of the sign-off bench at both levels
.. ============================================================================

=========================
Run r21: RTL Coverage
=========================

1. What Was Run
===============

The sign-off command's coverage check ran on commit 262a6ed at both levels,
on 2026-12-25 between 06:56 and 06:59 UTC, with the commands below::

   signoff run signoff/kyanite_vaf.toml --only coverage -j 4 --out build/so_cov
   signoff run signoff/kyanite_vaf_slice.toml --only coverage -j 4 --out build/so_cov_slice

The testbench is that of the bench file lists, with the protocol run's
alternation phase. The two monitors that only ``make bench`` binds in (the
staging pointer checker and the deferred latency monitor) observe the design
and add no stimulus, so their absence changes no coverage figure. The runs
took 69 s (top) and 53 s (slice), and both ended with SIGNOFF PARTIAL, as
``--only`` leaves the other checks out.

2. Result
=========

The report lines are given below.

.. code-block:: text

   top    lines     100 % (at least 90), 1324 of 1324 covered
   top    branches  100 % (at least 90), 537 of 537 covered
   top    note: 5 of 796 points left out, in vaf_slice_unpack
   slice  lines     100 % (at least 90), 604 of 604 covered
   slice  branches  100 % (at least 90), 243 of 243 covered
   slice  note: 5 of 355 points left out, in vaf_slice_unpack

Both configurations hold the same exclusion in ``vaf_slice_unpack``, which
matches 5 points (2, 1 and 2 for its three texts). Its reason reads: "slots
above the last lane group exist only for UNPACK_LANES of 2 or 3; at 4 lanes
every attribute is one group". No coverage pragma is used.

3. Not Covered
==============

The file ``coverage/uncovered.txt`` of both runs is empty, so nothing was
left uncovered apart from the five excluded points. The reports hold no
toggle item. Coverage of the gate-level runs and of ``make bench``'s own
monitors was not measured.
