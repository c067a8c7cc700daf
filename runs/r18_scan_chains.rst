.. ============================================================================
.. r18_scan_chains.rst    Top scan chains of production length
.. ============================================================================

=============================================
Run r18: Top Scan Chains of Production Length
=============================================

1. Cause
========

The top had eight chains. Each of its six ``clk_mem`` chains held 2,775 of
the top's own flops and four slice chains of 1,444, 8,551 flops in all, so
one pattern load took 8,551 shift cycles (42.8 us at 200 MHz), while the two
``clk_shd`` chains of 1,212 and 1,213 flops idled for six sevenths of it.
Production test wants chains of at most 2,000 flops, one clock to a chain,
and the chains of one clock within 10% of each other in length.

2. Fix
======

The slice keeps its four chains (1,444 flops on each of three ``clk_mem``
chains, 172 on ``clk_shd``), so its layout is that of run r15, byte for
byte. At the top, ``scan_in`` and ``scan_out`` widen from 8 to 32 bits in the
RTL (a port change only) and get a pin group of their own at 0.586 to 0.599
of the south edge, which 64 pins at the minimum pitch need. Each of the 24
``clk_mem`` slice chains sits in the middle of one of the top's chains 0 to
23, and the top's own flops fill every chain of a clock to an equal share of
that clock's flops. The slice's placement writes its chain lengths to
``scan_chains.csv``, which the top's stitching reads.

========  =======  ================================  =============  =============
Chains    Clock    Content                           Before         After
========  =======  ================================  =============  =============
0-23      clk_mem  266 or 267 top flops, 1 slice     8,551 (0-5)    1,710 or 1,711
24-29     clk_mem  1,710 or 1,711 top flops          none           1,710 or 1,711
30-31     clk_shd  524 or 525 top flops, 4 slice     1,212, 1,213   1,212, 1,213
========  =======  ================================  =============  =============

A pattern load now takes 1,711 shift cycles (8.6 us at 200 MHz). The
floorplan check (``make check``) and the shift check (``make
check-scan-shift``) fail a chain over 2,000 flops, a clock whose chains
differ by more than 10%, or a chain that ends on a synchronizer's first
stage. With the slice's middle chain entered as 1,900 flops in the table
that the top's check reads, the floorplan check failed as it should:

.. code-block:: text

   check_floorplan: FAIL scan_chain_length: longest chain 2167 flops, limit 2000
   check_floorplan: FAIL scan_chain_spread: length spread by clock clk_mem 26.7%, clk_shd 0.1%, limit 10.0%

The flat timing sessions now also write the worst setup and hold slack
through each of the 64 slice ``scan_in`` and ``scan_out`` pins in shift mode,
and the flat judge fails on a missing pin or a negative slack (seen to fail
on a table with one hold slack set to -3 ps).

3. Results
==========

The top was rebuilt from synthesis at four threads, as CI builds it. Its
synthesis gave 57,928 cells against 58,106 at run r15, with the same 17,699
registers. Placement read -93.5 ps on two return-router paths to slices 3
and 7 (a weak inverter that drives 19.9 fF), which the clock tree stage's
repair closed.

=====================================  ==============  ==============
Figure (top, flow, four threads)       Run r16         Run r18
=====================================  ==============  ==============
clk_mem setup after placement          +7.2 ps         -93.5 ps
clk_mem setup after the clock tree     +11.0 ps        +9.9 ps
clk_mem setup after global route       -142.0 ps       +7.1 ps
clk_mem setup, final                   +17.9 ps        +13.7 ps
clk_shd setup, final                   +177.7 ps       +149.1 ps
Hold, final                            +12.8 ps        +13.1 ps
Router markers                         0               0
Area (design)                          97,742 um2      97,824 um2
Die                                    140,670 um2     140,670 um2
=====================================  ==============  ==============

``make own-checks`` passed every check on these layouts:

.. code-block:: text

   flat_timing PASS: worst setup 12.1 ps (slow func clk_mem); worst hold 12.4 ps (fast func clk_mem)
   flat_timing: slow shift slice scan pins: 64, worst setup 4300.5 ps, worst hold 53.6 ps
   flat_timing: fast shift slice scan pins: 64, worst setup 4563.0 ps, worst hold 35.2 ps
   clock_skew: slow clk_shd   2441 sinks  arrival    299.9 to    347.9 ps  skew    48.1 ps  limit 60 ps
   clock_skew: slow clk_mem  51362 sinks  arrival    352.7 to    410.6 ps  skew    57.9 ps  limit 60 ps
   scan_shift PASS kyanite_vaf: 32 chains of 1710, 1710, ... 1711, 1212, 1213 flops shift exactly their length
   vt_share PASS kyanite_vaf: SLVT 21409 of 112285 standard cells (19.1%), limit 35%

The flat clk_mem skew rose from 55.0 to 57.9 ps, 2.1 ps below the limit,
and flat setup fell from +17.6 to +12.1 ps (worst at ``pos_data[154]``). The
equivalence of the routed top with its RTL passed (``make equiv``, 40 s).

4. Sign-off
===========

``signoff run signoff/kyanite_vaf.toml --only slack,electrical -j 4`` on
this top took 20 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.714 setup_slack_ns=0.0196 hold_slack_ns=0.013072

Setup at SS is +19.6 ps and hold at FF +13.1 ps, against +20.3 and +12.3 ps
at run r16.

The shift paths across the slice boundary are timed at both corners by the
flat timing sessions, through the slices' own netlists, as the table of the
64 slice scan pins above shows. The top's sign-off run times the slices by
their Liberty views, which carry setup and hold arcs on the slice's
``scan_in`` pins and delay arcs on its ``scan_out`` pins, so its shift mode
contains these paths as well. Its reports list only each clock's worst
paths, none of which crosses a slice scan pin, so this record shows the
slack of those paths from the flat sessions only. The scan enable is held
by case analysis in both modes and is timed by neither.
