.. ============================================================================
.. r03_clock_gating.rst    Inferred clock gates in synthesis of both levels
.. ============================================================================

================================
Run r03: Clock Gate Inference
================================

1. Cause
========

ASAP7 has no flip-flop with an enable pin, and its flops have only a QN
output. In the first top synthesis (r02) every enabled register therefore
took a flop, an inverter and an AO32 or OA332 multiplexer: 13,000 AO32 and
7,000 OA332 for 22,547 registers. The slice showed the same pattern on a
smaller scale.

2. Fix
======

Synthesis now turns enables shared by four register bits or more into
ICGx1_ASAP7_75t_L clock gates. Synthesis ties the test enable of an inferred
gate low, so the scan swap after the floorplan ties the SE pin of every
inferred gate to ``scan_en``, as the RTL's own gates already are. In shift
mode every gate is then open and every flop is clocked. The slice floorplan
reported:

.. code-block:: text

   scan: 366 clock gates tied to scan_en
   scan: 4414 flops swapped to scan twins, 0 plain flops left

3. Results
==========

The cell counts before and after are listed below. The registers are
unchanged.

=====================  ========  =========  ==========  =============
Level                  Before    After      ICG cells   Registers
=====================  ========  =========  ==========  =============
kyanite_vaf_slice      19,092    16,093     373         4,414
kyanite_vaf            109,151   97,029     1,259       22,547
=====================  ========  =========  ==========  =============

The slice placed at 65% with the gates (core 101.63 by 82.35 um). clk_mem
missed by 18.7 ps (TNS -3,247.8 ps, 477 endpoints), most of it on the reset
port and in the replay queue; clk_shd met with 54.1 ps. The worst path of
all was the clk_shd reset port into its clk_mem synchronizer, whose port
delay of 636 ps counts against the 714 ps bound of the crossing:

.. code-block:: text

   Path Group: path delay
   Startpoint: rst_shd_n (input port clocked by clk_shd)
   Endpoint: u_staging.u_shd_reset_sync.stage_first$_SDFF_PP0_
   -21.7   slack (VIOLATED)

The top is still above its size limit of 96,000 cells. Both levels rest on
RTL that was not complete, so the lane count is not chosen from these
figures.
