.. ============================================================================
.. r26_miss_bandwidth.rst    Miss bandwidth of release 1.1
.. ============================================================================

=================================
Run r26: Miss Bandwidth of 1.1
=================================

1. What Was Run
===============

The testbench's twelve runs (``make bench``) and its occupancy probe (``make
probe-miss-bandwidth``) ran on the RTL of release 1.1 (commit a7dd4b6)
with the locked testbench, at four threads, on 2026-12-25 from 21:08 to
21:25 UTC. The probe binds into the streaming run: one new 32-byte block
for every vertex, 1,024 vertices, a fixed L2 round trip of 32 cycles, and
figures taken over beats 128 to 896. Every run passed.

2. Cause
========

On the frozen RTL the streaming run moved 14.22 bytes per ``clk_mem``
cycle against the fetch queue's bound of 29.3 (Kyanite-VAF Design Review,
finding 10 and Section 4). A binning lookup reserved one of its slice's
three result places at the grant and held it to the merge, about 53 cycles
for a miss, so the places bound the rate at 14.5. Four miss registers per
slice, each held about 46 cycles, bound it at 22.3, and a lookup that found
them all busy was tried again only when the replay pointer reached it.

3. Changes
==========

The RTL change has three parts (Kyanite-VAF Design Specification, Sections
3.2, 3.3 and 4.2):

* result places taken at completion: a binning lookup is granted with one of
  eight tickets of its slice, which hold no storage, and takes one of the
  three 128-bit places only when it completes; the slice counts its free
  places, and the merger returns them on ``res_credit``;
* six miss registers per slice, six-entry miss queues at the top, and a
  count of the fetch queue's available entries, since the 48 registers can
  now fill its 32 entries;
* retries: a queued request that found every miss register busy is looked
  up again, out of order, once a register is written, and while the oldest
  request waits for a register no other request takes one.

The first build of these changes gave 14.32 bytes per cycle. The probe then
showed every ticket held (7.95 of 8) but only 2.50 of the six miss registers
busy. A trace of slice 0 showed why. A request that arrived while replays
held the RAM slot was queued without a lookup, and so allocated its miss
register only when it reached the head, a whole round trip late. The slice's
completions then came in bursts that the three places could not take at
once, which caused more replays. Such a request is now a retry candidate from
its arrival, so its miss starts as soon as the RAM slot is free.

4. Results
==========

The probe's figures before and after are listed below, per slice where so
marked.

=====================================  ==============  ==============  ==============
Figure (streaming run)                 Frozen RTL      First build     Release 1.1
=====================================  ==============  ==============  ==============
Miss bytes per clk_mem cycle           14.22           14.32           26.95
AR handshakes per cycle                n/a             0.441           0.842
Result places held, per slice          2.94 of 3       1.41 of 3       0.74 of 3
Binning tickets held, per slice        none            7.95 of 8       7.89 of 8
Busy miss registers, per slice         2.33 of 4       2.50 of 6       5.58 of 6
Busy fetch queue entries               15.56 of 32     15.56 of 32     29.47 of 32
Replay queue entries, per slice        n/a             6.53            7.16
=====================================  ==============  ==============  ==============

The frozen RTL's figures are those of the design review (commit cd82975).
In release 1.1 the 1,728 lookups of the window that resolved in the slice's
second stage were 768 allocations and 960 that found no free miss register,
and 1,536 retries were issued. The rate is 92% of the fetch queue's bound
and above the target of 26.0. The fetch queue now binds, with 29.47 of its
32 entries busy, and the miss registers follow at 5.58 of 6.

The other figures of the twelve runs stay within their limits, as listed
below.

==========================================  ==============  ==============  ===============
Figure (run)                                Frozen RTL      Release 1.1     Limit
==========================================  ==============  ==============  ===============
positions per clk_mem (workload)            2.000           2.000           at least 1.95
varyings per clk_shd (workload)             8.000           8.000           at least 7.8
hit latency, cycles (workload)              13              13              at most 13
deferred latency, clk_mem (workload)        16.11           16.22           at most 16.48
deferred hit latency, cycles (workload)     12              12              at most 13
crossing varyings per clk_shd (layouts)     5.168           5.172           none
power-of-two stride hit rate (layouts)      0.922           0.933           none
==========================================  ==============  ==============  ===============

The deferred latency at the link port rose by 0.11 cycles and stays within
its bound. Its cause was not traced.

5. Not Checked Here
===================

The probe measures one access pattern at one round trip. A longer round trip
lowers the bound of the fetch queue in proportion, and no run here measures
it. The layout and sign-off of the new RTL are run r27.
