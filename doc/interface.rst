.. ============================================================================
.. interface.rst    Ports, packets and stream order of Kyanite-VAF
.. ============================================================================

=========================
Kyanite-VAF Interface
=========================

1. Overview
===========

Kyanite-VAF has four functional interfaces, all on the south edge of the top
level: the index and configuration stream from primitive assembly, the AXI4
read port to the GPU L2, the position stream to the binner and eight varying
credit links to the shader cores. The first three run on ``clk_mem`` and the
links on ``clk_shd``. The block has no register interface. Everything
that software controls arrives as a packet on the index stream, so every
register seen at the ports is a field of such a packet (Section 4).

All multi-bit values are little-endian: byte 0 of a memory block is in bits
7:0, component 0 of an attribute is in bits 31:0.

2. Top-Level Ports
==================

The ports of ``kyanite_vaf`` are listed below. Direction is seen from the
block.

====================  =====  ======  =========  =============================================
Port                  Dir    Width   Clock      Function
====================  =====  ======  =========  =============================================
clk_mem               in     1       n/a        memory-side clock, 1.4 GHz
clk_shd               in     1       n/a        shader-side clock, 1.1 GHz, asynchronous
rst_mem_n             in     1       clk_mem    synchronous reset, active low, AXI reset
rst_shd_n             in     1       clk_shd    synchronous reset, active low
idx_valid             in     1       clk_mem    packet valid
idx_ready             out    1       clk_mem    packet accepted when both are high
idx_kind              in     2       clk_mem    packet kind (Section 4.1)
idx_count             in     2       clk_mem    valid indices minus one (index beats)
idx_data              in     128     clk_mem    packet payload
axi_arvalid           out    1       clk_mem    AXI AR valid
axi_arready           in     1       clk_mem    AXI AR ready
axi_araddr            out    40      clk_mem    byte address, 32-byte aligned
axi_arid              out    5       clk_mem    read ID, equal to the fetch queue entry
axi_rvalid            in     1       clk_mem    AXI R valid
axi_rready            out    1       clk_mem    AXI R ready
axi_rdata             in     256     clk_mem    read data, one 32-byte beat
axi_rid               in     5       clk_mem    read ID
axi_rresp             in     2       clk_mem    read response
pos_valid             out    1       clk_mem    position beat valid
pos_ready             in     1       clk_mem    binner ready
pos_mask              out    2       clk_mem    elements in the beat (01 or 11)
pos_data              out    256     clk_mem    two 128-bit elements
vryN_valid            out    1       clk_shd    link beat valid (N = 0 to 7)
vryN_data             out    128     clk_shd    one unpacked attribute
vryN_credit           in     1       clk_shd    one credit returned per cycle high
scan_en               in     1       both       scan shift enable
scan_in               in     32      both       chains 0 to 29 clk_mem, 30 and 31 clk_shd
scan_out              out    32      both       chain outputs
====================  =====  ======  =========  =============================================

The AXI port issues single-beat reads only. The integration ties ``ARLEN``
to 0, ``ARSIZE`` to 5 (32 bytes) and ``ARBURST`` to INCR, and leaves
``RLAST`` unconnected, since every response is one beat.

3. Slice Ports
==============

``kyanite_vaf_slice`` has the same clock, reset and scan port names as the
top. Every slice input goes to a register inside the slice and every slice
output comes from a register, so each slice-to-top path is one register to
register cycle. The slice carries no parameter that the top overrides.

====================  =====  ======  =========  =============================================
Port                  Dir    Width   Clock      Function
====================  =====  ======  =========  =============================================
clk_mem               in     1       n/a        cache, unpack and staging write clock
clk_shd               in     1       n/a        staging read and link clock
rst_mem_n             in     1       clk_mem    slice branch of the memory-side reset
rst_shd_n             in     1       clk_shd    slice branch of the shader-side reset
req_valid             in     1       clk_mem    lookup valid
req_pass              in     1       clk_mem    0 binning, 1 deferred
req_epoch             in     1       clk_mem    deferred epoch of the request
req_current_epoch     in     1       clk_mem    epoch of the deferred pass now open
req_line              in     36      clk_mem    first 16-byte line (address bits 39:4)
req_byte              in     4       clk_mem    first byte of the attribute in that line
req_cross             in     1       clk_mem    attribute continues into line + 1
req_format            in     3       clk_mem    attribute format (Section 4.2)
req_count             in     2       clk_mem    components minus one
req_inval             in     1       clk_mem    invalidate command, ``req_valid`` and the
                                                other fields ignored
req_ready             out    2       clk_mem    bit 0 binning, bit 1 deferred may be sent
req_idle              out    1       clk_mem    no request, miss or fill in the slice
miss_valid            out    1       clk_mem    one pulse per new miss
miss_block            out    35      clk_mem    32-byte block (address bits 39:5)
miss_id               out    3       clk_mem    miss register that waits for the block (0 to 5)
fill_valid            in     1       clk_mem    fill beat for this slice
fill_miss             in     6       clk_mem    miss registers that this beat completes
fill_error            in     1       clk_mem    the L2 answered with an error
fill_data             in     256     clk_mem    the 32-byte block
res_valid             out    1       clk_mem    binning result valid
res_data              out    128     clk_mem    unpacked attribute
res_credit            in     2       clk_mem    result places given back (0 to 2 per cycle)
vry_valid             out    1       clk_shd    link beat valid
vry_data              out    128     clk_shd    unpacked attribute
vry_credit            in     1       clk_shd    one credit returned per cycle high
scan_en               in     1       both       scan shift enable
scan_in               in     4       both       chains 0 to 2 clk_mem, chain 3 clk_shd
scan_out              out    4       both       chain outputs
====================  =====  ======  =========  =============================================

In reset, ``res_valid`` is low from the first ``clk_mem`` edge that samples
the slice's ``rst_mem_n`` low, and ``req_ready``, ``req_idle`` and
``miss_valid`` from the second, because the cache part registers the reset
once more.

3.1 Lookup Channel
------------------

The top sends at most one request per cycle. A request of pass ``p`` may be
sent in any cycle in which the ``req_ready[p]`` that the top samples is high.
Because ``req_ready`` is registered in the slice and lands in a register of
the top before the arbiter reads it, and the request is registered in the
top and again in the slice, up to three requests can be in flight when
``req_ready`` falls. The slice keeps room for them, so it never
loses a request and never needs a ready on the lookup itself.

``req_ready[1]`` is high only while the staging buffer has a free entry for
every deferred request already in the slice and in flight, and no deferred
request of an older epoch is still inside the slice (Section 6.3). The top
sends a binning request only with one of the slice's eight tickets, which it
gets back when the position merger takes the result. The result's place, one
of the slice's three places in the merger, is taken by the slice when the
lookup completes. The slice counts its free places from three after reset,
takes one for each binning result, and adds the ``res_credit`` count that the
merger returns for the results that it takes. A binning result is made only
while a place is free, so ``res_valid`` never finds the merger's places full.
A binning request that finds no place waits in the slice, and requests of
both passes behind it wait with it (Kyanite-VAF Design Specification,
Section 3.2).

The slice registers ``req_current_epoch`` and compares every deferred request
inside it with the registered value. A deferred request whose ``req_epoch``
differs is dropped, at its lookup, in the replay queue or at the staging
write, and a change of the value drops every deferred request then inside the
slice. The top drives the epoch of its reset unit, which is 0 after every
``clk_mem`` reset and changes once for each ``clk_shd`` reset, at the edge at
which the top's own synchronizer first shows ``rst_shd_n`` low. No deferred
request is granted from that edge until the reset has ended and every slice's
``req_ready[1]`` is high again, so each slice has registered the new value,
two cycles after the change, long before a request of the new epoch arrives.
The
slice's own synchronizer of ``rst_shd_n`` resets only the write side of its
staging buffer, so the two may resolve one reset at different edges.

``req_inval`` is sent only after every slice has reported ``req_idle`` for
four consecutive cycles with no request sent, because ``req_idle`` lags a
request on the port by one cycle. It clears
all valid bits, both kept lines and the replacement bits in one cycle.

3.2 Miss and Fill Channels
--------------------------

A slice has six miss registers, so at most six of its misses are waiting at
any time. The top holds a six-entry queue for each slice, so the miss channel
needs no back-pressure. The fetch queue has 32 entries for the 48 miss
registers, and a miss waits in its slice's queue at the top while the fetch
queue is full. A miss register is freed only after its fill has been
written, and a fill beat names by ``fill_miss`` exactly the miss registers
that its fetch queue entry collected from this slice. Each miss register
receives exactly one fill.

4. Packets on the Index Stream
==============================

4.1 Packet Kinds
----------------

A packet is transferred in a cycle in which ``idx_valid`` and ``idx_ready``
are both high. A packet may change or be withdrawn until it is taken,
because ``idx_ready`` is a register that never depends on the packet offered,
and the block takes exactly the packets transferred. ``idx_kind`` selects a
packet's meaning.

========  =====================  ==============================================
idx_kind  Packet                 Payload
========  =====================  ==============================================
0         binning index beat     ``idx_count + 1`` indices, index i in bits 32i+31:32i
1         deferred index beat    as kind 0
2         configuration          one attribute descriptor (Section 4.2)
3         control                command in bits 1:0 (Section 4.3)
========  =====================  ==============================================

Unused index lanes and reserved bits are ignored. Indices are 32-bit, and
primitive assembly widens 16-bit indices before the port.

4.2 Configuration Packet
------------------------

The block holds two descriptor tables of 16 attributes, one for each pass.
A configuration packet writes one descriptor. All descriptors are disabled
after ``rst_mem_n``.

=======  ============  =======================================================
Bits     Field         Meaning
=======  ============  =======================================================
39:0     base          byte address of element 0
51:40    stride        bytes between consecutive vertices, 0 to 4095
63:52    offset        bytes from the vertex's element to the attribute
66:64    format        data format, table below
68:67    count         components minus one
69       enable        attribute is fetched
75:72    attribute     descriptor number, 0 to 15
76       pass          0 binning table, 1 deferred table
=======  ============  =======================================================

The byte address of an attribute of vertex ``i`` is
``(base + i * stride + offset) mod 2**40``. It needs no alignment. An
attribute spans ``count + 1`` components of the format's size, except
10-10-10-2, which always spans 4 bytes.

======  =================  =====  ==============================================================
Format  Name               Bytes  Conversion of component c to FP32
======  =================  =====  ==============================================================
0       UNORM8             1      c / 255
1       SNORM8             1      max(c / 127, -1)
2       UNORM16            2      c / 65535
3       SNORM16            2      max(c / 32767, -1)
4       FP16               2      exact, denormals normalized, NaN sign and payload kept bit
                                  for bit, so a signalling NaN stays signalling
5       UNORM 10-10-10-2   4      x, y, z in bits 9:0, 19:10, 29:20 over 1023; w in 31:30 over 3
6       FP32               4      unchanged
7       reserved           4      as FP32
======  =================  =====  ==============================================================

Every quotient is rounded to nearest, ties to even, which a repeating binary
fraction never produces, so each result is the correctly rounded value.
Components beyond the count are set to 0, 0, 0 and 1.0 (0x3F800000) for
x, y, z and w.

4.3 Control Packet
------------------

Bits 1:0 of a control packet select one of the commands below.

=========  ====================  ============================================
Bits 1:0   Command               Effect
=========  ====================  ============================================
0          cache invalidate      later indices see only data read after it
1          tile start            starts a tile of the deferred pass
2, 3       reserved              no effect
=========  ====================  ============================================

A tile start has no effect on the data of a running deferred pass. After a
reset of ``clk_shd`` alone it is the point at which the deferred pass resumes
(Section 6.3).

5. Streams and Their Order
==========================

5.1 Position Stream
-------------------

For every binning index, in stream order, the block delivers one element for
each enabled attribute of the binning table, in ascending attribute number.
A vertex with no enabled attribute delivers nothing. A beat carries one or two
elements. The element in bits 127:0 comes before the one in bits 255:128, and
``pos_mask`` is 01 for one element and 11 for two. How elements are packed
into beats depends on timing and is free, but their order is not.

5.2 Varying Links
-----------------

Link ``n`` carries the deferred indices whose bits 2:0 equal ``n``, in stream
order. For each such index it delivers one beat for each enabled attribute of
the deferred table, in ascending attribute number. The link has no tile or
vertex marker, so the receiver counts beats.

The sender starts with no credit after ``rst_shd_n``. Each cycle with
``vryN_credit`` high adds one credit, and each beat spends one. A receiver
may hold at most 63 credits outstanding. A link without credit holds its beat
and the beats behind it in the staging buffer.

5.3 AXI Read Port
-----------------

Each read fetches one 32-byte block. ``axi_arid`` is the fetch queue entry
that issued it, and no ID is reused until its R beat has been accepted, so at
most 32 reads are outstanding and R beats may return in any ID order.
``axi_rready`` is high whenever the interface is out of reset and the read
side has left reset, so the block never back-pressures R.

6. Where Requests Meet
======================

6.1 Cache and Fetch Queue
-------------------------

The outcome of each case below is fixed. Where it says the order is free,
the testbench accepts any order.

====================================  ========================================================
Case                                  Outcome
====================================  ========================================================
same block missed by two slices       merged into one read if the entry has not had its R
                                      beat accepted, else a second read; both slices are filled
                                      and the number of reads is free
new miss on a line already pending    waits for the pending fill, no second miss from the slice
fill arriving while the line is       the fill is written first; the waiting request replays
looked up again                       and hits
both ways of a set pending or locked  the request waits in the replay queue and takes no way
merge in the cycle the entry's beat   the merge is refused and the miss takes a new entry
is accepted
R beats in any ID order               each beat fills the slices that its entry lists; results
                                      still leave in stream order
R beat with ``rresp`` 2 or 3          the line is cached as poisoned; every element built from
                                      any byte of it is four quiet NaNs (0x7FC00000) until the
                                      line is replaced or invalidated
``rresp`` 1 (EXOKAY)                  treated as OKAY
====================================  ========================================================

6.2 Packets Behind Lookups
--------------------------

A configuration packet changes the descriptors for the indices that follow
it only. It is held at the decoder until every earlier index beat of both
passes has left the address generators.

A cache-invalidate packet is held until every earlier lookup, miss register
and fetch queue entry has finished. Then every slice clears its valid bits
and kept lines, and only then is the next packet accepted. Reads issued before
the packet can never fill the cache after it.

6.3 Resets
----------

Both resets are synchronous. ``rst_mem_n`` is also the reset of the AXI
interface. The handshake outputs ``idx_ready``, ``axi_arvalid``,
``axi_rready``, ``pos_valid`` and every ``vryN_valid`` are low from the first
edge at which their clock samples the reset low, and stay low until every
part of the block behind them has left reset.

A reset of ``clk_mem`` alone resets the whole memory side: caches, miss
registers, fetch queue, decoder, generators and descriptors. It also empties
every staging buffer on the ``clk_shd`` side. The credit counters of the
links are kept, because the receivers were not reset. The ``clk_shd`` side
learns of the reset through a synchronizer, so a link still delivers some
beats of older indices, with correct data, after the first ``clk_mem`` edge
that samples ``rst_mem_n`` low. The slice's write reset register rises one
``clk_mem`` cycle after that edge, and the read side makes its last read at
the second ``clk_shd`` edge after that rise, or the third when the
synchronizer resolves one edge late. A beat reaches the receiver three
``clk_shd`` cycles after it is read. The older beats sampled after the reset
edge are therefore those read from three ``clk_shd`` cycles before it to one
``clk_mem`` cycle and two ``clk_shd`` cycles after it, and they include any
beat already on the port at that edge. With clock periods ``T_mem`` and
``T_shd`` they number at most ``5 + ceil(T_mem / T_shd)``, six at the rated
clocks and seven with ``clk_mem`` slowed to 1,428 ps, and one more when the
synchronizer resolves late. After them, a link delivers only data of indices
accepted after the reset. The staging write pointer returns to zero only once
the read side is seen in reset, so no beat of an empty buffer is ever sent.

A reset of ``clk_shd`` alone aborts the deferred pass. The links and their
credits are reset with the receivers. On the memory side the varying
generator and the deferred grants are held, every deferred request already
issued is dropped, and the write side of each staging buffer is reset. The
deferred pass stays held until every slice has dropped all deferred requests
from before the reset. Each slice marks every deferred request inside it as
dropped when its epoch changes, so an epoch that changes twice while a request
waits for the L2 cannot revive it, whatever the L2 latency.
While it is held, a deferred index beat or tile-start packet waits at the
decoder, and the packets behind it wait too. After the hold, deferred index
beats are discarded until the next tile-start packet, from which the deferred
pass resumes. The binning pass continues throughout, except behind a waiting
deferred packet.

A tile-start packet takes effect when it leaves the decoder's input
register, which is the cycle after it is accepted, or later when a packet
ahead of it waits (for room in the vertex queues, for example). One that has
not left when the top's memory side sees ``rst_shd_n`` low through its
synchronizer counts as after the reset, even if it was accepted before
``rst_shd_n`` was asserted, and the deferred pass resumes from it. One that
has left counts as before. The memory side sees the reset by the third
``clk_mem`` edge after the first ``clk_shd`` edge that samples ``rst_shd_n``
low, so every tile-start packet accepted from that edge on counts as after
the reset. Primitive assembly that must know where the pass resumes sends
its tile-start packet from that edge on.

Every deferred pass begins with a tile-start packet. After any reset, deferred
index beats are accepted and discarded until a tile-start packet has been
accepted.

The minimum length of each reset, in cycles of both clocks, is given in the
specification.
