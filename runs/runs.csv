run,utc,level,stage,rtl,synth_cells,clk_mem_wns_ps,clk_mem_tns_ps,clk_shd_wns_ps,clk_shd_tns_ps,hold_wns_ps,overflow_tracks,drc,area_um2,utilization_pct,slvt_pct,record
r01a,2026-12-23 22:05,kyanite_vaf_slice,place,early (cache part partial),19020,-83.4,-10394.5,met,0.0,,,,,,,r01_slice_first_placement.rst
r01b,2026-12-23 22:12,kyanite_vaf_slice,place,early (cache part partial),19020,-18.3,-1586.2,met,0.0,,0,,,,17.6,r01_slice_first_placement.rst
r01c,2026-12-23 22:25,kyanite_vaf_slice,place,early (cache part partial),19092,-10.1,-285.8,60.9,0.0,-8.1,0,,5668,65,23.5,r01_slice_first_placement.rst
r02,2026-12-23 22:20,kyanite_vaf,place,early (first compiling top),109151,-335.2,-458258.2,met,0.0,-0.7,congested (38% of die over capacity),,93207,85,15.4,r02_top_first_placement.rst
r03,2026-12-23 22:36,kyanite_vaf_slice,place,early (clock gates inferred),16093,-18.7,-3247.8,54.1,0.0,-8.1,0,,5426,65,23.7,r03_clock_gating.rst
r04a,2026-12-23 22:55,kyanite_vaf_slice,place,22:48 RTL,16660,-4.3,-15.4,72.2,0.0,-8.1,0,,5483,65,22.5,r05_band_height.rst
r04b,2026-12-23 23:08,kyanite_vaf,place,22:48 RTL,96275,-422.3,-984841.9,172.0,0.0,0.3,388578,,91463,86,22.3,r05_band_height.rst
r05a,2026-12-23 23:14,kyanite_vaf_slice,place,22:48 RTL (band 80 um),16660,-13.0,-484.9,74.6,0.0,-8.0,14,,5479,65,21.5,r05_band_height.rst
r05b,2026-12-23 23:17,kyanite_vaf,place,22:48 RTL (band 80 um),96275,-311.8,-797068.9,150.0,0.0,10.4,4689,,92719,74,22.3,r05_band_height.rst
r06a,2026-12-24 00:10,kyanite_vaf_slice,place,complete RTL,16847,35.1,0.0,78.2,0.0,,,,,,,r06_complete_rtl.rst
r06a,2026-12-24 00:10,kyanite_vaf,place,complete RTL,64968,-39.5,-1452.5,220.9,0.0,,990,,,,,r06_complete_rtl.rst
r06b,2026-12-24 00:13,kyanite_vaf_slice,place,complete RTL (output buffers),16847,35.9,0.0,36.0,0.0,-8.1,2,,5516,65,7.9,r06_complete_rtl.rst
r06b,2026-12-24 00:13,kyanite_vaf,place,complete RTL (output buffers),64546,-108.6,-10149.3,269.5,0.0,-7.1,748,,87958,70,22.1,r06_complete_rtl.rst
r07a,2026-12-24 00:29,kyanite_vaf,place,final RTL (clean build),58201,-18.8,-201.0,240.4,0.0,,,,,,,r07_top_pipelined_rtl.rst
r07b,2026-12-24 00:36,kyanite_vaf,place,final RTL,58847,-26.3,-60.4,261.3,0.0,-8.0,759,,87617,69,16.5,r07_top_pipelined_rtl.rst
r08,2026-12-24 00:45,kyanite_vaf,place,8499d40 (channels at 12 um),58847,-90.4,-441.6,258.3,0.0,,,,,,,r08_landing_registers.rst
r09,2026-12-24 00:58,kyanite_vaf_slice,place,8ab811f (reserve of four),16726,33.3,0.0,67.6,0.0,-8.1,5,,5522,65,5.9,r08_landing_registers.rst
r09,2026-12-24 00:58,kyanite_vaf,place,8ab811f (landing registers),57776,-4.3,-5.7,254.9,0.0,-7.4,15055,,87430,69,16.6,r08_landing_registers.rst
r10,2026-12-24 03:41,kyanite_vaf_slice,route,71cf869,16726,19.5,0.0,71.3,0.0,3.9,0,0,5976,70,9.3,r10_first_routing.rst
r10,2026-12-24 04:35,kyanite_vaf,route (stopped),71cf869,57776,-278,,,,,3968,0,,,,r10_first_routing.rst
r11,2026-12-24 04:33,kyanite_vaf_slice,route,ab9e989,16726,13.9,0.0,83.2,0.0,4.6,0,0,5914,62,16.3,r11_routed_levels.rst
r11,2026-12-24 04:41,kyanite_vaf,route,ab9e989,57776,10.4,0.0,184.9,0.0,5.9,0,0,95404,69,19.9,r11_routed_levels.rst
r12,2026-12-24 05:36,kyanite_vaf_slice,route,e1f3755,16726,2.6,0.0,87.2,0.0,5.7,0,0,5913,62,17.6,r12_first_full_signoff.rst
r12,2026-12-24 05:45,kyanite_vaf,route,e1f3755 (walker fix),57849,6.5,0.0,111.5,0.0,7.5,0,0,96003,70,25.3,r12_first_full_signoff.rst
r13,2026-12-24 07:45,kyanite_vaf_slice,route,b8fdb2b (four threads as CI),16726,8.2,0.0,79.9,0.0,12.0,0,0,6084,64,,r12_first_full_signoff.rst
r13,2026-12-24 07:49,kyanite_vaf,route,b8fdb2b (four threads as CI),58360,5.5,0.0,94.1,0.0,12.3,0,0,95827,70,,r12_first_full_signoff.rst
r14,2026-12-24 11:15,kyanite_vaf_slice,route,ca30d76 (four threads as CI),16726,8.2,0.0,79.9,0.0,12.0,0,0,6084,64,,r14_power_grid.rst
r14,2026-12-24 11:30,kyanite_vaf,route,ca30d76 (four threads as CI),58360,15.3,0.0,76.4,0.0,13.0,0,0,95942,70,,r14_power_grid.rst
r15,2026-12-24 16:56,kyanite_vaf_slice,route,3966683 (four threads as CI),16726,11.1,0.0,79.4,0.0,9.6,0,0,6125,63,,r15_scan_enable_and_slice_core.rst
r15,2026-12-24 17:06,kyanite_vaf,route,3966683 (four threads as CI),58106,18.1,0.0,177.7,0.0,12.8,0,0,97742,70,,r15_scan_enable_and_slice_core.rst
r16,2026-12-24 19:56,kyanite_vaf,route,3c4fde4 (four threads as CI),58106,17.9,0.0,177.7,0.0,12.8,0,0,97742,70,,r16_slice_clock_leaves.rst
r17,2026-12-25 00:37,kyanite_vaf_slice,route,2c8cf99 (clean checkout; make signoff; four threads),16726,11.1,0.0,79.4,0.0,9.6,0,0,6125,63,,r17_clean_checkout_signoff.rst
r17,2026-12-25 00:37,kyanite_vaf,route,2c8cf99 (clean checkout; make signoff; four threads),58106,17.9,0.0,177.7,0.0,12.8,0,0,97742,70,,r17_clean_checkout_signoff.rst
r18,2026-12-25 06:43,kyanite_vaf,route,4d4a784 (32 scan chains; four threads as CI),57928,13.7,0.0,149.1,0.0,13.1,0,0,97824,70,19.1,r18_scan_chains.rst
r20a,2026-12-25 06:55,kyanite_vaf,cts,154c66f (idx register region A; four threads),58106,2.9,,,,,,,,,,r20_worst_paths.rst
r20b,2026-12-25 06:42,kyanite_vaf,cts,154c66f (idx registers and port buffers region B; four threads),58106,5.5,,,,,,,,,,r20_worst_paths.rst
r20c,2026-12-25 06:47,kyanite_vaf,cts,154c66f (lane registers region C; four threads),58106,4.0,,,,,,,,,,r20_worst_paths.rst
r19,2026-12-25 07:09,kyanite_vaf,cts,154c66f (present tree on the r17 placement; four threads),58106,11.0,0.0,,,11.7,,,,,,r19_clock_trunk.rst
r19a,2026-12-25 06:38,kyanite_vaf,cts,154c66f (trunk first; four threads),58106,4.0,0.0,,,12.0,,,,,,r19_clock_trunk.rst
r19b,2026-12-25 06:51,kyanite_vaf,cts,154c66f (trunk first; root on the pin net; four threads),58106,4.0,0.0,,,12.0,,,,,,r19_clock_trunk.rst
r19c,2026-12-25 07:10,kyanite_vaf,cts,154c66f (trunk after the trees; four threads),58106,10.7,0.0,,,11.8,,,,,,r19_clock_trunk.rst
r19d,2026-12-25 07:02,kyanite_vaf,cts,154c66f (as r19c with a band root buffer; four threads),58106,0.6,0.0,,,11.8,,,,,,r19_clock_trunk.rst
r19e,2026-12-25 07:06,kyanite_vaf,cts,154c66f (clk_shd trunk only; four threads),58106,2.6,0.0,,,12.0,,,,,,r19_clock_trunk.rst
r19f,2026-12-25 07:18,kyanite_vaf,cts,154c66f (clk_shd trunk fixed; four threads),58106,2.4,0.0,,,12.0,,,,,,r19_clock_trunk.rst
r22,2026-12-25 08:29,kyanite_vaf_slice,route,c160372 (clean checkout; make signoff --release; four threads),16726,11.1,0.0,79.4,0.0,9.6,0,0,6125,63,15.0,r22_release_runs.rst
r22,2026-12-25 08:29,kyanite_vaf,route,c160372 (clean checkout; make signoff --release; four threads),57928,13.7,0.0,149.1,0.0,13.1,0,0,97824,70,19.1,r22_release_runs.rst
r23,2026-12-25 11:07,kyanite_vaf_slice,route,c160372 (clean checkout; make signoff --record; four threads),16726,11.1,0.0,79.4,0.0,9.6,0,0,6125,63,15.0,r23_release_signoff.rst
r23,2026-12-25 11:07,kyanite_vaf,route,c160372 (clean checkout; make signoff --record; four threads),57928,13.7,0.0,149.1,0.0,13.1,0,0,97824,70,19.1,r23_release_signoff.rst
r24,2026-12-25 17:38,kyanite_vaf_slice,route,9021589 (clean checkout; .ci/run in 1705 s; four threads),16726,11.1,0.0,79.4,0.0,9.6,0,0,6125,63,15.0,r24_ci_time.rst
r24,2026-12-25 17:38,kyanite_vaf,route,9021589 (clean checkout; .ci/run in 1705 s; four threads),57928,13.7,0.0,149.1,0.0,13.1,0,0,97824,70,19.1,r24_ci_time.rst
r25,2026-12-25 17:47,kyanite_vaf_slice,route,9021589 (clean checkout; make signoff --release; four threads),16726,11.1,0.0,79.4,0.0,9.6,0,0,6125,63,15.0,r25_release_1_0_1.rst
r25,2026-12-25 17:47,kyanite_vaf,route,9021589 (clean checkout; make signoff --release; four threads),57928,13.7,0.0,149.1,0.0,13.1,0,0,97824,70,19.1,r25_release_1_0_1.rst
r27a,2026-12-25 22:59,kyanite_vaf,route (stopped),7ac0f33 (clean checkout; derate 0.25; four threads),60683,,,,,,,,,,,r27_release_1_1_layout.rst
r27b,2026-12-25 23:40,kyanite_vaf,route,68becbe with derate 0.15 (four threads),60610,19.3,0.0,36.2,0.0,12.4,0,0,106716,77,25.0,r27_release_1_1_layout.rst
r27c,2026-12-25 23:36,kyanite_vaf,route,68becbe with derate 0.15 and density 0.50 (four threads),60610,-24.1,-3563.8,68.3,0.0,12.0,,0,105984,76,,r27_release_1_1_layout.rst
r27d,2026-12-26 00:19,kyanite_vaf,route (stopped),68becbe with derate 0.15 and tree limit 40 ps (four threads),60610,-153.7,-541.1,29.9,0.0,,,,,,,r27_release_1_1_layout.rst
r27e,2026-12-26 00:01,kyanite_vaf,route,68becbe with derate 0.15 and tree limit 55 ps (four threads),60610,-3.9,-3.9,29.1,0.0,12.5,,0,105559,76,,r27_release_1_1_layout.rst
r27f,2026-12-26 02:00,kyanite_vaf,route,34bc683 (miss queue head by explicit select; four threads),,-293.5,-33996.2,34.7,0.0,,,,,,,r27_release_1_1_layout.rst
r27,2026-12-26 00:19,kyanite_vaf_slice,route,654a237 (clean checkout; make signoff --record; four threads),19429,7.8,0.0,87.7,0.0,12.8,0,0,6619,63,17.9,r27_release_1_1_layout.rst
r27,2026-12-26 02:20,kyanite_vaf,route,742b786 (same RTL and flow as 654a237; top rebuilt in the clean build; four threads),60610,19.3,0.0,36.2,0.0,12.4,0,0,106716,77,25.0,r27_release_1_1_layout.rst
r28a,2026-12-26 10:55,kyanite_vaf,route,55933da..e0e4bc1 (release 1.2 RTL; band 62.64 um; four threads),60620,-74.1,-16301.5,72.0,0.0,,27153,180,,,,r28_release_1_2.rst
r28b,2026-12-26 11:18,kyanite_vaf,route,61671e4 (band kept at 64.80 um; four threads),60620,-17.9,-770.4,113.0,0.0,10.0,985,180,,,,r28_release_1_2.rst
r28r,2026-12-26 11:16,kyanite_vaf,route,935b571 (release 1.1 rebuilt on this machine; four threads),60610,19.3,0.0,36.2,0.0,12.4,25136,0,106716,77,22.0,r28_release_1_2.rst
r28c,2026-12-26 11:40,kyanite_vaf,route,r28b with slice rows rounded to nearest (slice 91.53 um; four threads),60620,-222.5,-13811.3,36.8,0.0,10.0,50366,0,106489,77,21.7,r28_release_1_2.rst
r28d,2026-12-26 11:48,kyanite_vaf,route,r28c with tree limit 55 ps at both levels (four threads),60620,-430.1,-11144.6,52.1,0.0,9.7,55595,0,106153,76,22.7,r28_release_1_2.rst
r28e,2026-12-26 11:55,kyanite_vaf,route (stopped),r28b with grid halo 1.5 um (placement moved; four threads),60620,,,,,,83736,,,,,r28_release_1_2.rst
r28f,2026-12-26 11:58,kyanite_vaf,place (stopped),r28b with the via cleanup in the floorplan (placement moved; four threads),60620,-35.9,-36.8,116.3,0.0,,,,,,,r28_release_1_2.rst
r28m,2026-12-26 12:34,kyanite_vaf,route,r28b with tree limit 55 ps at the top (four threads),60620,-33.8,-6402.1,83.2,0.0,6.3,29871,0,106887,77,22.1,r28_release_1_2.rst
r28g,2026-12-26 12:15,kyanite_vaf,eco,r28b with two rounds of the router's repair (all gains; flow figures; eight threads),60620,-12.2,-143.6,40.8,0.0,,,0,,,,r28_release_1_2.rst
r28h,2026-12-26 12:53,kyanite_vaf,eco,r28b with cell sizes on written parasitics with via resistance (sign-off slack; eight threads),60620,-8.8,-60.4,,,7.1,,0,,,,r28_release_1_2.rst
r28i,2026-12-26 12:55,kyanite_vaf,eco,r28h in two rounds with threshold swaps and margin 10 ps (sign-off slack; eight threads),60620,-18.5,-104.6,,,7.1,,0,,,,r28_release_1_2.rst
r28j,2026-12-26 13:02,kyanite_vaf,eco,r28h with a BUFx2 before 72 early clock pins (sign-off slack; six threads),60620,-8.7,-93.6,,,-7.5,,0,,,,r28_release_1_2.rst
r28k,2026-12-26 13:13,kyanite_vaf,eco,r28h with threshold swaps (sign-off slack; six threads),60620,-8.5,-91.9,,,7.1,,0,,,,r28_release_1_2.rst
r28l,2026-12-26 13:13,kyanite_vaf,eco,r28h with threshold swaps and margin 10 ps (sign-off slack; six threads),60620,-67.0,-477.2,,,7.1,,0,,,,r28_release_1_2.rst
r28n,2026-12-26 14:13,kyanite_vaf,eco,r28h with limit repair at 10% margin and fixed placement of unchanged cells (sign-off slack; six threads),60620,-115.9,-10480.0,,,0.8,,0,,,,r28_release_1_2.rst
r28,2026-12-26 13:25,kyanite_vaf_slice,route,cd8a685 (make signoff --record; four threads),19699,5.6,0.0,76.5,0.0,12.1,,0,6698,63,20.3,r28_release_1_2.rst
r28,2026-12-26 13:27,kyanite_vaf,eco,cd8a685 (ECO stage on r28b's route; make signoff --record; four threads),60612,-14.6,-769.3,112.9,0.0,7.3,985,0,105565,76,20.3,r28_release_1_2.rst
r29a,2026-12-26 16:25,kyanite_vaf,route (stopped),519d5b8 via resistance and BUFx12f macro leaves with tree limit 70 ps (four threads),61139,,,,,,77346,,,,,r29_release_1_3.rst
r29b,2026-12-26 16:51,kyanite_vaf,route,r29a with every net routed again after the global-route repairs (four threads),61139,-19.2,-3030.6,,,12.1,,0,,,,r29_release_1_3.rst
r29c,2026-12-26 16:28,kyanite_vaf,route,r29a with the top's tree limit at 40 ps (sign-off +3.8 ps; four threads),60788,4.6,0.0,109.9,0.0,11.7,2738,0,,,21.6,r29_release_1_3.rst
r29d,2026-12-26 17:13,kyanite_vaf,route,r29c with every net routed again (four threads),61089,-24.5,-146.8,,,12.0,1491,0,,,,r29_release_1_3.rst
r29e,2026-12-26 17:13,kyanite_vaf,cts (stopped),r29d with 30 ps of skew on purpose in the tree (no room under 40 ps; four threads),61089,-1.8,-10.0,,,,,,,,,r29_release_1_3.rst
r29f,2026-12-26 17:32,kyanite_vaf,route,r29c with early gates and leaves delayed (four threads),60586,-32.8,-1428.9,,,1.1,,0,,,,r29_release_1_3.rst
r29g,2026-12-26 17:27,kyanite_vaf,eco,r29d with early gates and leaves delayed (sign-off +7.7 ps; four threads),61139,4.2,0.0,61.4,0.0,12.0,1692,0,,,15.8,r29_release_1_3.rst
r29,2026-12-26 17:58,kyanite_vaf_slice,route,cca9789 (make signoff --record; four threads),19699,1.7,0.0,67.3,0.0,12.9,623,0,6653,63,17.0,r29_release_1_3.rst
r29,2026-12-26 18:20,kyanite_vaf,eco,46df67c (ECO stage with clock leaf sizes on the rebuilt top; four threads),61139,1.8,0.0,37.3,0.0,9.7,1692,0,106111,76,15.4,r29_release_1_3.rst
