.. ============================================================================
.. r12_first_full_signoff.rst    First whole sign-off runs of both levels
.. ============================================================================

==============================================
Run r12: First Whole Sign-off Runs
==============================================

1. Layouts
==========

Run r12 rebuilt both levels at commit e1f3755 with eight threads, after the
varying walker fault (commit cd82975) and with a skew limit of 70 ps on each
clock tree, port buffers kept, the scan enable buffered by repair, and the
slice core sized with a cell growth of 1.21. The flow's own reports are
listed below.

======================  ====================  ====================
Figure (flow report)    Slice                 Top
======================  ====================  ====================
clk_mem setup, SS       +2.6 ps               +6.5 ps
clk_shd setup, SS       +87.2 ps              +111.5 ps
hold, FF                +5.7 ps               +7.5 ps
router markers          0                     0
area                    5,913 um2             96,003 um2
outline                 core 117.50 x 80.73   526.66 x 263.25 um
======================  ====================  ====================

``make own-checks`` passed every check on these layouts: flat timing of the
top with its eight slices at setup +6.5 ps and hold +5.7 ps, clock skew
across the hierarchy of 57.4 ps on clk_mem and 42.0 ps on clk_shd at the
slow corner (limit 60 ps), every scan chain shifting exactly its length
(slice 1,444, 1,444, 1,444 and 172 flops, top 8,551 six times, 1,212 and
1,213), no control output unknown after a reset from X at either level,
SLVT 17.6% in the slice and 25.3% at the top, slice utilization 62.34% and
channels of 9.99 to 11.66 um.

2. Slice
========

The whole run ``signoff run signoff/kyanite_vaf_slice.toml --record`` at
commit 0a6afd3 took 43 minutes and passed 26 checks, DRC, LVS, equivalence,
gate simulation, coverage, IR drop (0.72%) and power (50.9 mW, of which
44.7 mW are the macros) among them. It failed two:

.. code-block:: text

   slack    hold/func/FF: -0.001737 ns (at least 0), scan_in[1] to
            u_unpack.g_lane[2].u_convert.fraction_q[16]$_DFF_P_/SI;
            1 of 9906 endpoints miss
   mutants  all: 60 % (at least 85), 18 of 30 caught
            control: 65 % (at least 70), 13 of 20 caught

The flow had timed the same hold path at +5.7 ps. Sign-off references the
port budgets to its own mean clock arrival, which at the fast corner lay
8.7 ps earlier (91.0 against 99.7 ps), so the path lost 7.4 ps. The hold
margin of the repair after the tree and after routing is now 12 ps.

The slice's own mutant draw mutates every slice copy at once and draws other
changes than the top's draw, which passes (29 of 30, control 17 of 20).
Its survivors are in the cache's pending and valid bits, the replay queue,
the kept lines and the staging pointer synchronizers; they stand in
``signoff/pending`` until the testbench catches them.

3. Top
======

The whole run ``signoff run signoff/kyanite_vaf.toml --record`` at commit
0a6afd3 passed structure, placement, grid, LVS, crossings, bench and
coverage in its first 40 minutes, and failed these:

.. code-block:: text

   equiv, rtl  [[inserted]] ports: kyanite_vaf_slice/scan_in* matches no port
               of the final netlist
   slack       setup/func/SS: -0.001965 ns (at least 0),
               g_slice[7].u_slice/res_data[35] to
               u_position_merger.g_result[7].u_fifo.entry_q[163]$_DFFE_PP_/D;
               3 of 39672 endpoints miss
   electrical  slew/func/SS: 66 pins over; worst
               u_position_generator.u_walk.last_q$_DFFE_PP_/SE 0.3839 ns (at most 0.32)
   electrical  port_buffers: pos_ready meets logic with no buffer

An inserted port list takes only the top's own ports, so the slices' scan
inputs are now held low in the comparison, as the RTL ties them; a separate
run of equivalence and the RTL check then passed (``build/so_top_eq``). The
flow had timed the failing setup path at +6.5 ps, so the setup margin of the
repair after routing is now 15 ps. The routed repair had left the scan
enable's net slow, since case analysis holds it, and it is now told to
buffer that net too. Timing repair had folded the buffer of ``pos_ready``
into a rebuilt OR2 although the router was told to keep port buffers, so
the port buffers are now marked as not to be touched.

The remaining checks of this run are recorded in section 4 as they end.
