.. ============================================================================
.. r20_worst_paths.rst    Worst setup paths of the slice and the top
.. ============================================================================

==========================
Run r20: Worst Setup Paths
==========================

1. Layouts and Sessions
=======================

Both paths were read on the layouts that run r17 signed off (commit
2c8cf99, the layouts of runs r15 and r16), at the slow corner in functional
mode with the extracted parasitics of the routed levels. Each level was
timed alone in a router session, and both levels together in the flat
session of ``scripts/flat_timing.tcl``, run as the own checks run it. The
flat session wrote the same slack table as the own checks of run r17 at
this corner and mode (clk_mem setup +17.6 ps, at
``g_slice[4].u_slice/u_cache.u_miss.fill_data_q[12]``).

The top's placement was then rerun from the signed-off floorplan at four
threads, once as committed and once for each trial below, and taken on
through the clock tree stage. The saved floorplan has eight scan ports, so
these runs used the scan stitching of commit 154c66f, before the scan
chains were split into 32; the placement script is the same in both
commits. The unchanged run gave a netlist and DEF equal byte for byte to
the signed-off placement, and the same clk_mem slack after the clock tree
(+11.0 ps).

2. Slice: fill_valid into the Fill Clock Gate
=============================================

2.1 Slice Alone
---------------

The slice's worst setup path at sign-off (+13.1 ps) runs from the
``fill_valid`` pin into the enable of the clock gate of the fill data
register. The port budgets of the slice give the top 500 ps after the mean
clock arrival at the slice's registers and keep 194 ps for the port
buffer, wire and register inside. This endpoint is a clock gate, which
sits ahead of its own two levels of clock buffers, so its clock arrives
115 ps before that mean, and its setup time (43.7 ps) is over twice a
flop's.
Sign-off's report of the path, shortened:

.. code-block:: text

   0.2058 ^ u_cache.set_valid_q[64][1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)   reference
   0.7058 ^ input external delay
   0.7275 ^ input262/Y (BUFx3_ASAP7_75t_SL)
   0.7285 ^ u_cache.u_miss.u_fill_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
   0.8053 ^ u_cache.u_miss.u_fill_gate.u_cell/CLK (ICGx1_ASAP7_75t_L)
  -0.0200    clock uncertainty
  -0.0436    library setup time
   0.0131    slack (MET)

The router's reading of the same path is +11.9 ps. Inside the slice the
path is as short as it can be: the port buffer lies 3 um from the pin and
the gate 15 um further, and the buffer and its wire take 21.0 ps, 0.9 ps of
it wire. Of the 194 ps that the slice keeps, the early gate clock takes
115.3 ps and the gate's setup 43.7 ps.

2.2 Flat
--------

At the top, ``fill_valid`` of each slice comes from the register
``u_memory_side.u_return_router.fill_valid[s]`` of the return router, over
a chain of repeaters through the band. The flat session gives the figures
below for each slice, with the later of the two edges at the pin. The
top's part counts from the late clock arrival at its launching register to
the slice pin. The column against the budget counts from the late clock
arrival at the slice's own reference register, as the slice's budget of
500 ps does.

======  ===========  ===========  =========  ==============  ==========  ===========
Slice   Launch clk   Pin arrival  Top part   Against budget  Flat slack  Flat slack
        (ps)         (ps)         (ps)       (ps of 500)     gate (ps)   register
======  ===========  ===========  =========  ==============  ==========  ===========
0       412.7        707.6        294.9      317.4           +167.8      +166.7
1       412.4        705.3        292.9      318.8           +172.4      +178.1
2       407.6        586.5        178.9      205.4           +299.9      +302.1
3       410.7        535.4        124.7      145.1           +342.4      +348.6
4       409.4        727.1        317.7      336.8           +148.0      +156.6
5       409.0        768.2        359.2      375.0           +119.2      +127.7
6       405.9        592.8        186.9      201.4           +288.7      +293.4
7       408.2        629.5        221.3      237.4           +261.5      +269.4
======  ===========  ===========  =========  ==============  ==========  ===========

The worst of them, into slice 5 of the north row, uses half of the cycle at
the top (359.2 of 714 ps: clock to output 72.9 ps, six repeaters and their
wires 286.4 ps):

.. code-block:: text

   409.00 ^ u_memory_side.u_return_router.fill_valid[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   481.88 v u_memory_side.u_return_router.fill_valid[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   768.23 ^ rebuffer2574/Y (INVx1_ASAP7_75t_SL)
   794.06 ^ g_slice[5].u_slice/input262/Y (BUFx3_ASAP7_75t_SL)
   794.98 ^ g_slice[5].u_slice/u_cache.u_miss.u_fill_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
   969.59 ^ g_slice[5].u_slice/u_cache.u_miss.u_fill_gate.u_cell/CLK (ICGx1_ASAP7_75t_L)
   914.14    data required time
   119.16    slack (MET)

2.3 Conclusion
--------------

The budget holds at the flat level. The slice's constraints say that every
input meets a register, which is not exact for ``fill_valid``, but the
slice's own sign-off times the clock gate against the same 500 ps, so a
top that used its whole share would still leave the gate +11.9 ps. The top
uses at most 375.0 of those 500 ps, and the flat slack of the path is
+119.2 ps or more in every slice. A registered fill notice would therefore
mend no shortfall, and the RTL was left as it is.

3. Top: idx_data[64] into the Decoder's Input Register
======================================================

3.1 The Path
------------

The top's worst setup path at sign-off (+20.3 ps; the router reads +16.1
ps) runs from ``idx_data[64]`` through the lane slice decode and the skid
multiplexer into ``u_decoder.input_q[154]``, a bit of lane 2's one-hot
slice. Its port budget is 285 ps after the mean register clock. The
router's reading on the routed top splits the 301.6 ps from the pin to the
register as listed below.

========================================================  ==========  ==========
Part, with the wire into it                               Cells (ps)  Wire (ps)
========================================================  ==========  ==========
Port buffer ``input355`` (BUFx3)                          27.0        0.2
Hold buffers ``hold44392``, ``hold77940``, ``hold77941``  84.2        3.2
Repeater ``rebuffer38377`` (fanout 5)                     35.8        0.1
Hold buffer ``hold44183``                                 42.4        6.0
Decode, skid multiplexer and the register's D pin         101.5       1.4
Total                                                     290.9       10.8
========================================================  ==========  ==========

The wires take 10.8 ps. The register lies 100.6 um (Manhattan) from its
pin, with the pin at x = 224.7 um and the register at 145.3, 21.5 um, and
the lane slice registers as a group sit toward the varying walkers that
they feed. The mean and largest distances from each register to the pin
that feeds it are given below, in um; they are the same in the placed and
the routed top.

================  ===========  ==========  ==========
Register          Kind, count  Data        Lane slice
================  ===========  ==========  ==========
``input_q``       30 / 34      54 / 100    106 / 124
``skid_q``        23 / 24      24 / 32     80 / 95
================  ===========  ==========  ==========

3.2 Cause
---------

The path is long because of hold buffers, not wire. The idx ports carry a
minimum delay of 0 ps from the reference register, whose clock the input
and skid registers share in time (``input_q[154]`` at 413.2 ps late
against 413.4 ps at the slow corner). A setup check takes the reference
late and the capturing register early, and a hold check the other way
round, so the derates open a window on about 400 ps of clock tree that the
port's path has to cover:

==========  ===============  =====================  =====================
Corner      Reference (ps)   ``input_q`` (ps)       ``skid_q`` (ps)
==========  ===============  =====================  =====================
Slow        413.4 late       350.4 to 358.5 early   352.3 to 358.3 early
Fast        209.6 early      237.2 to 247.1 late    239.6 to 247.4 late
==========  ===============  =====================  =====================

At the fast corner ``skid_q[149]`` captures at 247.4 ps, so with 8 ps of
uncertainty, 3.7 ps of hold time and the flow's hold margin of 12 ps an
idx bit needs up to 61.5 ps of path. On ``idx_data[64]`` hold repair put
that delay on the trunk that the bit shares between the decode of the skid
register and the decode and multiplexer of the input register, where the
same buffers take about twice their fast delay at the slow corner. The
routed top holds 1,528 hold buffers among the 1,959 cells between the idx
pins and the registers that they reach.
At the slow corner the same window takes 55 to 63 ps from the setup
budget. After the clock tree the idx bits kept 16.5 ps or more of hold
slack at the fast corner, with 893 hold buffers in that cone. The routing
stage added 635 more (two of them on ``idx_data[64]``), and on the routed
top the idx bits keep 33.6 ps or more, about 20 ps more than the margin
asks.

3.3 Trial: Landing Region
-------------------------

A placement region that holds the 328 input and skid registers in a box of
48 by 20 um over the idx pins was tried in three forms: the registers alone
(A), the registers with the idx port buffers (B), and the 64 lane slice
registers alone in a box of 78 by 30 um (C). Global placement kept the
other cells out of the box, so in trial A the port buffer of
``idx_data[64]`` moved to its top edge. The table below compares the
trials with the committed placement. The slacks after the clock tree come
from a session with both repair corners, as the stage reports them, and
those at placement from a session with ideal clocks.

===========================================  ==========  =========  =========  ==========
Figure                                       Committed   A          B          C
===========================================  ==========  =========  =========  ==========
``input_q`` to its pin, mean (um)            63.4        28.3       31.4       70.5
``skid_q`` to its pin, mean (um)             35.1        23.3       24.6       46.2
idx_data[64] at ``input_q[154]``, placed     477.7 ps    455.5 ps   441.2 ps   449.4 ps
Worst idx path, placed                       +95.1 ps    above 100  above 100  above 100
clk_mem setup, placed                        +7.2 ps     -32.8 ps   -28.0 ps   -289.2 ps
Worst idx path after the clock tree          +11.0 ps    +10.6 ps   +5.5 ps    +8.1 ps
clk_mem setup after the clock tree           +11.0 ps    +2.9 ps    +5.5 ps    +4.0 ps
Hold buffers, idx_data[64] to its register   2           6          3          5
Hold buffers after the idx pins (all)        893         1,001      1,053      879
===========================================  ==========  =========  =========  ==========

Closer registers shorten the minimum paths as much as the maximum ones, so
hold repair puts the delay back, and the idx paths come out no better after
the clock tree. Each region also cost the placement 35 to 296 ps of clk_mem
slack elsewhere, worst on the fill data buses into the north row, and after
the clock tree trial A lost most on the paths from the input register to
the varying walk's descriptor registers. No region was committed.

3.4 Conclusion
--------------

The input and skid registers stand 35 to 63 um (mean) from their pins, but
the wire accounts for 10.8 of the path's 301.6 ps, and moving the registers
closer did not shorten the path after the clock tree. The path is set by the hold buffers against the
idx ports' minimum budget (126.5 ps) and by the decode and skid multiplexer
ahead of the input register (101.5 ps). Shortening it needs either a
minimum budget for the idx ports that counts the sender's clock to output,
or an input register with no logic ahead of it, which would change the
interface or the RTL. Neither was tried.

4. Not Checked
==============

No trial was routed, so the routed figures of section 3 are those of the
signed-off top only. Setup was read at the slow corner and hold at the fast
one; the typical corner and the shift mode were not read. A session with the slow corner
alone reads the idx paths of the trials up to 8.7 ps apart from one with
both corners (trial B), because each picks its own reference register for
the port budgets; on the committed placement the two agree within 0.1 ps.
