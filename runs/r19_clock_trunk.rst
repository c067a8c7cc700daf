.. ============================================================================
.. r19_clock_trunk.rst    Balanced clock trunk to the slice pins
.. ============================================================================

==================================
Run r19: Clock Trunk to the Slices
==================================

1. Design
=========

The top's clk_mem tree reaches the eight slice clock pins through the tree
builder's own branches, and the pins are reached at different times. This run
gave them a trunk of their own. The clk_mem pin sits in the middle of the
south edge (x = 265.3 um). The slice clk_mem pins lie on the slices' south
edges at x = 62.6, 195.2, 327.8 and 460.5 um, on the band's top edge
(y = 79.9 um) for the south row and in the channel between the rows
(y = 175.0 um) for the north row. The pins are mirror images about
x = 261.5 um, so an H-shaped trunk is balanced along x. The north row lies
95 um further from the clk_mem pin, and the middle column channel that leads
there has no rows for a buffer.

Below a BUFx12f root beside the clk_mem pin, a node on the axis just below
each pin row drives one node at the midpoint of each pair of pins, and that
node drives both pins over 66 um. The nodes were placed with insert_buffer by
their load pins, their nets were made clock nets, and cells and nets were
marked dont_touch. Every node is a BUFx12f but the south row's, which is a
BUFx12. The north row's node hangs 95 um further along the root's net, and
the slower cell makes up for it. On the trunk alone the pins spread over
2.3 ps with the BUFx12 and over 12.9 ps with a BUFx12f (29 cell choices
tried, flow estimate, slow corner). Larger cells (BUFx16f, BUFx24) made no
pin earlier.

The trunk was joined to the band's tree in the four ways listed below. Each
run was otherwise the clock tree stage as it stands.

====  ========================================================================
Run   Joining
====  ========================================================================
A     Trunk first. Its root sits on the clk_mem net beside the band's sinks,
      and the tree builder then builds the band's tree and balances it
      against the trunk and the slices' timing views. The builder put its
      root buffer ahead of the trunk.
B     As A, with the trunk's root moved back onto the clk_mem pin's net after
      the trees were built.
C     Trunk after the trees. The band's tree is built as now, with the slice
      pins among its sinks. The builder's ten buffers that served only the
      slice pins are then removed, and the pins are put on the trunk, rooted
      on the clk_mem pin's net.
D     As C, with one BUFx12f ahead of the band's root, which brings the
      band's registers to within 8 ps of their present latency.
====  ========================================================================

Runs A and B also gave clk_shd a trunk of the same shape.

2. Placement and Method
=======================

Every run starts from the placed top of the clean build at commit 154c66f,
with eight scan chains and that commit's top constraints. On that build's
final layout the own skew check reads 55.0 ps, as in run r16. The slice is the
same build's routed slice, with its views, netlist and extracted parasitics.
Commit 4d4a784 has since stitched the top's scan into 32 chains, which moves
the final placement a little. None of these runs was repeated on that
placement.

The clock tree stage ran at four threads with the slow and fast corners. The
flat figures come from the own flat timing sessions of both levels in
functional mode at the slow and fast corners. The top's parasitics are the
router's placement estimate after the clock tree and its global route
estimate after global routing, and the slice's are its extracted ones.
Insertion delay is the flat arrival range of the 51,362 clk_mem sinks at the
slow corner. Flow figures (WNS, worst hold, pin arrivals) are the router's
own, late arrivals with the 5% derate.

3. Present Tree
===============

To see what sets the insertion delay, the band's trees were also built with
the slice pins taken off both clocks. The table gives the late arrival at
the top's own registers from the tenth percentile to the latest (flow
estimate, slow corner).

=======  ====================  ====================
Clock    Present tree          Band alone
=======  ====================  ====================
clk_mem  416.2 to 433.3 ps     259.4 to 280.1 ps
clk_shd  379.0 to 387.4 ps     235.0 to 237.5 ps
=======  ====================  ====================

The band's trees are thus delayed by more than 100 ps to meet the slices,
and the slices set the insertion delay. A slice spreads its clk_mem sinks
over about 44 ps from its earliest register to its latest macro pin, on top
of the arrival at its pin. The present tree reaches the slice pins in 190.3
to 205.5 ps, the farthest pins last (slices 4 and 7, about 375 um from the
clk_mem pin).

4. Results at the Clock Tree
============================

The results at the clock tree stage are listed below against the present
tree on the same placement. Runs E and F build the clk_mem tree as now and
add only a clk_shd trunk, whose cells were left free in run E and fixed after
legalization in run F. Hold is the worst over both clocks and corners.

=======  ======  =================  ======  =====  ======  =====  =====
Run      Flat    Flat insertion     Pin     WNS    Setup   Hold   Hold
         skew    (ps)               spread  flow   flat    flow   flat
         (ps)                       (ps)    (ps)   (ps)    (ps)   (ps)
=======  ======  =================  ======  =====  ======  =====  =====
Present  58.9    350.9 to 409.7     15.2    +11.0  +21.7   +11.7  -1.4
A        56.1    362.6 to 418.8     2.3     +4.0   +1.3    +12.0  -1.5
B        45.7    361.3 to 407.1     2.3     +4.0   +13.9   +12.0  +0.8
C        49.2    357.7 to 406.9     2.3     +10.7  +10.1   +11.8  +1.6
D        45.8    361.4 to 407.2     2.2     +0.6   +8.4    +11.8  +1.6
E        58.6    352.0 to 410.7     16.6    +2.6   +6.2    +12.0  +8.0
F        58.7    351.8 to 410.5     16.6    +2.4   +7.2    +12.0  +3.6
=======  ======  =================  ======  =====  ======  =====  =====

Setup TNS was zero in every run at this stage. The own skew check read the
present tree and run C as follows:

.. code-block:: text

   clock_skew: slow clk_mem  51362 sinks  arrival    350.9 to    409.7 ps  skew    58.9 ps  limit 60 ps
   clock_skew: slow clk_mem  51362 sinks  arrival    357.7 to    406.9 ps  skew    49.2 ps  limit 60 ps

The trunk brings the slice pins within 2.3 ps of each other in every run,
but it cannot bring them earlier. On its own its north pins arrive 198 to
201 ps after the clk_mem pin, and the present tree reaches the same pins at
205 ps including its root buffer. Balanced pins therefore arrive when the
present tree's latest pins do, and the latest flat sink stays at 406.9 to
418.8 ps against 409.7 ps. The flat skew falls to 45.7 to 49.2 ps only where
the band's registers land inside the slices' window.

Where the band lands is the tree builder's choice. In run A it put the
band's registers about 20 ps below the middle of the slices' window, and the
flat skew stayed at 56.1 ps. In run C the band's shared upper levels lost the
load of the slice branches, and its registers came 24 ps earlier than now.
The port budgets count from the mean clock arrival, which the slices' 34,712
sinks dominate, so a band that comes early in the slices' window loses setup
on the input ports:

.. code-block:: text

   flat_timing: slow func  setup clk_mem WNS       10.1 ps  TNS          0.0 ps       0 failing  u_decoder.input_q[146]$_DFFE_PP_/D

Runs E and F show how far setup moves at this stage with the clk_mem tree
built as now, by about 8 ps in the flow and 15 ps flat. The setup
differences in the table are of that size.

5. Results at Global Route
==========================

Run C was taken through global routing and its repair, up to the routing
stage's second global route, beside the present tree. Run F went the same way
and shows how much the figures move with the clk_mem tree built as now. The
slice spread is the range of the eight slices' earliest register arrivals.

==============================  ===================  ===================  ===================
Figure (slow corner)            Present              C                    F
==============================  ===================  ===================  ===================
Flat clk_mem skew               77.3 ps              69.6 ps              70.7 ps
Flat insertion                  366.6 to 443.8 ps    371.8 to 441.3 ps    369.4 to 440.1 ps
Slice spread                    28.2 ps              14.3 ps              24.2 ps
Band registers (flat)           402.9 to 443.8 ps    371.8 to 411.2 ps    411.0 to 440.1 ps
WNS, TNS (flow)                 -142.0, -453.9 ps    -174.0, -883.2 ps    -42.5, -69.3 ps
Worst setup (flat)              -140.8 ps            -176.0 ps            -42.8 ps
Worst hold (flow, flat)         +12.0, -9.1 ps       +11.8, -2.3 ps       +12.0, -4.5 ps
Flat clk_shd skew               55.7 ps              64.8 ps              66.8 ps
==============================  ===================  ===================  ===================

The present tree's flow figures match the clean build's own global route
report (clk_mem WNS -142.0 ps, TNS -453.9 ps, six failing endpoints). These
are u_position_merger entries, which the repair after detailed routing closes
(+17.9 ps in run r16). The trunk keeps the slice pins closer at this stage
too, but the band comes earlier in their window, and those merger paths, which
run from the slices into the band, lose 32 to 35 ps. With the clk_mem tree
built as now, run F's WNS lay 100 ps above the present run's, so the setup
figures at this stage decide little. The flat hold misses are on clk_shd,
whose tree is the same in the present run and in run C.

6. clk_shd
==========

The present clk_shd tree reads 312.8 to 363.8 ps flat at the clock tree
(51.0 ps of skew), 348.3 to 404.0 ps at global route (55.7 ps) and 305.5 to
359.5 ps on the clean build's final layout (54.0 ps, own skew check). The
latest sink is the top's own register u_reset.slice_shd_q[6], the earliest
a register of slice 3. The slice pins are reached in 243.4 to 257.9 ps over
seven levels, and the band's registers (350.2 to 363.8 ps flat) lie at and
above the slices' latest macro pins (347.1 to 361.1 ps). The band alone
would reach its registers in about 236 ps (flow estimate).

A clk_shd trunk of the same shape brings the slice pins within 4 ps of each
other at 230 to 234 ps, and the slices' sinks 10 to 20 ps earlier. In run A
the builder put the band's clk_shd registers level with the slices' latest
macro pins, and the flat reading was 299.9 to 340.4 ps (40.5 ps). In run F it
put them 16 ps above, and the reading was 299.4 to 354.0 ps (54.7 ps), and
66.8 ps at global route. In run B, whose trunk root was moved onto the clk_shd
pin's net after the trees, the slices came 12 ps earlier still and the
reading was 55.6 ps. In run E the trunk's cells were not fixed, and
legalization pushed the north row's node 27 um and a pair node 18 um along the
row channel, and its pins spread over 22 ps. A trunk lowers clk_shd's
insertion delay by 10 to 23 ps, but it lowers the skew only with its cells
fixed before the trees are built and with the band's clk_shd registers put
inside the slices' window on purpose, which the builder does not do by itself.

7. Decision
===========

The present tree is kept, and the flow is unchanged. The trunk balances the
slice pins and lowers the clk_mem skew, to between 45.7 and 56.1 ps against
58.9 ps at the clock tree and to 69.6 ps against 77.3 ps at global route.
It does not lower the insertion delay. Its latest sink lies at 406.9 to
418.8 ps against 409.7 ps and its earliest at 357.7 to 362.6 ps against
350.9 ps. Setup was also lower than the present tree's in every run, though
mostly by no more than runs E and F moved without a trunk. A lower insertion
delay needs the north row's outer pins reached sooner than the 205 ps of the
present tree, which no trunk tried here achieved from a clk_mem pin on the
south edge.

8. Not Checked
==============

No trunk layout was routed in detail, extracted or signed off, and the routing
stage's resize of late slice leaves was not run on one. Nothing was run on the
32-chain placement. The setup and skew figures before detailed routing move
between runs by up to 15 ps (flat setup at the clock tree) and 100 ps (WNS at
global route) with the clk_mem tree built as now, so single runs decide little
below that. The trial scripts were not committed.