.. ============================================================================
.. design_review.rst    Faults found in the plan and their fixes
.. ============================================================================

=========================
Kyanite-VAF Design Review
=========================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. A second review of the plan and the
requirements followed. No requirement was eased by either. The tables below
give each failing case, its severity, the fix and the test or run that covers
it. A test is named by its testbench run (``+test=NAME``), and the protocol models
are those of the Kyanite-VAF Design Specification, Section 7.

2. First Review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two misses to one set one cycle apart both read the old tag row; the second write erases the first way's new tag and a later lookup hits the wrong line.
     - high
     - Tag rows are written whole from the newest copy of the other way (miss register or forwarding register); lookups compare against the copies; a lookup waits one cycle while the tag RAM is written.
     - slice pipeline model; ``misses`` (back-to-back misses to one set from planar buffers)
   * - 2
     - A miss merges into an entry in the cycle its R beat is accepted; the merge lands in a freed or reallocated entry and the slice is never filled.
     - high
     - No merge from the cycle the beat is accepted; no reallocation until the cycle after the free; a lost match allocates a new entry.
     - message model (rules M1, M2); ``misses`` (stride-12 positions shared between slices, delayed and reordered responses); ``protocol`` (L2 delay swept over the merge-write cycle)
   * - 3
     - A miss finds one way pending and the other locked; stalling the slice blocks the replays that would free them.
     - high
     - The miss takes no way and waits in the replay queue; followers take no locks; replays win the RAM slot; the queue reserves the round trip.
     - slice pipeline model (deadlock); ``misses`` (three lines per set in flight under slow responses)
   * - 4
     - A reset of clk_shd alone leaves the staging buffers at different points of a tile, so attribute order is lost on the links.
     - high
     - Each reset is synchronized into the other clock; the clk_shd reset aborts the deferred pass, which resumes at the next tile start; pointer synchronizers are held while either side is in reset; minimum lengths are specified.
     - ``reset_shd``, ``reset_both``, ``reset_epoch``, ``reset_slow_shd``, ``reset_slow_mem``, ``reset_order``
   * - 5
     - axi_arvalid stays high for cycles after the L2 port's reset asserts.
     - medium
     - The handshake flip-flops take the port reset directly; ports reopen after every branch.
     - AXI assertions of the testbench's L2 model, in ``reset_mem`` and ``reset_both``
   * - 6
     - Power-of-two strides reach 16 of 128 sets.
     - medium
     - Set index is line bits 6:0 XOR bits 13:7.
     - ``layouts`` (hit rate of a power-of-two stride layout); reference model
   * - 7
     - The rate of 8 varyings per clk_shd cycle assumed one lookup per varying.
     - high
     - Kept line per pass and a two-line window; the conditions for 8.0 are specified.
     - ``workload`` (FIGURE varyings_per_clk_shd); ``layouts`` (line-crossing rate, no bar)
   * - 8
     - With two position lanes and the reserve register the binner port is reached at edge 14.
     - high
     - Four position lanes; the multiply starts from the input register; edge 11, 12 for crossing.
     - ``workload`` and ``layouts`` (FIGURE hit_latency_cycles, line-crossing positions, last index of a beat)
   * - 9
     - The deferred-pass latency had no measuring point.
     - high
     - The slice port is the result register in both passes; the crossing bound is specified.
     - ``workload`` (FIGURE deferred_hit_latency_cycles at the staging write, FIGURE deferred_latency_clk_mem at the link port)
   * - 10
     - The miss path could not reach 32 bytes per clk_mem cycle.
     - medium
     - 32-byte misses with a half mask, 256-bit fills into line buffers, 32 entries. Release 1.1: result places taken at completion, six miss registers per slice, a fetch queue that can be full, and retries after a miss register is written (Section 4).
     - ``streaming`` (FIGURE miss_bytes_per_clk_mem, 26.95 in run r26); protocol models (Kyanite-VAF Design Specification, Section 7.1)
   * - 11
     - Band routing demand at the top exceeds the M4 and M6 tracks of a 34 um band.
     - medium
     - One fill bus and one position pre-merge for each half; the band grows to about 45 um.
     - top global route (run r05, which set the band height, and runs r10 to r14)
   * - 12
     - Macro power in the IR check is about 44 mW per slice, not 11.5 mW.
     - medium
     - Locked figures kept; grids sized for 45 mW of macros per slice; figures marked as estimates.
     - ir check of both levels: slice 0.72% (run r12); top 7.72% with a sparse M8 and M9 grid (run r12), 0.54% with the dense grid (run r14)
   * - 13
     - Setting the lane count by cell count can cost throughput.
     - none
     - The requirements accept 2 to 4 lanes; the rate follows the lane count.
     - cell counts and the choice in the table of runs

3. Second Review
================

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - One kept line for both passes is replaced by a lookup of the other pass between two attributes of a vertex, so the second is built from the wrong line.
     - high
     - One kept line for each pass, updated only when a request of that pass completes in order.
     - slice pipeline model; ``config_inval`` (varying A in bytes 0-11 of a line, B crossing into the next, a position lookup of another line between them)
   * - 15
     - Reads in flight across a cache invalidate put old data back into the cache.
     - high
     - The invalidate waits until every earlier lookup, miss register and queue entry has finished, then clears valid bits and kept lines.
     - message model (rule M3); ``config_inval`` (memory rewritten and invalidated while old reads are in flight); ``protocol`` (a miss right before an invalidate)
   * - 16
     - Without reserved result space the two passes can deadlock through the shared slice pipelines.
     - high
     - A lookup is granted only after its result's place is reserved (merger entry or staging entry).
     - ``backpressure`` (link 0 without credit until link 1 has delivered)
   * - 17
     - A one-bit epoch accepts an old deferred result after two clk_shd resets.
     - high
     - Deferred grants stay held after a clk_shd reset until every slice has dropped the older requests.
     - ``reset_epoch`` (two clk_shd resets while a deferred read is held 300 cycles)
   * - 18
     - A clk_mem reset alone clears the staging write pointer while the clk_shd side still samples it, so an empty buffer can look full and send an old entry.
     - high
     - None needed: the write pointer is frozen on reset entry and clears only once the read side is seen in reset, while its synchronizer is held, and this handshake lies within the minimum reset length.
     - ``reset_mem`` (pointers left at values that flip four to eight Gray bits, rst_mem_n alone at the minimum length, stepped over a whole clk_shd period, with drained and with full buffers); the staging buffer's own write and read pointer assertions in its RTL, which every testbench build compiles, seen to fail on a write pointer that clears too early (``make bench-fault-staging`` and a fault of each level's sign-off configuration)

3.1 Later Findings
------------------

The findings below were found in the design after release 1.1, each with an
input that fails, and are fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - rst_mem_n alone, then rst_shd_n falling around the first clk_mem edge after the release. The top's and a slice's synchronizers of rst_shd_n resolve the fall one edge apart, only one of them toggles its deferred epoch, and the slice drops every later deferred request, so its link stops until the next rst_mem_n.
     - high
     - The epoch is decided once, by the top's synchronizer, and each slice takes it on ``req_current_epoch``; the slice's own synchronizer resets only its staging write side.
     - ``reset_order`` (rst_shd_n at 25 offsets over three clk_mem cycles after a clk_mem reset); ``make bench-late-sync``, the same run with the slice's or the top's synchronizer resolving one clk_mem edge late
   * - 20
     - With clk_shd at 2.727 ns or clk_mem at 2.856 ns, a reset of either clock in mid-traffic stops the simulation on a staging pointer assertion, although the pointer changes only while its synchronizer is held: the assertions also wanted the hold at the sampling edge before the change.
     - medium
     - Each assertion runs on the sampling clock and requires the synchronizer's reset input at every edge after a multi-bit change.
     - ``reset_slow_shd``, ``reset_slow_mem`` (each reset alone and both, in mid-traffic); ``make bench-fault-staging`` still fails on the early-clearing write pointer
   * - 21
     - The head of each six-entry miss queue at the top was read with a three-bit pointer whose values 6 and 7 index past the array, so the equivalence job took every x of the RTL as any value, at both levels.
     - medium
     - The head index maps 6 and 7 onto entries 4 and 5, and the job takes x as a free value again.
     - ``make equiv`` at both levels

One weakness of the testbench is known. Its link checker takes a tile-start
packet to take effect when it is accepted, where the design takes it when it
leaves the decoder's input register (Kyanite-VAF Interface, Section 6.3). A
tile start that waits at the decoder through a clk_shd reset therefore counts
as after the reset in the design and as before it in the checker. The
``reset_shd`` run at clk_shd 2.727 ns has such a case: the tile start of its
tile 4 is accepted while the deferred pass is still held from the reset
before, waits through the next reset, and the design then delivers that
tile, which the checker reports as wrong data on links 0 to 3. The run is
made only at the rated clocks, where no tile start waits so.

4. Results of the Covering Runs
===============================

The figures below were printed by the testbench runs of commit 1bf688c
(``make bench``), and every run passed. They are simulation figures of
the RTL with the macro models, not of a layout. The deferred hit latency at
the staging write was added later, on the same frozen RTL, and only
``make bench`` measures it. Its assertion was seen to fail on a copy of the
monitor with the bound lowered to 11 cycles, where the workload run stopped at
``deferred hit of slice 5 written 12 clk_mem cycles after its index, over
11``.

=========================================  ============  ==============  ========
Figure (run)                               Measured      Bound           Finding
=========================================  ============  ==============  ========
varyings per clk_shd (workload)            8.000         at least 7.8    7
positions per clk_mem (workload)           2.000         at least 1.95   8
hit latency, cycles (workload)             13            at most 13      8
deferred latency, clk_mem (workload)       16.11         at most 16.48   9
deferred hit latency, cycles (workload)    12            at most 13      9
power-of-two stride hit rate (layouts)     0.922         none            6
crossing varyings per clk_shd (layouts)    5.168         none            7
miss bytes per clk_mem (streaming)         14.22         about 29        10
=========================================  ============  ==============  ========

The miss bandwidth of finding 10 was not met by release 1.0. With one new
block for every vertex and a fixed L2 round trip of 32 cycles, the block
moved 14.22 bytes per cycle, against about 29 that the fetch queue allows at
that round trip (Kyanite-VAF Design Specification, Section 3.3). The
occupancy probe of the streaming run (``make probe-miss-bandwidth``, on the
frozen RTL of commit cd82975 and the testbench of commit 998af29) showed
what bound it. Each slice held on average 2.94 of its 3 result places in
the position merger, 2.33 of its 4 miss registers and 15.56 of the fetch
queue's 32 entries were busy, and every lookup allocated a miss register at
its first try. The result places bound first, each held about 53 cycles
from the grant to the merge. Copies of the RTL with 6 and 12 result places
per slice, measured on commit 61cd45b and since removed, reached only 15.95
and 16.18 bytes per cycle. Lookups then found all four miss registers of
their slice busy and were tried again only at their turn in the replay
queue (132 and 166 retries), while a miss register is held about 46
cycles. Four miss registers per slice so held allow at most about 22 bytes
per cycle.

Release 1.1 changed the design on these figures. A binning lookup now takes
its result place when it completes, not at its grant, so a miss holds no
place through the round trip; the grant needs one of eight tickets of the
slice, which hold no storage. Each slice has six miss registers, the fetch
queue keeps a count of its available entries because the 48 registers can
now fill its 32, and a request that found every miss register busy is looked
up again, out of order, once one is written. With the locked testbench the
streaming run moves 26.95 bytes per cycle, 92% of the fetch queue's bound,
with 29.47 of its 32 entries and 5.58 of each slice's 6 miss registers busy
(run r26). The protocol models were extended with the new rules before the
RTL change and show them free of deadlock and of lost or doubled fills
(Kyanite-VAF Design Specification, Section 7.1).

Taking the place at completion changes one promise. Requests of both
passes complete in one order in a slice, so while the binner is stalled and
a slice's three places are full, a binning lookup at the head of that slice
holds the deferred lookups behind it. Keeping the old promise with the new
rate would need a result place for each of the eight tickets, five more
128-bit places per slice, which the top's cell ceiling does not allow. The
integration notes state the rule that follows for the binner (Kyanite-VAF
Integration Notes, Section 5).

The hit latency of 13 cycles is the worst of 84 measured elements, which
include line-crossing positions and the last index of a beat, and leaves no
cycle in reserve. The spare register after the macros that the plan kept for
the data-read path is therefore not available, and that path must close by
floorplan, and it meets timing at placement in the slice.

5. Mutants
==========

Release 1.1 changed the RTL text of the slice's miss registers and replay
queue, so the draws moved there. With the locked testbench of release 1.0,
the top's draw on commit a7dd4b6 caught 29 of 30 mutants over all modules
and 18 of 20 in control logic, and the slice's draw caught 23 of 30 over all
modules, under its bar of 26, and passed its control draw (run r27). The
slice's survivors 9 and 27 are those argued below (27 is the replay queue
entry pushed as issued and marked ready, numbered 102 before).
Its five new survivors lie in the miss path of release 1.1:

* 5, 16 and 30 change which queued request the retry port takes and when
  (the retry flag read as set, every pushed request flagged, and the oldest
  candidate missed by one place). A retry never completes, so results and
  their order stay the same and only the miss bandwidth moves, which no run
  bounds. A bound of 26.0 bytes per cycle on the streaming run would catch
  them.
* 4 holds bit 32 of a miss register's line at 0, so a second miss of one
  slice to a line whose address bit 36 is set takes the other way as well.
  Both ways then hold the same bytes, and no run sees it. Two misses from one
  slice to such a line, with a check that a line is in one way only, would
  catch it.
* 23 lets miss register 1's poison bit follow the error of every later fill.
  It changes the result only when an error beat for register 1 is followed by
  a good beat to the same slice before register 1 is written, which no run
  makes. A run that does so would catch it.

These tests land after release 1.1, and ``signoff/pending`` lists the
slice's draw. The top's control survivor 92 holds the state update of one
replay queue entry of slice 6. Its effect has not been traced yet, and it is
listed here as not understood. Survivors 16 and 106 of the top are the
survivors 14 and 106 proved equivalent below.

The sign-off command's mutant check of the top, on the RTL and testbench of
commit 2c8cf99 (the whole run of run r17), caught 29 of the 30 mutants drawn
over all modules (bar 85%) and 17 of the 20 drawn in control logic (bar 70%),
with one more proved equivalent by the command. Its four survivors:

* Survivor 14 inverts bit 1 of the decoder's quiet-cycle increment. From 0
  the counter then steps 0, 3, 6, 5, 4 instead of 0, 1, 2, 3, 4. It is reset
  to 0 by the same condition in both designs and read only in comparisons
  with 4, which both reach after the same four steps and neither earlier. The
  decoder with this change is proved equivalent to the RTL (proof ``top_14``
  below).
* Survivor 92 keeps slice 7's last-pass register from seeing binning grants,
  so after its first deferred grant slice 7 gives every tie to the binning
  pass. Only the order of grants changes. The contention phase of the
  protocol run cannot see it, because the three result places of slice 7
  already hold its binning lookups back. The protocol run's phase
  ``alternation`` (added after run r17) therefore sends three binning lookups
  to slice 7 while its result places are free, with the binner always ready,
  and two cycles later a deferred vertex of one attribute to slices 6 and 7,
  twelve times. Slice 7's deferred lookup meets the third binning lookup
  right after a binning grant, so the alternation grants it in the same
  cycle as slice 6's, and the link 7 beat may leave no clk_shd cycle after
  the link 6 beat. On the RTL the lag was 0 in every trial. Link beats leave
  on clk_shd edges, so the next possible lag is one whole clk_shd cycle
  (1.27 clk_mem cycles), and the limit of 0 keeps the rest of that cycle as
  margin. With the mutant made by hand in a copy of the RTL outside the
  repository (``binning_grant[s]`` replaced by 0 for slice 7 in the enable of
  ``last_deferred_q`` in ``vaf_top_arbiter``), the protocol run of
  ``make bench`` (``+test=protocol +seed=12``, built the same way on that
  copy) fails with ``ERROR alternation: link 7 beat 1 clk_shd cycles after link 6, over 0``.
  A version of the phase that printed every trial saw the lag of one clk_shd
  cycle in 22 of 24 trials on the mutant and in none on the RTL. The
  command's draw of the top on commit 262a6ed (``--only mutants``, four
  jobs, 1,700 s) then caught survivor 92 in the protocol run on the same
  message, and with it 29 of 30 mutants over all modules and 19 of 20 in
  control logic (one more proved equivalent). Survivors 14 and 106 remained,
  and both are now proved equivalent.
* Survivor 106 loads slice 0's ``l2_ways_pending_q`` in every cycle instead
  of only behind a valid lookup. Every reader of that register is qualified
  by ``l2_valid_q``, which is set only in the cycle after a valid lookup, and
  the cache part with this change is proved equivalent to the RTL (proof
  ``top_106`` below).
* Survivor 109 lets slice 6 write one set's replacement bit from any lookup
  of that set in the second stage, not only from a hit. The misses run's
  phase ``replace_after_retry`` (added after run r17) now checks that case in
  124 of the 128 sets of every slice: a lookup that finds every miss register
  busy must not move the replacement bit, so the line that it later allocates
  replaces the line used longest ago, and the line used last is read from the
  L2 once. The four sets that carry the phase's slow lines (124 to 127) are
  not checked. With that change made by hand in copies of the RTL, in every
  set and in set 0, 77 or 123 alone, the misses run fails with blocks read
  twice; on the RTL it passes. The phase lengthened the misses run to 44,100
  clk_mem cycles, so its watchdog stands at 80,000. The command's draw in CI
  on commit 3f23f35 caught survivor 109, and with it 29 of 30 mutants over
  all modules and 18 of 20 in control logic.

The slice's own draw mutates every slice copy at once, and each of its
mutants changes one bit of the flattened netlist (one set, way or entry). On
the testbench of commit e50b1bc it caught 27 of 30 (bar 85%) and 16 of 20 in
control logic (bar 70%). Two phases of the misses run then caught two more
control survivors: two misses to a set whose other way is invalid, where a
lost pending bit let the second fill land in the first's way and return the
wrong line's data, and three lines of one set read behind an invalidate,
where a pending bit that a fill never cleared made the third line evict the
second, which the L2 model then saw read twice. The draw then caught 27 of
30 and 18 of 20.

Of the five survivors that then remained, two are now caught by the
testbench and three are still only argued.

* Bit 1 of the staging read pointer's binary copy held at 0 makes the free
  count two entries too low while that pointer bit is set, so the slice stops
  taking deferred requests early. The backpressure run now ends by filling
  the staging buffer of slice 4 twice behind a link without credit, its link
  stopping two beats further on the second time, and requires the same number
  of beats owed at both stops (134 on the RTL at each of nine seeds tried).
  With the change made by hand in a copy of the RTL, the first stop owed 132
  and the run failed. The run takes 12,488 clk_mem cycles instead of 10,189.
* A valid bit kept set between a way's allocation and its fill lets a lookup
  hit the old line. Phases ``reread_set11`` to ``reread_set107`` of the
  misses run load two lines into both ways of sets 11, 43, 75 and 107 of
  every slice, rewrite the first in the L2, and then look it up in order
  while a slow fill of a new line holds its way, so the lookup must miss and
  return the rewritten data. With the change made by hand in set 75, way 0
  (the drawn mutant), the misses run failed on the first link beat of set
  75. The phases lengthened the misses run to 45,235 clk_mem cycles.

The three that remain are argued from the RTL:

* a bit of the read pointer synchronizer's reset value, which makes the free
  count too high by 15 for one cycle after the staging buffer leaves reset,
  while both pointers are zero and the free count is far above the level at
  which ``req_ready`` falls;
* the kept-line check kept strict after a squashed lookup, which differs only
  in a cycle where the next lookup is out of order and fails in both designs;
* a replay queue entry (entry 15) pushed as issued being marked ready, a
  state that is read only while the replay pointer rests on the entry, which
  it never does in the following cycle.

Proofs of these three (``slice_9`` on the whole slice with both clocks free,
``slice_27`` and ``slice_102`` on the cache part) gave no answer within
the 1,800 s that ``dprove`` allows its PDR step, so they are not counted as
equivalent, and these three survivors stay listed as argued only.

5.1 Equivalence Proofs
----------------------

``make prove-survivors`` (outside CI) proves a mutant equivalent to the RTL
with Yosys and ABC. Both are read with the mutant written into a copy of its
file, a miter of the two is built, and ABC's ``dprove`` (register
correspondence, induction and PDR) must show that no input sequence from a
start of zeros makes an output differ, which is the sign-off command's own
standard. Two changes, made alike on both sides, keep the miter small. The
SRAM and register file wrappers are cut out at pins that count only while
the macro is enabled, and the read data becomes an input that both sides
share. Registers behind a clock gate become registers with the gate's enable,
which is what the gate does at a rising edge. Two control mutants, which are
not equivalent, must end in a counterexample, so the target also shows that
the miter can fail.

The proofs below were run with four jobs on the RTL of commit 4d4a784, the
default set taking 343 s. A proof gives its counterexample or its verdict in
``build/prove/NAME/prove.log``. An undecided proof runs only when named in
``PROVE_NAMES``.

================  =========================  ==================  ==============  =======
Proof             Change                     Module              Result          Time
================  =========================  ==================  ==============  =======
``top_106``       top survivor 106           vaf_slice_cache     equivalent      343 s
``top_14``        top survivor 14            vaf_top_decoder     equivalent      14 s
``control_idle``  ``req_idle`` raised with   vaf_slice_cache     frame 2         136 s
                  a request in its input
                  register
``control_14``    quiet count stepping by 2  vaf_top_decoder     frame 4         6 s
``slice_9``       slice survivor 9           kyanite_vaf_slice   undecided       2,491 s
``slice_27``      slice survivor 27          vaf_slice_cache     undecided       2,535 s
``slice_102``     slice survivor 102         vaf_slice_cache     undecided       2,534 s
================  =========================  ==================  ==============  =======
