.. ============================================================================
.. r11_routed_levels.rst    Both levels routed, and their first sign-off runs
.. ============================================================================

==================================================
Run r11: Both Levels Routed, First Sign-off Runs
==================================================

1. Changes from Run r10
=======================

The slice core was sized for 63% of the routed layout, which made the slice
119.93 by 83.16 um and the top 527.74 by 263.79 um. Every input port got a
buffer, no scan chain ends on a synchronizer's first stage, and each SRAM
clock pin got a leaf buffer of its own. The router's timing aim was set to
Liberty tables without crosstalk. That aim alone did not stop the electrical
repair on global routes, which again inserted 36,956 buffers at the top and
left setup at -466 ps before the setup repair:

.. code-block:: text

   [INFO RSZ-9972] Found 26412 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 36956 buffers in 29826 nets.
   ... 0 | -466.820 | -202854.7 | 2870 | u_memory_side.u_miss_collect.g_queue[4] ...
   [INFO GRT-9012] 21% of the die asks for more than detailed routing can fill

The run was stopped, and the routing stage no longer repairs limits on
global routes. The repair after detailed routing, on extracted wires, covers
them.

2. Results
==========

Both levels then routed with no router marker. The figures below are from
the flow's own reports (slow corner for setup, both corners loaded for hold)
and from the sign-off runs ``build/so_slice3`` (slice, whole run) and
``build/so_top1`` (top, groups logic, timing and layout, at commit ab9e989).

======================  ====================  ====================
Figure                  Slice                 Top
======================  ====================  ====================
clk_mem setup (flow)    +13.9 ps              +10.4 ps
clk_shd setup (flow)    +83.2 ps              +184.9 ps
hold (flow)             +4.6 ps               +5.9 ps
router markers          0                     0
area (flow)             5,914 um2, 62%        95,404 um2, 69%
SLVT share              16.3%                 19.9%
flat timing             setup +10.4 ps, hold +4.8 ps over both levels
======================  ====================  ====================

The slice's whole run failed only on pending rows under which nothing
failed any more. Its bench, gate simulation and coverage passed on the
testbench of commit 71cf869. The own checks on these layouts passed, except
the slice utilization, which measured 61.99% against 63%.

The top's run found four real misses:

.. code-block:: text

   structure   unread_input: axi_rresp[0]
   equiv, rtl  32 of 2576 macro inputs differ: g_slice[7].u_slice/scan_in[0] ...
   electrical  slew/func/FF: 8 pins over; worst u_position_merger.head[17]/SE
               0.3225 ns (at most 0.32)
   electrical  port_buffers: vry7_credit meets logic with no buffer

Bit 0 of the read response is unread by design (EXOKAY counts as OKAY and
DECERR as SLVERR), so it is now allowed with that reason. The slices' scan
inputs are rewired by the stitching, so they are listed with the inserted
scan ports. The scan enable is held by case analysis in the functional mode,
and repair left its net unbuffered past one level, so repair is now told to
buffer it too. A port buffer that repair had taken out is now kept.

The top's clock tree spent skew on timing: its registers lie 200 ps apart
behind a tree of 6 to 13 levels, with the slice pins at 99 to 174 ps. A skew
limit of 60 ps on a copy of the same placement gave a tree whose registers
lie 92.5 ps apart by the timer with derates, and setup after the tree
+5.9 ps against +8.1 ps. Each tree now has a limit of 70 ps.
