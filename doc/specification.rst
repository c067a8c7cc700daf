.. ============================================================================
.. specification.rst    Kyanite-VAF design specification
.. ============================================================================

================================
Kyanite-VAF Design Specification
================================

1. Design
=========

Kyanite-VAF is the vertex attribute fetch and unpack unit of a tile-based
GPU. It sits between primitive assembly and the shader cores, reads vertex
attributes from memory over an AXI4 read port to the GPU L2 and converts them
to four-component FP32 values. In the binning pass it fetches each vertex's
position and streams two positions per ``clk_mem`` cycle to the binner. In the
deferred pass it fetches the varyings of the vertices that land in each
visible tile and delivers eight varyings per ``clk_shd`` cycle over eight
credit links. Both passes can run at once and share the caches.

The block is built in ASAP7 as two levels. The top level ``kyanite_vaf`` holds
the shared units and eight instances of one hardened slice,
``kyanite_vaf_slice``. Slice ``s`` serves every vertex whose index has
``index[2:0] == s``, so a vertex is always cached in the same slice and its
varyings always leave on link ``s``. The ports, packets and stream order are
specified in the Kyanite-VAF Interface.

The main targets are listed below. They are the customer's and are never
relaxed.

=====================================  ===========================================
Target                                 Value
=====================================  ===========================================
clk_mem                                1.4 GHz (714 ps), setup / hold uncertainty 20 / 8 ps
clk_shd                                1.1 GHz (909 ps), asynchronous, 25 / 8 ps
Timing corners                         SS 0.63 V 100 C with 5% OCV for setup; hold also at FF
Scan shift                             200 MHz on both clocks
Hit latency                            at most 13 clk_mem cycles, accepted index to slice port
Position rate                          2 per clk_mem cycle on hits
Varying rate                           8 per clk_shd cycle on hits (4 unpack lanes)
Size estimate                          34,000 cells per slice, 32,000 at the top
Memories                               56 macros: 40 fakeram7_128x64, 16 fakeregfile_128x64
SLVT share                             at most 35% of the cells at each level
Slice utilization                      63%
Channels between slices                at most 12 um
Layers                                 slice M1-M6; top M1-M7; M8, M9 power only
Static IR drop                         3% in all, shared 1.0% slice and 2.0% top
=====================================  ===========================================

The withdrawn single-port shape ``fakeram_256x128`` is removed from the macro
list by the kit setup at build time and is never instanced at any level.

The memory macros have a typical Liberty view only. The constraints derate
it by 10% at the slow and fast corners, so the timing of every path through
a macro is an estimate. The power and IR-drop figures are estimates too,
because they count the estimated macro powers of Section 6.2.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The block has two asynchronous clocks. ``clk_mem`` runs the top units, the AXI
port, the slices' caches and unpack pipelines and the write side of every
staging buffer. ``clk_shd`` runs the read side of the staging buffers and the
varying links. The shader cores scale ``clk_shd``, so no phase or frequency
relation between the clocks is assumed.

Signals cross between the clocks at three places only, listed below. Every
crossing goes through a two-stage synchronizer wrapper.

==========================  ===================  ================================================
Crossing                    Direction            Scheme
==========================  ===================  ================================================
Staging write pointer       clk_mem to clk_shd   Gray code, two-stage synchronizer
Staging read pointer        clk_shd to clk_mem   Gray code, two-stage synchronizer
Each reset                  both                 two-stage synchronizer of the other clock's reset
==========================  ===================  ================================================

The staging data itself crosses inside the two-clock register file and is read
only after its write pointer has been synchronized, so it is stable when read.

2.2 Modes
---------

The block has two modes. In ``func`` both clocks run at their targets and
``scan_en`` is 0. In ``shift`` both clock pins run at 200 MHz and ``scan_en``
is 1. Every flip-flop is a scan flip-flop, stitched into chains that hold one
clock domain each. The slice has four chains (three on ``clk_mem``, one on
``clk_shd``) and the top has 32 (thirty on ``clk_mem``, two on ``clk_shd``).
Every top chain passes through the top's own flip-flops, and most also pass
through slice chains of the same clock (Section 6.4). Clock gates are ICG cells behind a wrapper, with the test enable tied
to ``scan_en``.

2.3 Resets
----------

Each clock has its own active-low synchronous reset, ``rst_mem_n`` and
``rst_shd_n``, asserted and released on edges of its own clock. Every
flip-flop has a synchronous reset or none. The flip-flops that drive a
handshake at a top-level port take the reset input directly, so they are low
from the first edge at which the reset is sampled. The rest of the logic takes
the reset through registered branches, one per slice and one for the top's
own units, and each port stays closed after release until every branch
behind it has left reset. ``rst_mem_n`` is also the AXI interface reset, so no
read is outstanding across it.

Each reset is carried into the other clock through a two-stage synchronizer,
in the top for the top's own logic and in each slice for the slice's logic.
Two synchronizers of one reset can resolve its edge one cycle apart, so
anything that they must agree on is decided once. The deferred epoch is
decided by the top's synchronizer of ``rst_shd_n``, and every slice takes it
from the top (Kyanite-VAF Interface, Section 3.1).
The effect of each reset alone is given in the Kyanite-VAF Interface,
Section 6.3. The pointer synchronizers of a staging buffer are held in reset
whenever either side is in reset, so a pointer that returns to zero is never
sampled half-changed. When both resets are asserted, the sides may enter and
leave reset in any order, and the staging buffer is empty with both pointers
at zero once both have been held for the minimum length.

Each reset must be held low for at least 16 cycles of its own clock and at
least 16 cycles of the other clock. The longest chain that a reset must clear
is its port branch register, the slice branch register, the two synchronizer
stages into the other clock and that clock's branch register, which is five
cycles of the slower clock. The staging buffer's handshake is longer. After
the slice branch register, its write reset register, two ``clk_shd``
synchronizer stages, the read reset register and two ``clk_mem`` stages pass
before the write pointer clears, which is about eight cycles of the slower
clock. The minimum of 16 cycles of both clocks covers both chains with a
margin for the case in which the other clock is the slower one.

3. Top-Level Units
==================

The top-level units are listed below in data-flow order.

=====================  ========================================================================
Unit                   Function
=====================  ========================================================================
Command decoder        Splits the index stream into binning beats, deferred beats, configuration
                       and control packets; holds the two descriptor tables of 16 attributes.
Position generator     Four lanes, so every index of a binning beat gets its address in one cycle.
Varying generator      One descriptor read per cycle, shared by the eight slices' walkers, which
                       step through the enabled attributes of one vertex each.
Dual-pass arbiter      Grants each slice one lookup per cycle, position or varying, alternating
                       when both wait, a binning lookup only with a ticket of its slice.
Deferred fetch queue   32 entries of 32-byte blocks; merges misses from any slice; one AXI read
                       per entry with ``arid`` equal to the entry number.
Return router          Takes R beats in any ID order and broadcasts each with its waiter mask on
                       one fill bus for each half of the die.
Position merger        Restores stream order from the per-slice results, with one pre-merge for
                       each half of the die and the final merge at the binner port.
=====================  ========================================================================

The west half holds slices 0, 1, 4 and 5, and the east half slices 2, 3, 6
and 7.

3.1 Address Generation
----------------------

The address of an attribute of vertex ``i`` is
``base + i * stride + offset`` modulo 2^40. The descriptor of the attribute
about to be walked is read from its table a cycle ahead into registers, so
the multiply starts from registers when the index arrives. The index fields
of a beat are at fixed places, so the 32 by 12 bit product is formed from the
input register while the packet kind is decoded beside it. Edge 1 registers
the product in carry-save form, with radix-4 Booth digits of the stride and
``base + offset`` as one more row of the compressor tree. Edge 2 adds the two
vectors in a parallel-prefix adder and splits the sum into the 16-byte line,
the first byte and the crossing flag. An attribute crosses a line when its
first byte plus its size exceeds 16. It never spans more than two lines,
since the largest attribute is 16 bytes.

The position generator takes the indices of a binning beat in rounds of
contiguous lanes that go to different slices, and walks the enabled binning
attributes of a round together. A round holds a single lane when more than
six binning attributes are enabled, so that the results of a round always
fit the merger's places. The varying generator splits each deferred beat
into per-slice vertex queues of four places. Its walkers advance together
over the attribute list of the deferred table, one attribute per cycle, so a
single descriptor read serves all eight slices. A walker whose slice cannot
take a lookup holds the others for at most four cycles, then drops out and
resumes later at the attribute that it missed, so a link without credit
never stops the other links.

A configuration packet is followed by three cycles in which no index beat
leaves the decoder, so that the walk registers hold the new descriptors.

3.2 Arbitration and Result Places
---------------------------------

A deferred lookup is granted only after its staging buffer entry has been
reserved, so a stalled link never blocks the other pass. A binning lookup is
granted only with one of the eight tickets of its slice, which the position
merger gives back when it takes the result. The ticket bounds the binning
lookups of a slice in flight and holds no storage. The result's place, one of
three 128-bit places for each slice in the position merger, is taken by the
slice when the lookup completes, so a lookup that misses holds no place
through the L2 round trip.

The slice keeps the count of its free places, three after reset. A binning
lookup completes only while the count is above zero and takes one place, and
the merger returns the number of results of the slice that it takes in each
cycle (0 to 2) on ``res_credit``. A binning lookup at the head of the slice's
queue that finds no free place waits like a lookup that waits for a line, and
the replay of the head is held until a place comes back. Results complete in
order in each slice, so the slice of the oldest element that the merger still
waits for holds no result younger than that element. Its places are then
free, and the oldest element always completes.

Requests of both passes complete in one order in a slice. While the binner
is stalled and a slice's places are full, a binning lookup of that slice
that reaches the head waits there, and the deferred lookups behind it wait
with it until the binner takes results again. A stalled binner can therefore
hold the deferred pass of a slice behind the binning lookups already granted
to it, at most eight. A slice's ``req_ready`` carries its deferred reservation
and its replay-queue room, and the top holds the tickets itself.

3.3 Deferred Fetch Queue
------------------------

A slice has six miss registers, so the block has 48, and the queue has 32
entries. A miss waits in its slice's six-entry miss queue at the top while
the fetch queue is full. The queue keeps a count of its available entries,
those neither valid nor promised to a miss in the compare or write stage. A
miss is taken from the miss queues only while the count is above zero, and
takes one. A miss that joins an existing entry gives its one back at the write
stage, and an entry freed by its R beat gives one back from the next cycle.
An allocation therefore always finds a free entry. A new
miss is compared against every entry in one cycle and merged into, or
allocated, in the next. The address register that feeds the 32 comparators is
replicated, and the entry written and the entry freed in the cycle before are
forwarded into the compare. An entry accepts no merge from the cycle its R
beat is accepted and is not allocated again until the cycle after it is
freed. A miss whose match is lost this way allocates a new entry.

The AXI port's full rate is 32 bytes per ``clk_mem`` cycle (44.8 GB/s,
matching 5,600 MT/s on a 64-bit LPDDR5 channel). Each resource that a miss
holds bounds the miss bandwidth. The bounds at an L2 round trip of 32 cycles,
for one new 32-byte block for every vertex, are listed below.

======================  =====================  ==========================  =================
Resource                Count                  Held for                    Bound (bytes/cy)
======================  =====================  ==========================  =================
Fetch queue entries     32                     about 35 cycles             29.3
Miss registers          6 per slice, 48        about 46 cycles             33.4
Binning tickets         8 per slice, 64        about 53 cycles             38.6
Result places           3 per slice            from completion to merge    none on misses
======================  =====================  ==========================  =================

An entry is held from its allocation until its R beat is accepted, which is
the round trip plus the cycles from allocation to the AR handshake. A miss
register is held for the round trip plus the block's own miss and fill latency
(five cycles from a slice's miss pulse to ``axi_arvalid``, two from the R
handshake to the slice's fill input, and the slice's own write). A ticket is
held from the grant to the merge. The fetch queue therefore binds, at
32 x 32 / 35 = 29.3 bytes per cycle, and that bound is the figure against
which the miss bandwidth is measured. The testbench's ``streaming`` run, with
a fixed round trip of 32 cycles, measures 26.95 bytes per cycle, 92% of the
bound (run r26). A lookup that finds every miss register of its slice busy
waits until one is written and is then looked up again out of order
(Section 4.2), so the miss registers stay busy while lookups wait.

4. Slice
========

Each slice holds a two-way vertex cache, the unpack pipeline and a staging
buffer. Its memories are listed below.

===============  ===================  =====  =============================================
Role             Macro                Count  Organization
===============  ===================  =====  =============================================
Tag RAM          fakeram7_128x64      1      row = set; bits 31:0 way 0, bits 63:32 way 1
Data RAM         fakeram7_128x64      4      RAM 2w+b is way w, bank b; a line is banks 1 and 0
Staging buffer   fakeregfile_128x64   2      128 entries of 128 bits; bits 63:0 and 127:64
===============  ===================  =====  =============================================

4.1 Cache
---------

The cache line is 16 bytes. There are 128 sets of two ways, 4 KiB in all. The
set index is the line address bits 6:0 exclusive-ORed with bits 13:7, so that
power-of-two strides, which advance by eight vertices in each slice, use every
set. A tag entry holds line address bits 35:7 in bits 28:0 and the poison bit
in bit 29, and bits 31:30 are zero. Valid, pending and lock state and the
replacement bit are held in flip-flops, so that a reset or an invalidate
clears the cache in one cycle.

The tag RAM and the four data RAMs are read in the same cycle. The cycle after
the access carries the tag compare, the way and bank multiplexer and the
window register. The tag RAM has no write mask, so a tag row is always written
whole. The other way's half comes from the newest copy of that set's tags,
which is in a miss register while that way is pending and in a two-entry
forwarding register just after a write. Every lookup compares against those
copies as well as the RAM row, and a lookup is held for one cycle while the
tag RAM is written.

4.2 Misses, Fills and Replay
----------------------------

A miss allocates one of six miss registers, marks the victim way pending and
sends the 32-byte block and its miss register number to the fetch queue. A
miss that finds both ways of its set pending or locked takes no way yet. It
leaves the pipeline into the replay queue like any other waiting request, so
the pipeline never stalls on a full set. The oldest waiting request of the
slice locks the line that it waits for, and the lock holds until that request
completes. Requests behind a waiting request take no lock and repeat their
lookup when they replay, and replays win the RAM slot over new lookups. A
line filled for one of those later requests can therefore be replaced before
that request replays. The request then misses again and reads the line anew,
which costs a read but never returns other data.

A request behind a waiting request is looked up once as it arrives, if the
RAM slot is free, and a miss then allocates its miss register at once, out
of order, so that the misses of a slice overlap. The RAM slot goes to a fill
write first, then to the replay pointer, then to a retry, then to a new
request. A retry is an out-of-order lookup of a queued request of one of two
kinds: one that arrived while replays held the RAM slot, and one that found
every miss register busy, after a miss register has been written. The oldest
such request is chosen a cycle ahead. A retry reads only its first line,
never completes and leaves the replay pointer where it is. It only starts the
miss early, and the request completes later in order. While the oldest
request of the slice waits for a free miss register, no other request takes
one, so the oldest always gets the next register written.

A fill beat names the miss registers that it completes. Each takes its
16-byte half into its own line buffer, so a fill never waits, and the line is
then written 128 bits per cycle into both banks of its way. An error response
sets the line's poison bit.

4.3 Kept Lines
--------------

The slice keeps the last line read by each pass: its address, data and poison
bit. A kept line is updated only when a request of its pass completes in
order, never when a request that will wait or replay reads the RAM. An
attribute whose first line is the kept line of its pass needs no RAM read for
that line, so consecutive attributes of a vertex in one line, and an attribute
that continues into the next line, need one lookup each. Keeping one line for
each pass means that a lookup of the other pass between two attributes cannot
replace the line that the second attribute continues from.

4.4 Unpack and Staging
----------------------

The extractor takes the attribute's bytes from a 32-byte window of its first
line and the next. The unpack pipeline converts ``UNPACK_LANES`` components per
``clk_mem`` cycle, so an attribute of ``n`` components takes
``ceil(n / UNPACK_LANES)`` cycles. The conversions are given in the Kyanite-VAF
Interface, Section 4.2. Binning results leave the slice on its ``res_`` port.
Deferred results are written to the staging buffer, whose Gray-coded pointers
cross between the clocks through two-stage synchronizers. The ``clk_shd`` side
sends one beat per cycle on the slice's link while it holds a credit.

5. Latency and Throughput
=========================

5.1 Hit Pipeline
----------------

The hit path is one pipeline for both passes up to the slice's result
register. Edge 0 is the ``clk_mem`` edge at which ``idx_valid`` and
``idx_ready`` are both high. The stages are listed below.

=====  ============================================  =====  ============================================
Edge   Register                                      Edge   Register
=====  ============================================  =====  ============================================
0      index input                                   6      window (tag compare, way and bank mux)
1      address multiply, packet decode               7      extract and align
2      address add, line split                       8      unpack 1
3      arbiter grant, dispatch                       9      unpack 2, slice result register
4      slice input; RAM address launched             10     position pre-merge
5      RAM access                                    11     binner port register
=====  ============================================  =====  ============================================

A latency is counted in ``clk_mem`` cycles from edge 0 to the edge that
loads the register at the point named, so a receiver samples the value one
cycle later. The unpacked attribute is at the slice's result register at
edge 9, which is the slice port of the hit-latency requirement. In the
binning pass that register drives the slice's ``res_`` port, and the
position of a beat of one index is loaded into the binner port register at
edge 11. An attribute whose first line is not kept and that crosses into the
next line takes a second lookup and arrives one edge later, at 12. The port
takes two elements a cycle, so for a beat of four indices in four slices the
third and fourth positions are loaded one edge after the first two, at 12,
or at 13 when they cross a line. With one enabled binning attribute the
binner-port latency of hits without contention is therefore at most 13
cycles, which is stricter than the requirement at the slice port.

In the deferred pass the result register is the staging buffer's write port,
and the hit-latency bound of 13 cycles applies there. Without contention the
register is loaded at edge 9 for the first attribute of a vertex and at edge
12 for the fourth, the worst that the testbench measures. The first attribute
then reaches its link after the crossing: the write itself, the Gray pointer
register, two synchronizer stages, the staging read and the link register.
At the link port the testbench allows one ``clk_mem`` cycle after edge 9,
five ``clk_shd`` cycles and 80 ps, 16.48 ``clk_mem`` cycles in all, and
measures 16.11.

5.2 Throughput
--------------

On hits, each slice takes one deferred lookup per ``clk_mem`` cycle. With
four unpack lanes a slice unpacks one varying per ``clk_mem`` cycle, 1.27 per
``clk_shd`` cycle, so the eight links, at one beat per ``clk_shd`` cycle
each, limit the deferred rate to 8.0. The rate holds when these conditions
are met:

* a slice needs at most 1.27 lookups per varying,
* vertices carry at least 1.6 varyings each, since the index stream gives
  four vertices per ``clk_mem`` cycle,
* the low three index bits are balanced over the slices,
* every link returns a credit in every cycle.

With two lanes the rate falls to 5.1. With three lanes a four-component
varying still takes two cycles, since the pipeline converts whole attributes,
so three lanes give the rate of two for such varyings.

The position rate is two per ``clk_mem`` cycle, set by the 256-bit binner
port, for vertices with one enabled binning attribute whose low three index
bits are balanced over all eight slices. A slice completes a binning
lookup only with a free result place (Section 3.2), and a place comes back
only after the merger has taken its result, so each slice in use gives at
most about one position every three ``clk_mem`` cycles, about 0.33 positions
per ``clk_mem`` cycle with every index in one slice and about 1.33 with four
slices in use. A slice alone, with each place given back on ``res_credit`` in
the cycle after its result, completes three binning lookups in eight cycles
for an attribute that its unpack lanes convert in one cycle, and three in
nine for one that takes two (Section 4.4), such as three or four components
on two lanes.

6. Physical Design
==================

6.1 Floorplan
-------------

The top outline is a 2:1 rectangle with every pin on its south long edge. The
slices stand in two rows of four, all in orientation R0, with their pins on
their own south edges. The channels between the columns are 11.61 um wide
and the channel between the rows is 9.72 um. The shared units lie in a band
along the south edge, with the AXI, index and position pins in the middle of
the edge and each varying link under its own slice column. The pin
order west to east is ``vry0``, ``vry4``, ``vry1``, ``vry5``, ``idx``,
``pos``, the clocks and resets, ``axi_ar``, ``axi_r``, the scan chains,
``vry2``, ``vry6``, ``vry3``, ``vry7``.
Signals of the north row cross over the south row on M7, which the slice
leaves free.

The channels between the columns have no placement rows, so they hold no
cell at all. A repeater in a column channel pulls the routes of its net into
the channel's 11.61 um instead of letting them cross the south row on M7, and
the first global route of the top overflowed there. The channel between the
rows may take repeaters, pipeline flip-flops and clock buffers.

The sizes follow from synthesis. A slice synthesizes to about 19,700 cells,
about 58% of the plan's estimate. Its core is sized for 63%
utilization of the routed layout, counted as cells, taps and macros over the
core area. The clock tree, repair buffers, port buffers and taps add about
25% to the synthesized cell area, so the core is 118.42 by 89.64 um in
332 rows. The band height of a 2:1 top with four columns, two rows, 12 um
channels and 6 um edges is twice the amount by which the slice's width
exceeds its height, plus a few um, so a wide and low slice gives a tall
band. The top's shared units synthesize to about 61,100 cells. The top's
outline limit of 141,500 um2 allows a slice about 121 um wide, so the
slice's aspect is chosen for a band of about 64 um. The south row is placed
no lower than that band rounded up to the 2.16 um row step, and the channel
between the rows takes the rest. After the slices are snapped to the cell
sites and rows, the top is 530.33 by 265.14 um (140,613 um2) with a band of
64.80 um, and the slice is 120.58 by 91.80 um (11,069 um2), as built in
run r29.

Inside a slice the five cache macros form a cluster around a vertical spine
that holds the input register, the tag compare and the way and bank
multiplexer. Every fakeram signal pin is on one edge, so the macros west of
the spine are mirrored to face it. Stacked macros keep a gap of 2.16 um,
because a pin at the corner of a macro that abuts the next one cannot be
reached without a spacing violation on M4. The unpack logic lies between the
cluster and the south pins, and the two staging buffers lie near the link
pins.

6.2 Power Grid
--------------

The grids are listed below. The slice exposes its M6 straps as its supply
pins, and the top's M7 straps land on them.

=========  ==========  ============  ===========  ====================================
Level      Layer       Width (um)    Pitch (um)   Use
=========  ==========  ============  ===========  ====================================
both       M1, M2      0.018         0.54         rails along the cell rows
both       M5          0.12          5.4          vertical straps
both       M6          0.288         5.4          horizontal straps, the slice's pins
top        M7          0.544         10.8         vertical straps onto the slice M6
top        M8          1.6           5.6          horizontal straps
top        M9          1.6           5.6          vertical straps, the top's pins
=========  ==========  ============  ===========  ====================================

The top is fed from supply bumps on M9. Each supply net has a bump every
43.2 um in both directions, and the VSS bumps sit half a pitch from the VDD
bumps, so the array holds 72 bumps of each net. A bump pad of 16 um covers
two or three M9 straps of its net and feeds each of them along the pad.
The kit allows M8 and M9 straps of at most 2 um, so the top's drop is held
down by the strap pitch. With straps every 5.6 um per net the top drops
0.52% on VDD and 0.71% on VSS (run r29, sign-off), against 7.72% and 5.70%
with straps every 21.6 um and whole slice pins in an early layout (run r12).

The slice's abstract writes each M6 supply strap as 22 abutting pieces of
5.38 um. The metal is unchanged. The drop analysis at the top draws a
block's current through one node in the middle of each of its supply pin
shapes, and with whole straps it took each slice's 51 mW in at 14 points
down the slice's middle, which read 7.7% at the slice pins (run r12).
The static drop limit of 3% is shared as 1.0% in the slice and 2.0% at the
top. The power and drop analyses count 1.5 mW for each fakeram7_128x64 and
2.0 mW for each fakeregfile_128x64 on top of the power that the macros'
typical Liberty gives for their clock pins. The macros so counted draw
44.7 mW of the slice's 52.2 mW (run r29), and because their figures are
estimates, every power and drop figure is an estimate.

6.3 Clock Trees
---------------

Each level builds its trees from its clock pins, on buffers of the LVT
library (BUFx4f, BUFx8 and BUFx12f, with a BUFx12f root), with clusters of
up to 24 sinks within 40 um and wires estimated on M5. The slice's trees are
built to a skew limit of 70 ps and the top's to 40 ps, each including what
routing may add, because the tree builder leaves a tree as uneven as its
limit allows. The SRAM clock pins are taken off the tree builder's sinks,
and each gets a BUFx12f leaf buffer of its own beside the pin, driven by the
net that drives the nearest register leaf of its clock. The macros then sit
at the depth of the register leaves, no register leaf carries a 25 fF macro
pin, and the strong leaf reaches the macro no later than the latest
register. Only buffers are followed toward the root, so a macro never hangs
behind a clock gate.

The 5% derate makes a capture clock early against its launch wherever the
two branches part near the root. After the tree is built, every clock gate
and every leaf buffer whose registers have less than 30 ps of setup slack on
the paths into them, and at least 20 ps more on the paths out of them, gets
up to three BUFx2 delay buffers ahead of its clock pin. A buffer is kept
only if the worse of the two slacks rises and its registers stay no later
than the clock's latest register, with 5 ps allowed at the top. In run r29
this delayed 18 clock gates and 7 leaves at the top, among them the gates of
the attribute walks, and 5 gates and 1 leaf in the slice.

The targets at the slow corner are listed below. A pin's insertion is the
mean of its early and late clock arrival on the routed level's extracted
wires, as ``make report-clock-insertion`` gives it. The slice's own
insertion delay reaches the top through the slice's timing views
(``max_clock_tree_path``), and the top's tree counts it when it balances the
slice pins against its own registers.

==================================  ===============  ==========================
Measure                             Target           Run r29 (slow corner)
==================================  ===============  ==========================
slice clk_mem insertion             at most 220 ps   184 to 215 ps
slice clk_mem skew (registers)      at most 40 ps    31 ps
slice clk_shd insertion             at most 130 ps   90 to 105 ps
slice clk_shd skew (registers)      at most 20 ps    7 ps
each tree's skew, routing included  at most 70 ps    70 ps slice, 40 ps top
clk_mem skew, both levels flat      at most 60 ps    59.1 ps (354 to 413 ps)
clk_shd skew, both levels flat      at most 60 ps    28.1 ps (295 to 323 ps)
register clock slew, typical        at most 60 ps    sign-off ``clocks`` check
==================================  ===============  ==========================

The flat figures count every register and macro clock pin of the top and
its eight slices, as ``make own-checks`` measures them. A slice spreads its
own clk_mem sinks over about 31 ps, from its earliest register to its
latest pin, so the top must reach the eight slice pins within about 29 ps.
After routing, every slice clk_mem pin reached more than 12 ps after the
earliest gets a BUFx12f leaf and its nets are routed again. The top's ECO
stage then tries each clock buffer that drives registers with under 10 ps
of setup slack on the paths into them in every size from BUFx2 to BUFx16f,
and keeps the size that gives the best worse slack of the paths into and
out of them, with hold and the register clock edge within their margins.
In run r29 it resized 52 such buffers.

6.4 Scan Chains
---------------

Flops are swapped for scan flops after the floorplan and stitched after the
first global placement, in a snake over the rows, so that neighbours in a
chain are neighbours on the die. ``scan_en`` reaches the flops through a tree
of buffers that electrical repair builds up to the clock tree, aiming 25%
below the slew limit at the top (115 buffers and inverters in the slice,
762 at the top, run r29). Case analysis holds ``scan_en`` in both modes, so
timing repair sees no slew on that tree. From the routing stage on, its buffers are marked
as not to be touched, or repair would shrink them for area. A chain never ends
on the first stage of a synchronizer. No chain holds more than 2,000 flops,
and the chains of one clock differ in length by at most 10%, so that a load
takes few shift cycles and no chain idles for long. Each of the 24
``clk_mem`` slice chains sits in the middle of one top chain, between two
halves of that chain's own flops in the band, and the top's own flops fill
every chain of a clock to an equal share. Top chain 3s + c holds chain c
of slice s, chain 30 the ``clk_shd`` chains of the west slices and chain 31
those of the east slices. The chains are listed below.

=============  ======  =======  ================================================
Level          Chain   Clock    Length (flops)
=============  ======  =======  ================================================
slice          0-2     clk_mem  1,627 (chain 0), else 1,628
slice          3       clk_shd  172
top            0-23    clk_mem  270 to 272 of the top and one slice chain:
                                1,898 or 1,899
top            24-29   clk_mem  1,898 or 1,899 of the top
top            30-31   clk_shd  524 or 525 of the top and 4 slice chains: 1,212
                                or 1,213
=============  ======  =======  ================================================

A pattern load at the top takes 1,899 shift cycles (9.5 us at 200 MHz), set
by the longest ``clk_mem`` chain. The ``clk_shd`` chains finish after 1,213.

6.5 Routing
-----------

The slice routes signals on M2 to M6 and the top on M2 to M7, with M8 and M9
for power only. Clock nets use M4 and above. After the repairs on the global
routes every net is routed globally again, and the router's own repair then
runs on extracted wires after detailed routing. No electrical repair runs on
the global routes, because there the nets over the slices asked for tens of
thousands of buffers that the routed wires do not need. The technology LEF
gives the cut layers no resistance, so every stage gives them the kit's via
resistances, and the extraction of the repairs, the parasitics and the
timing views counts the vias as sign-off does. The kit's technology LEF
holds no antenna rules, so no antenna repair runs.

7. Verification
===============

7.1 Protocol Models
-------------------

The miss protocol is model-checked in Murphi by two models at the smallest
size at which requests collide (``make model``, outside CI, each run under
five minutes). The message model has two slices with three miss registers
between them, three fetch queue entries and two blocks, and treats any
message that a state does not expect as an error. The pipeline model follows
the slice's lookup, tag write, miss register, lock and replay pipeline cycle
by cycle, with its tables, stalls and bypasses, for three requests of both
passes. Both check ownership, data, order and progress. The models are
written by hand from the design and are not derived from the RTL.

The models were written after the RTL that they describe. The fetch queue
and the slice's cache part were committed on 2026-12-23 at 23:23 and 23:24
(commits 27570f2 and 3134087), the testbench with its ``protocol`` run at
23:53 (21158fa), and the models on 2026-12-24 at 00:11 (16f0419). No change
of that RTL followed from the models. They confirm that the rules which the
RTL already held are needed and suffice at their size, and the testbench,
not the models, checks that the RTL follows those rules.

The message model leaves out the slice's lookup order, lock and replay, which
the pipeline model covers, and treats a lookup that finds no free miss
register as dropped and sent again. It leaves out AR back-pressure, and it
carries poison in the fill without storing it. Its liveness run has no error
responses and no memory rewrite. The pipeline model holds one set of one
slice with two miss registers and three requests, so its queue, replay
pointer and sequence numbers never wrap, and the loss of the waiting head's
lock cannot show at that size. It leaves out the unpack spacing stall and the
staging space in ``req_ready[1]``, sees a ``clk_shd`` reset in the top and the
slice in the same cycle, and keeps two replay queue entries free while
``req_ready`` is high, where the RTL keeps four (three before commit
8ab811f).

The models confirmed the rules below. Each rule was removed once and the
model then gave a counterexample, which the testbench's ``protocol`` run
repeats as an input sequence where the rule is visible at the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Rule
     - Requirement on the design
     - Counterexample without it
   * - M1
     - A merge is refused when the entry's R beat is accepted in the compare
       cycle or in the merge-write cycle, and the miss allocates a new entry.
     - The router frees the entry without the new waiter, which is never
       filled.
   * - M2
     - The compare sees the entry that the write stage really writes after a
       refused merge.
     - A second miss allocates another live entry for the same block.
   * - M3
     - An invalidate follows four cycles in which every slice reports idle.
     - The invalidate overtakes a lookup that has just reached a slice.
   * - M4
     - A test rewrites memory only when no read of the block is outstanding.
     - An old read returns the new data, which the reference model does not
       expect.
   * - P1
     - Every tag write is snooped into the other busy miss registers of its
       set, and the other way's half is forwarded.
     - A tag row write puts an old tag back on a valid way.
   * - P2
     - Every deferred request inside a slice is marked dropped at each epoch
       change.
     - A request that waits through two clk_shd resets is delivered.
   * - P4
     - A request that waits on the miss register being written in the same
       cycle becomes ready.
     - The request waits forever.
   * - M5
     - A miss is picked only while the fetch queue's available count is above
       zero (release 1.1).
     - Two slices fill both entries, a third miss's merge is refused in its
       write cycle, and it finds no free entry.
   * - P5
     - While the head waits for a free miss register, no other request takes
       one (release 1.1).
     - A later request takes the register freed in the cycle before the
       head's lookup, and the head is passed over.
   * - P6
     - A binning request completes only with a free result place
       (release 1.1).
     - A second result completes before the first one's place is back.
   * - P7
     - The retry port issues an entry only if it is still ready and flagged
       when it issues (release 1.1).
     - The retry port issues an entry that it issued the cycle before.
   * - P8
     - A request that finds no free miss register in the cycle one is written
       becomes ready at once (release 1.1).
     - The request waits forever, since no other write may follow.

For release 1.1 the models were extended with the new rules before the RTL
was changed (commit 4a889bf, then the RTL in a7dd4b6). The message model
then has two fetch queue entries for three miss registers, the smallest size
at which the queue is full and misses still merge, and one run keeps three
entries, where the forwarding of rule M2 acts. The pipeline model adds the
retry port, the oldest-first rule and one result place that the environment
returns one or more cycles after completion. Its retry runs hold one miss
register and four lines, since in one set of two ways two busy registers
leave both ways pending and no request could wait for a register. All 24
runs of ``make model`` gave their expected verdicts (Kyanite-VAF Protocol
Models, Section 3.4). The models leave out the tickets, which never bind at
four requests, two returned places in one cycle, and the argument across
slices that the oldest element always gets a place (Section 3.2). Liveness
at the model's size cannot show a head that is passed over again and again,
so rule P5 is checked as a safety property: the head never lacks a register
twice in a row. The model also showed that a retried request must not be
issued again while its lookup is failing. The RTL marks the entry issued
when the retry port takes it, which covers that case.

The testbench applies a memory rewrite of a test case when the packet after
the next cache invalidate is accepted, because the invalidate guarantees
that no read of the old data is still outstanding then (rule M4).

The models also found three things that need no change. A ``req_idle`` that
also counted the request port would serve in place of the top's quiet cycle.
One kept line for both passes would still give correct windows, because the
slice compares the kept line's address before it uses it, so the kept line
of each pass only saves lookups. At the pipeline model's size the bypass of
the WAIT_FREE state in a write cycle and the lock of the waiting head were
never needed for progress.

7.2 Reference Model and Testbench
---------------------------------

A Python reference model gives the expected position and link streams of
each test case, bit-exact, and checks its own conversions exhaustively. It
was committed with the first wrappers, before the RTL of any unit (commit
5edbcb6). It reads every attribute straight from the case's memory and
leaves out timing, the caches, the credits and the resets. The
self-checking top-level testbench is written from this specification and the
Kyanite-VAF Interface. Its fifteen runs and what each covers are listed in the
Kyanite-VAF Design Review, and its workload run measures the throughput and
the hit latency.

7.3 Equivalence, Coverage and RTL Freeze
----------------------------------------

Each level's routed netlist is proved equal to its RTL in CI, with
``scan_en`` held at 0 and the scan outputs left out, and at the top with the
slices compared at their pins. The testbench reaches every line and branch
of the RTL but the unpack slots that exist only at two or three lanes, and
the mutant check runs in CI at the top.

The RTL is frozen at commit cd82975, the fix of the varying walker's room
check. From then on an RTL change needs a reason from a report, a review or
a failing test, and the reason is recorded in runs/. Commit e466f2b moved the
staging buffer's Gray pointer assertions from a bound testbench checker into
the buffer's RTL, because the sign-off command's bench may not reach inside
the design. Both levels' synthesized netlists and routed DEFs stayed byte for
byte the same (run r24).
