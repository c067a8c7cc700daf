.. ============================================================================
.. r24_ci_time.rst    Where CI's time goes, and CI as one make graph
.. ============================================================================

==================================================
Run r24: Where CI's Time Goes, and CI as One Graph
==================================================

1. What Was Run
===============

``.ci/run`` ran three times on this machine (15 cores, 47 GB), each on a
clean clone with an empty build folder and an empty ``HOME``, on
2026-12-25. Every run passed.

==========  =======  ===========  ==========================================
Run         Commit   Total        CI
==========  =======  ===========  ==========================================
r24a        65b0efe  2,702 s      two chains, each step after the last
r24b        c71ea89  2,336 s      one make graph, each check after its input
r24c        9021589  1,705 s      as r24b, with the top's routing check alone
                                  at normal CPU priority
r24d        2eabfb7  1,544 s      as r24c, after the records of release 1.0.1
==========  =======  ===========  ==========================================

Run r24a is slower than the 2,378 s of the clean run of commit bdccb0f
(run r22), because other runs shared the machine with it: sign-off runs of
the slice at four and two cores from 240 s to 725 s, and a routing check of
the top at ``-j 12`` from 1,678 s to its end. Its step times are therefore
an upper bound. Runs r24b and r24c ran alone. The routed DEFs and synthesized netlists of all three
runs are byte for byte those of release 1.0 (run r23), at both levels.

2. Where the Time Went (r24a)
=============================

The old CI ran two chains side by side. The first ran the reference model,
the two levels' function runs, ``make bench`` and the staging fault, and
only then the mutant draw (from 140 s) and coverage. The second built both
levels to GDS, views and pictures (983 s), and then ran the checks two at
a time.

The mutant draw of the top took 1,704 s. About 1,060 s of it is the
sign-off command's preparation of two netlists for its proofs, each a
single thread of about 10.5 GB that no ``-j`` shortens. The layout chain
took 983 s to the top's GDS, of which 179 s came after the top's final DEF
(streaming and pictures). The top's routing check then took 1,665 s. It
checks the DEF in six strips, twice over, one strip after another at four
threads each, and it is slowed most when it shares the cores: a strip of
1.3 minutes alone took 10 minutes beside the mutant runs and the timing
sessions.

3. Changes
==========

CI is now one make graph (``make ci``, commits c71ea89 and 9021589):

* The mutant draw starts at once.
* The early checks and the floorplan check start on the placed DEFs, the
  slice's routed checks and equivalence on the slice's final layout, and
  the top's checks on the top's final DEF, no longer after the top's GDS.
* The top's routing and slack checks run as two sign-off runs with their
  own folders, slack at ``-j 8``.
* Every step but the layout stages and the top's routing check runs at a
  lower CPU priority (``nice -n 10``), so that the longest chain keeps its
  cores.
* ``scripts/ci_step.sh`` writes each step's start, end, wall and CPU
  seconds to ``build/ci/steps.csv``, which ``make ci`` prints at the end.

No check was dropped or shortened, and every layout stage still runs at
four threads.

4. Step Times
=============

The table below gives each step's start and end in seconds from the start
of ``.ci/run``. Flow stages are given by the time their output was written.
Run r24a's check times come from its log and the sign-off folders, r24c's
from ``build/ci/steps.csv``.

=============================  ==================  ==================
Step                           r24a (65b0efe)      r24c (9021589)
=============================  ==================  ==================
Slice to its slow view         0-157               0-125
Top synthesis                  157-178             125-144
Top placement                  183-265             149-228
Top clock tree                 265-372             228-332
Top routing                    372-772             332-617
Top final DEF                  772-802             617-640
Top GDS                        802-981             640-747
Function runs, both levels     11-100              6-102
``make bench``                 101-137             102-138
Staging fault                  137-139             139-142
Mutant draw, top               140-1844            6-1538
Coverage, top                  1845-1925           142-210
Early check, slice             1823-1933           30-141
Early check, top               1063-1551           228-653
Routed checks, slice           1553-1821           106-376
Equivalence, both levels       983-1017            106-119, 640-677
Slack, top                     1034-2700           640-1333
Routing, top                   1034-2700           640-1704
Total                          2,702               1,705
=============================  ==================  ==================

In run r24b the top's routing check took 1,605 s (from 726 s), because
its strips shared the cores with the mutant runs and six timing sessions
at the same priority. At a lower priority for those, run r24c's routing
check took 1,064 s, and its strips 1.2 to 1.6 minutes each. Run r24d,
whose tree differs from r24c's only in documents, run records and a
comment, took 1,544 s, with the routing check at 956 s and the mutant draw
at 1,438 s.

5. What Is Left
===============

CI now takes 26 to 28.4 minutes, within the aim of 30. Two chains bound it and
no change of schedule shortens them further: the layout stages to the top's
final DEF (640 s) followed by the top's routing check (1,064 s), and the
mutant draw (1,532 s). The first is fixed by the four threads at which each
layout must repeat exactly and by the routing check's strips, which run one
after another. The second is fixed by the sign-off command's single-thread
netlist preparation. A machine under other load stretches both.
