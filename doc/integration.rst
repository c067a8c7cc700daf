.. ============================================================================
.. integration.rst    Integration notes for Kyanite-VAF
.. ============================================================================

=============================
Kyanite-VAF Integration Notes
=============================

1. Block
========

Kyanite-VAF is delivered as a hardened top level, ``kyanite_vaf``, that
contains eight copies of the hardened slice ``kyanite_vaf_slice``. Every port
is on the south long edge of the top outline, where the abstract places it.
The SRAM mapping is given in the Kyanite-VAF Specification, Section 4.

The hand-off holds the files below for each level, together with a SHA-256
checksum of every file.

==========================  ===================================================
View                        Contents
==========================  ===================================================
Layout (GDS)                routed layout, the top with the slices merged in
Abstract (LEF)              the top with M1 to M7 blocked and its M8 and M9
                            supply straps as pins for the bump array, the
                            slice with M1 to M6 blocked and M7 free
Timing (Liberty)            slow, typical and fast corners, each in functional
                            and in shift mode
Netlist (Verilog)           routed netlist
Parasitics (SPEF)           slow, typical and fast corners
Constraints (SDC)           functional and shift mode
==========================  ===================================================

The timing views are written without port driving cells, and the top's
views time each slice by its own view of the same corner and mode.
``scan_en`` carries no arc in either view, because each mode holds it
constant.

2. Pin Order
============

Every signal pin of the top is on its south edge, on M5, and every signal pin
of the slice is on the slice's own south edge. The committed table
``flow/pin_order.csv`` is the input of the floorplan. It gives each group of
ports and its stretch of the edge as shares of the die width from west to
east, and buses run from bit 0 in the west. The tables below give each group
as it was placed, with the centres of its first and last pin. They are the
output of ``scripts/pin_spans.py`` on the routed DEF of each level of run
r29, and they are regenerated the same way for every new layout. The
generator fails on a port that the DEF lacks, on a group with no pin and on
a pin outside every group.

The top is 530.334 um wide, and its groups are listed below.

==============================  ==============  ==========  ==========  =====
Group                           Share of width  First (um)   Last (um)   Pins
==============================  ==============  ==========  ==========  =====
varying link 0                  0.020 to 0.080      10.716      42.300    130
varying link 4                  0.090 to 0.150      47.868      79.404    130
varying link 1                  0.270 to 0.330     143.292     174.876    130
varying link 5                  0.340 to 0.400     180.444     212.028    130
index and configuration         0.405 to 0.440     214.860     233.292    134
position                        0.443 to 0.498     234.972     264.060    260
clocks resets and scan enable   0.500 to 0.508     265.596     269.004      5
axi read address                0.510 to 0.525     270.540     278.364     47
axi read data                   0.527 to 0.585     279.564     310.188    265
scan chains                     0.586 to 0.599     310.812     317.628     64
varying link 2                  0.600 to 0.660     318.300     349.884    130
varying link 6                  0.670 to 0.730     355.452     387.036    130
varying link 3                  0.770 to 0.830     408.492     440.076    130
varying link 7                  0.840 to 0.900     445.596     477.180    130
==============================  ==============  ==========  ==========  =====

``clk_mem`` enters at the middle of the edge, in the clocks group.

The slice is 120.582 um wide, and its groups are listed below.

==============================  ==============  ==========  ==========  =====
Group                           Share of width  First (um)   Last (um)   Pins
==============================  ==============  ==========  ==========  =====
varying link                    0.020 to 0.230       2.508      27.660    130
shader clock and reset          0.235 to 0.250      28.812      29.676      2
result                          0.260 to 0.460      31.452      55.356    131
memory clock and reset          0.465 to 0.480      56.508      57.420      2
lookup                          0.490 to 0.600      59.196      72.204     54
miss                            0.605 to 0.670      73.068      80.700     39
fill                            0.675 to 0.955      81.468     115.068    264
scan                            0.960 to 0.985     115.932     118.620      9
==============================  ==============  ==========  ==========  =====

3. Clocks and Resets
====================

``clk_mem`` must be 1.4 GHz or slower and ``clk_shd`` 1.1 GHz or slower. The
two clocks may have any phase and frequency relation.

The constraints leave the surrounding logic the external delays listed
below, counted from the mean clock arrival at the block's registers. Hold is
checked with an external delay of 0.

=============================  =========  ===========================
Ports                          Clock      External delay, max (ps)
=============================  =========  ===========================
index and configuration        clk_mem    285
AXI read address and data      clk_mem    357
position stream                clk_mem    285
varying links                  clk_shd    409
``rst_mem_n``, ``rst_shd_n``   own        285
scan ports                     chain's    285
=============================  =========  ===========================

Both resets are synchronous and active low. Each must be asserted and
released on an edge of its own clock, and each must be held low for at least
16 cycles of its own clock and 16 cycles of the other clock. Either reset may
be asserted alone. The effect of each is given in the Kyanite-VAF Interface,
Section 6.3.

The staging buffer's RTL holds assertions on its two Gray pointers. In a
simulation of the block they fail where the synchronizer that samples a
pointer in the other clock takes a sample after a change in more than one
bit while its reset input is not asserted. Synthesis drops them.

``rst_mem_n`` is the reset of the AXI interface. The L2 port must be reset by
the same signal, because the AXI protocol allows no transfer to be outstanding
across a reset of either side. The block drives ``axi_arvalid`` and
``axi_rready`` low from the first ``clk_mem`` edge at which it samples
``rst_mem_n`` low.

A receiver of a varying link is reset with ``rst_shd_n``. It returns credits
only after that reset, one per cycle at most, and never more than 63 in all
without beats in return.

4. AXI Port
===========

The port issues single-beat 32-byte reads with ``axi_arid`` equal to the
fetch queue entry, so at most 32 reads are outstanding. The integration ties
the AR signals that the block does not drive as listed below, ties the other
optional AR signals to their defaults and leaves ``RLAST`` open, since every
response is one beat.

===========  ===========  ===========
Signal       Tied to      Meaning
===========  ===========  ===========
ARLEN        0            one beat
ARSIZE       5            32 bytes
ARBURST      1            INCR
===========  ===========  ===========

Reads may complete in any ID order, and ``axi_rready`` is never lowered
outside reset. A response with ``RRESP`` of SLVERR or DECERR is delivered to
the shaders and the binner as four quiet NaNs for every attribute that uses
the line, until the line is invalidated or replaced. EXOKAY is taken as OKAY.

Under misses the port keeps its 32 IDs busy. The slices hold 48 misses
between them, so a miss may wait at the top for a free ID, and the port then
issues a new read in the cycle after an R beat frees one. With one new block
for every vertex and a fixed round trip of 32 cycles the block moves 26.95
bytes per ``clk_mem`` cycle, with 29.5 of the 32 fetch queue entries busy on
average (run r26). A longer round trip lowers the rate in proportion, since the 32 IDs
bind.

5. Software Rules
=================

A configuration packet applies to the indices that follow it. When software
rewrites a vertex buffer that the block may have cached, it must send a
cache-invalidate packet after the write is visible to the L2 and before the
first index that should see the new data. Every deferred pass must begin with a
tile-start packet, and after a reset of ``clk_shd`` the deferred pass resumes
at the next tile-start packet.

A shader receiver may make its credits on one link depend on beats of another
link only within the vertices that the block can buffer ahead. The staging
buffer of each link holds 128 beats.

The binner must not hold ``pos_ready`` low while it waits for the deferred
pass. A binning lookup takes its result place only when it completes, so
while ``pos_ready`` is low and a slice's three places are full, a binning
lookup of that slice waits at the head of its queue and holds the deferred
lookups behind it (Kyanite-VAF Design Specification, Section 3.2). The
deferred pass resumes as soon as the binner takes results again.

6. Latency
==========

Latency is counted in ``clk_mem`` cycles as the Kyanite-VAF Design
Specification, Section 5.1, defines it, and is measured on hits by the
testbench's ``workload`` run. The requirement of at most 13 cycles applies at
the slice's result register. In the deferred pass that register is the
staging buffer's write port, so the staging write is the point that the
requirement names. The attribute then crosses into ``clk_shd`` through the
Gray pointer register, two synchronizer stages, the staging read and the link
register. The testbench bounds the link port at 16.48 cycles, which is edge 9
plus one ``clk_mem`` cycle, five ``clk_shd`` cycles and 80 ps. The figures are
listed below.

=============================  ==============  ===========  ==========================
Point                          Bound           Measured     Figure of the run
=============================  ==============  ===========  ==========================
binner port (binning pass)     13 cycles       13           ``hit_latency_cycles``
staging write (deferred pass)  13 cycles       12           ``deferred_hit_latency_cycles``
link port (deferred pass)      16.48 cycles    16.11        ``deferred_latency_clk_mem``
=============================  ==============  ===========  ==========================

The staging write figure of 12 cycles is the latest of the 160 deferred hits
of the workload run (9 for the first attribute of a vertex), measured by a
monitor that only ``make bench`` compiles, first on commit 4cd7f71. The link
port figure of 16.11 cycles is from the workload run of commit 1bf688c, and
the same run on the RTL of commit 4cd7f71 gave it again. A miss adds the L2
round trip and the block's own miss and fill latency (Kyanite-VAF Design
Specification, Section 3.3).

7. Scan
=======

Scan shift runs at 200 MHz on both clock pins with ``scan_en`` high. Every
chain holds flops of one clock only, and every flop hands its inverted output
to the next. A chain never ends on the first stage of a synchronizer. The top
has 32 chains, ``scan_in[31:0]`` to ``scan_out[31:0]``, as listed below. Each
of the 24 ``clk_mem`` chains of the slices lies in the middle of one top
chain, and the top's own flops fill every chain of a clock to an equal share.

======  =======  =====================================================  ================
Chain   Clock    Contents                                               Flops
======  =======  =====================================================  ================
0-23    clk_mem  chain 3s + c holds chain c of slice s (1,627 or        1,899 (chains 4,
                 1,628 flops) amid 270 to 272 flops of the top          8, 12, 17, 21),
                                                                        else 1,898
24-29   clk_mem  flops of the top                                       1,899 (chains 25,
                                                                        29), else 1,898
30      clk_shd  the clk_shd chains of slices 0, 4, 1 and 5 (172        1,212
                 flops each) and 524 flops of the top
31      clk_shd  the clk_shd chains of slices 2, 6, 3 and 7 and 525     1,213
                 flops of the top
======  =======  =====================================================  ================

A pattern therefore takes as many shift cycles as the longest chain, 1,899,
or 9.5 us at 200 MHz (run r29). The slice's own chains are chains 0 to 2 on
``clk_mem`` with 1,627, 1,628 and 1,628 flops and chain 3 on ``clk_shd``
with 172.

8. SRAM Mapping
===============

The block holds 56 macros, all inside the slices. The top has none of its
own. Each slice instance ``g_slice[s].u_slice`` (``s`` from 0 to 7) holds the
seven macros listed below, so the full name of a macro is the slice instance
followed by the name in the table. The row address is the cache set for the
cache RAMs and the entry number for the staging buffer. The placement is the
macro's origin and orientation in the slice's routed DEF of run r29.

============================================  ==================  ==============  =======  ==================  ====================
Instance in the slice                         Master              Function        Way      Bank, bits          Placement (um)
============================================  ==================  ==============  =======  ==================  ====================
``u_cache.u_tag_ram.u_macro``                 fakeram7_128x64     tag RAM         0 and 1  way 0 in 31:0,      31.590, 66.960, FN
                                                                                           way 1 in 63:32
``u_cache.g_data_ram[0].u_data_ram.u_macro``  fakeram7_128x64     data RAM        0        bank 0, bytes 7:0   31.590, 43.200, FN
``u_cache.g_data_ram[1].u_data_ram.u_macro``  fakeram7_128x64     data RAM        0        bank 1, bytes 15:8  31.590, 19.440, FN
``u_cache.g_data_ram[2].u_data_ram.u_macro``  fakeram7_128x64     data RAM        1        bank 0, bytes 7:0   72.306, 43.200, N
``u_cache.g_data_ram[3].u_data_ram.u_macro``  fakeram7_128x64     data RAM        1        bank 1, bytes 15:8  72.306, 19.440, N
``u_staging.u_regfile_low.u_macro``           fakeregfile_128x64  staging buffer  none     entry bits 63:0     1.080, 38.880, FN
``u_staging.u_regfile_high.u_macro``          fakeregfile_128x64  staging buffer  none     entry bits 127:64   1.080, 4.320, FN
============================================  ==================  ==============  =======  ==================  ====================

A tag entry holds the line address bits 35:7 in bits 28:0 and the poison bit
in bit 29, and bits 31:30 are zero. The set of a 16-byte line is its line
address bits 6:0 exclusive-ORed with bits 13:7. The slice instances are
placed at the origins below, all in orientation N.

=========  ==================  =========  ==================
Slice      Origin (um)         Slice      Origin (um)
=========  ==================  =========  ==================
0          6.048, 64.800       4          6.048, 166.320
1          138.240, 64.800     5          138.240, 166.320
2          270.432, 64.800     6          270.432, 166.320
3          402.624, 64.800     7          402.624, 166.320
=========  ==================  =========  ==================

9. Power
========

The top is fed from supply bumps on M9. M8 and M9 carry power only, and
signals route on M1 to M7. The supply pins are listed below.

=====================  ==========  =====================================================
Level                  Layer       Supply pins
=====================  ==========  =====================================================
kyanite_vaf            M9          VDD and VSS straps, 1.6 um wide, vertical, every
                                   5.6 um on each net
kyanite_vaf_slice      M6          VDD and VSS straps, 0.288 um wide, horizontal,
                                   5.4 um pitch, on which the top's M7 straps land
=====================  ==========  =====================================================

Each supply net has a bump every 43.2 um in both directions, with pads of
16 um. The VDD bumps start at 16.0 um from the lower left corner of the die
in x and y, and the VSS bumps sit half a pitch further in both directions,
so the array holds 72 bumps of each net.

The static IR-drop limit of 3% per rail is shared as 1.0% in the slice and
2.0% at the top. The results of the delivered layouts (run r29, sign-off)
are listed below.

===============================  =================  ==================
Figure                           Slice              Top
===============================  =================  ==================
static IR drop, VDD              0.80%              0.52%
static IR drop, VSS              0.78%              0.71%
power                            52.2 mW            449.0 mW, slices
                                                    included
===============================  =================  ==================

Every figure of this table is an estimate. The macros have a typical Liberty
view only, and the power and drop analyses count 1.5 mW for each
fakeram7_128x64 and 2.0 mW for each fakeregfile_128x64 on top of the
clock-pin power of those views. The macro figures are the specification's
estimates, and the macros so counted draw 44.7 mW of the slice's 52.2 mW.
The grids are sized for 45 mW of macros per slice. Timing through the macros
is an estimate too, because the constraints derate their typical view by
10% at the slow and fast corners in place of real corner views.
