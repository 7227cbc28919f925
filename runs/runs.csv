run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01_trial_synthesis_lanes8,2026-12-22,dcu_slice,synthesis,-268.5,-58554.0,,,,27276.4,60937,"LANES = 8 chosen. 18161 flops. Slack before repair with ideal clocks, area as synthesis reports it. Estimated placed miss 14 ps."
01_trial_synthesis_lanes4,2026-12-22,dcu_slice,synthesis,,,,,,,,LANES = 4. Cell count not recorded.
01_slice_synthesis_current,2026-12-22,dcu_slice,synthesis,,,,,,27994.9,63715,Current RTL at LANES = 8. 20581 flops. Estimated placed slack +1 ps.
02_slice_place_first,2026-12-22,dcu_slice,placement,-285,,,,,,,Worst paths from the lockup latches to scan_out against the rising edge. Report not kept.
02_slice_place,2026-12-22,dcu_slice,placement,18.3,0.0,0.2,,,46916.6,67762,"Falling-edge scan_out budget, stream pins between the staging columns, SLVT in repair, soft keep-outs at SRAM pin edges. Die 158.5 x 295.9 um, utilization 66.0%, SLVT 5.8%. Area is the die."
02_slice_place_current,2026-12-22,dcu_slice,placement,28.7,0.0,2.4,,,48249.8,70227,"Current RTL. Die 160.7 x 300.2 um, utilization 66.0%, SLVT 3.7%, chains of 857 to 858. Area is the die."
03_top_synthesis_first,2026-12-22,dcu_top,synthesis,,,,,,,38562,Slices as abstracts of the trial netlist. 14096 flops. Estimate 28000 cells.
03_top_place_first,2026-12-22,dcu_top,placement,-87.2,-617.0,1.6,,,269335.8,50372,"Die 779.3 x 345.6 um (2.25:1). Fails at scan_out[96], scan_in[100], bist_abort to u_slice0, output-buffer sideband and a counter carry. SLVT 13.5%. Max-slew violations, count not recorded. Area is the die."
03_top_global_route_first,2026-12-22,dcu_top,global route,-30.7,-141.8,0.8,0,,269335.8,50372,Trial global route after the first placement. Setup and hold with its parasitics. Area is the die.
03_top_synthesis_fixed,2026-12-22,dcu_top,synthesis,,,,,,,41325,"RTL fixes of the first placement, slices as abstracts of the current RTL. 15059 flops."
03_top_place_fixed,2026-12-22,dcu_top,placement,-20.3,-20.3,-3.2,,,275725.8,52789,Die 788.0 x 349.9 um (2.25:1). Fails at result_valid only. Hold miss from scan_in[99]. SLVT 12.7%. 6 max-slew violations. Area is the die.
03_top_global_route_fixed,2026-12-22,dcu_top,global route,23.1,0.0,-3.2,0,,275725.8,52789,"Trial global route after the second placement. 22 max-slew violations, the worst at the slices' test_mode pins. Area is the die."
03_top_place_link_reset,2026-12-22,dcu_top,placement,37.4,0.0,-3.0,,,275725.8,52395,Output link reset synchronizer moved beside the result_valid pin. SLVT 12.4%. 5 max-slew violations. Area is the die.
03_top_global_route_link_reset,2026-12-22,dcu_top,global route,-11.8,-11.8,-3.0,0,,275725.8,52395,"Trial global route after the third placement. Fails inside the upstream skid buffer of stop 2. 31 max-slew violations, up to 4.1 ns on the test_mode net. Area is the die."
04_bench_first,2026-12-22,dcu_top,bench,,,,,,,,"reset_core 7 errors, reset_reg 3, reset_tap 12, tap_bist 1. Handshake outputs one edge late."
04_bench_top,2026-12-22,dcu_top,bench,,,,,,,,"11 runs pass. results_per_kcycle 3968, peak_records_per_kcycle 32000. Lines 99.3%, branches 96.2%. Mutant check could not run."
04_bench_slice,2026-12-22,dcu_slice,bench,,,,,,,,"12 runs pass. Lines 100%, branches 99.3%. Mutants 25 of 30 caught (83.3% against 85%), failing."
04_bench_top_committed,2026-12-22,dcu_top,bench,,,,,,,,"12 runs pass on the committed RTL, stalls seed 2 included. results_per_kcycle 3968, peak_records_per_kcycle 32000. Coverage and mutants not run."
05_check_slice,2026-12-22,dcu_slice,floorplan check,,,,,,48249.8,,"Placed DEF of the current RTL. 41 passed, 0 failed. Area is the die."
05_check_top_first,2026-12-22,dcu_top,floorplan check,,,,,,269335.8,,"Placed DEF of the first top placement. 38 passed, 0 failed. Outline 2.25:1, channels 9.94 um. Area is the die."
05_check_top_fixed,2026-12-22,dcu_top,floorplan check,,,,,,275725.8,,"Placed DEF of the second top placement. 38 passed, 0 failed. Outline 2.25:1, channels 9.94 um, chains of 1872. Area is the die."
05_check_r90,2026-12-22,dcu_slice,floorplan check,,,,,,46916.6,,"Slice DEF with u_staging_a.g_bank[0].u_high at R90. 39 passed, 2 failed (orientation, keep-out). Area is the die."
06_slice_route_first,2026-12-22,dcu_slice,route,15.3,0.0,11.0,0,12,48249.8,79515,"Stacked staging SRAMs: 12 M4 markers at the upper SRAM's lowest pin. Utilization 67.7%. Area is the die."
06_slice_route,2026-12-22,dcu_slice,route,15.6,0.0,12.8,0,0,48205.0,80678,"Staging SRAMs 2.16 um apart. Clock latency 272 to 354 ps at SS. Utilization 68.0%, SLVT 1.9%. Area is the die."
07_top_route,2026-12-22,dcu_top,route,-29.5,-58.4,11.1,0,0,275600.0,62963,"Routed slice views from the clock tree on. Misses start at result_ready into the output queue's clock-gate enable. North pins on M3 alone. Area is the die, 782.8 x 352.1 um."
08_slice_signoff,2026-12-22,dcu_slice,sign-off,11.5,,12.7,,0,48205.0,80678,"Whole run: 26 passed; structure failed (lockup latches, test_mode, since allowed and passing) and record could not run. IR 0.43%, power 125.5 mW."
07_top_route_clean,2026-12-22,dcu_top,route,-3.2,,12.4,0,0,275600.0,69334,"Clean build of the committed files, as CI makes it. Misses on stream data into u_slice3 and u_slice0. SLVT 3.3%. Area is the die."
09_top_route_hold_only,2026-12-22,dcu_top,route,-3.0,-37.7,10.6,0,0,275600.0,69268,"Netlist with the register-port reset guard; chains end on clk. Hold repair alone on the routed wires padded the stream inputs into slice 2. Area is the die."
09_top_route,2026-12-22,dcu_top,route,6.3,0.0,8.5,0,0,275600.0,69608,"Setup and hold repaired together on the routed wires with a 7 ps setup margin (3 ps: +4.1/+10.2, 10 ps: +10.2/+2.8). Area is the die."
09_top_signoff,2026-12-22,dcu_top,sign-off,9.9,,1.1,,0,275600.0,69608,"Whole run on 09_top_route: every check that finished passed, slack 84 of 84 items in four modes. The capture-mode audit of constrained, exceptions and sdc hit the time-out at 60 minutes; run stopped. A second --only run without those three passed all it finished; ir, clocks, levels, goals, routing and record not judged."
11_top_signoff,2026-12-23,dcu_top,sign-off,9.9,,1.1,,0,275600.0,69608,"Whole run on 09_top_route with --record: 26 passed; failed ir (VDD 2.65%, VSS 3.33% against 1.8%), clocks (port skew 48.8 ps at one lockup latch, SS) and levels (no passing whole run of the slice). A trial grid with M8 and M9 every 10 um gave 1.14% and 1.40%."
12_slice_signoff,2026-12-23,dcu_slice,sign-off,25.2,,11.1,,0,48205.0,79129,"Whole run with --record on the slice of f39bb2b (GDS unchanged through e5e69da): SIGNOFF PASS, 28 passed. Port skew 21.7 ps, IR 0.48%, 74 minutes."
13_top_ir,2026-12-23,dcu_top,sign-off ir,,,,,,275600.0,,"--only ir on the top of f39bb2b: VDD 1.19%, VSS 1.06% against 1.8% (run 11: 2.65%, 3.33%). M8 and M9 pairs every 10 um, VSS bumps 15 um east and 25 um north of VDD."
15_top_route,2026-12-23,dcu_top,eco,6.6,0.0,2.3,,0,275600.0,66173,"Layout of 1b3abd0 (again at e5e69da): slices one series buffer early, ECO with 12 ps setup margin and mended hold. Stream inputs +10.6/+16.8 ps (top view), +21.4/+19.4 ps flat. Delay cells 15,399 (run 11: 15,891)."
15_slice_route,2026-12-23,dcu_slice,eco,22.1,0.0,11.3,,0,48205.0,79129,"Stream pin registers -14 ps at SS routed. Delay cells 9,037 (run 11: 10,215)."
18_sdc_crossings,2026-12-23,dcu_top,eco,-3.1,,12.8,,0,275600.0,66696,"Crossing exceptions from the launching registers: same path ends in every mode, audit queries faster, but synthesis and layout moved and did not close (ECO setup -3.1 ps); not kept."
19_netlist_sims,2026-12-23,both,netlist simulation,,,,,,,,"Zero-delay on the netlists of 1b3abd0 and 5b41787: shift 24/24 and 104/104 chains, reset, BIST pass, TAP 16 codes, BIST failure runs for SRAMs 18, 35 and 54; make handoff and its read-back check pass at both levels."
20_flow_vs_signoff,2026-12-23,dcu_top,sign-off slack,2.9,,4.5,,,275600.0,65168,"Layout of 1d853fc, the ECO stage reading the constraints again after extraction: --only slack 84 of 84. On 1b3abd0 sign-off had read -6.7 ps where the flow read +10.6 ps."
21_top_checks,2026-12-23,dcu_top,sign-off checks,3.2,,6.3,,,275600.0,65169,"Layout of 5b41787, checks alone: slack 84/84, electrical, corners, lvs, routing, placement, grid, macros, crossings, structure, size pass; ir fails at 3.18% per rail with the slices' 125.6 mW each. drc unfinished, audits not run."
22_top_ir_mesh,2026-12-23,dcu_top,sign-off ir,,,,,,275600.0,64370,"Final M8/M9 mesh (1.5 um, a pair every 5 um) and slice centre M7 pairs drawn in the ECO stage, each bump pad on three straps: --only ir 1.37% VDD, 1.47% VSS (was 3.18%). Trials A to D in the record."
23_top_checks_mesh,2026-12-23,dcu_top,sign-off checks,3.3,,7.6,,0,275600.0,64370,"Layout of 4ecca79, checks alone: slack 84/84, electrical, corners, ir, lvs, routing, placement, grid, macros, crossings, structure, size, drc pass; audits pass on 5b41787. Hold mending resizes the capturing flop: 30 mended, none left. Flat +18.2/+0.9 ps, stream +33.4/+9.1 ps (flat-timing fails its 10 ps stream margin). 13,130 delay cells."
24_make_signoff,2026-12-23,dcu_slice,whole sign-off,25.2,,11.1,,0,48205.0,79129,"make signoff on f90d22c (layouts of 4ecca79): SIGNOFF PASS dcu_slice, 28 passed, 71 minutes, figures as run 12."
24_make_signoff,2026-12-23,dcu_top,whole sign-off,3.3,,7.6,,0,275600.0,64370,"make signoff on f90d22c: SIGNOFF FAIL dcu_top, 28 passed, levels failed (read the slice's report before the slice's run beside it had ended; --only levels passes after). ir 0.75% per rail, port skew 19.9 ps. 5 h 51 min; make signoff 6 h 0 min. Flat stream +33.4/+9.1 ps; trials A and B in the record."
25_slice_signoff,2026-12-24,dcu_slice,whole sign-off,25.2,,11.1,,0,48205.0,79129,"Rebuilt on a new machine from commit 06173b0: SIGNOFF PASS dcu_slice, 29 passed, record 20 of 20 within 2%; 2 h 21 min beside the top's trials."
25_top_trial_C,2026-12-24,dcu_top,sign-off slack,6.8,,5.9,,,275600.0,65107,"Clock-level exceptions, no slice pin advance, ECO floor 21 ps, stream hold mend: stream +13.4/+15.6 sign-off, +31.4/+11.1 flat; flat all +16.8/+2.5; 13,895 delay cells; not taken."
25_top_trial_R,2026-12-24,dcu_top,sign-off slack,18.0,,8.8,,,275600.0,68314,"Cell-level crossing exceptions, otherwise as run 24: stream +18.0/+14.6 sign-off, +25.4/+17.4 flat; flat all +21.8/+5.8; 18,016 delay cells."
25_top_trial_RC,2026-12-24,dcu_top,flat timing,13.0,,-8.1,,,275600.0,67431,"Cell-level exceptions with trial C's flow: flat hold fails at 44 output ports (result_data[497] -8.1 ps); not taken."
25_top_R2,2026-12-24,dcu_top,sign-off slack,18.0,,8.8,,,275600.0,68326,"Layout of 5f278d0 (cell-level exceptions, ECO floor 21 ps): slack 84/84; stream +18.0/+14.7 sign-off, +25.8/+19.0 flat; 18,027 delay cells; its placement stage read the exceptions before stitching and CI's slack-top failed (-674.9 ps); superseded."
25_top_layout,2026-12-24,dcu_top,sign-off slack,5.3,,12.6,,,275600.0,66380,"Layout of 07a4717 (R2 with the constraints read again after stitching): slack 84/84; stream +14.8/+16.8 sign-off, +23.8/+20.6 flat; ECO +1.6/+12.8; flat +5.4/+8.5; 14,808 delay cells."
26_top_whole_run_old_fill,2026-12-24,dcu_top,sign-off,5.3,,12.6,,0,275600.0,66380,"Whole run on the layout of 07a4717, two-site fill only (1,623,221 fillers, 446 MB database in sign-off): timing sessions and audits one at a time; 21 checks passed, stopped at 2 h 56 min in the first audit."
26_top_whole_run_decap_fill,2026-12-24,dcu_top,sign-off,5.3,,12.6,,0,275600.0,66380,"Whole run on def7df9, decap fill (211,971 fill cells, 131 MB): 23 checks passed incl. drc, lvs, slack, ir 1.37/1.47%; func/shift/capture audits done at 2 h 16 min; stopped at 2 h 40 min with bist audit half done; no verdict. Flat +6.6/+11.3, stream +25.1/+22.7."
27_slice_outline_derived,2026-12-24,dcu_slice,whole sign-off,20.6,,11.0,,0,48728.0,80217,"Layout of the mended RTL (commit cdf15cb) with the outline derived from cell area: 27 checks passed, goals failed (die 48,728 um2 > 48,300); superseded by the frozen outline."
27_top_stream_mend_first,2026-12-24,dcu_top,sign-off slack,0.67,,3.4,,,,,"Top over the widened slice, ECO stream-input resize on data pins (c5352e7): slack 84/84; before the resize -0.69 ps on three stream pins; widened to valid/last/count pins -0.26 ps (stream2_a_valid), not kept; flat hold -8.9 ps."
27_slice_signoff,2026-12-24,dcu_slice,whole sign-off,13.9,,12.7,,0,48205.0,81913,"Layout of 92525ce (outline frozen): SIGNOFF PASS dcu_slice, 28 passed, 1 h 16 min; ir 0.51/0.48%, port skew 24.8 ps; mutants 27/30, 18/20; 10,396 delay cells."
27_top_checks,2026-12-24,dcu_top,sign-off without mode audits,15.6,,8.6,,0,275602.0,65631,"Layout of 079af05: 23 passed, mutants failed (25/30), levels open (slice report older than the top RTL that its bench reads); crossings failed on 92525ce's top (reg_write into a reg_clk enable), mended; ir 1.37/1.47%; flat +9.3/+12.8, stream +15.7/+18.3; 15,093 delay cells."
28_slice_signoff,2026-12-25,dcu_slice,whole sign-off,13.9,,12.7,,0,48205.0,81913,"Layout of 92525ce with the bench of 95e3404 (scan-mode result_valid check): SIGNOFF PASS dcu_slice, 28 passed, 1 h 17 min; figures as run 27."
28_top_signoff,2026-12-25,dcu_top,whole sign-off,15.6,,8.6,,0,275603.0,65631,"Layout of 079af05, bench of 95e3404: SIGNOFF FAIL, 26 passed; mutants 26/30 and levels passed but failed on stale pending rows; clocks failed on port skew (scan_lockup_7_2 51.9 ps at SS, 37.0 allowed); audits pass otherwise; 2 h 25 min; stream hold at FF +13.7 ps read on sign-off's parasitics."
28_top_latch_eco,2026-12-25,dcu_top,sign-off slack and layout checks,18.0,,8.4,,0,275603.0,65686,"Layout of 8352fa4, chain-end latches moved up the tree in the ECO stage: parasitics, slack, electrical, corners, lvs, routing, placement, structure, equiv pass; port registers -19.2 to +26.9 ps of the mean at SS from the slack sessions (not the clocks check); clock-pin slew 27.5 ps at TT; a first version (89b269c) left 56 ps of slew at TT; flat +9.3/+12.8."
29_slice_signoff,2026-12-25,dcu_slice,whole sign-off,13.9,,12.7,,0,48205.0,81913,"Slice rebuilt from an empty build folder, bench and top RTL of d4b5c74 (register port power-up order): SIGNOFF PASS dcu_slice, 28 passed, 1 h 16 min at -j 10; figures as run 28."
29_top_L1,2026-12-25,dcu_top,sign-off slack,4.8,,1.9,,0,275602.0,69548,"RTL 58d8683, flow 53141da: slack 84/84; flat setup -6.3 ps at result_data[4] (reference 51.6 ps earlier than the top's mean); place +40.2 ps."
29_top_L2,2026-12-25,dcu_top,sign-off slack,10.5,,1.9,,0,275602.0,69548,"RTL 58d8683, ECO output-link mend 044a6b3: slack 84/84, flat passes (+9.3/+2.6, stream +23.3/+16.3); crossings 16/17 (reg_write into rdata_q select), so the RTL changed again."
29_top_L3,2026-12-25,dcu_top,sign-off slack,-9.3,,4.1,,0,275602.0,66710,"RTL d4b5c74 (current): slack 81/84, setup -9.3 ps on 77 result_ready to head_beat paths, stream hold +4.1/setup +8.7 ps; deeper clock tree (mean 736 vs 652 ps at SS); crossings 17/17, equiv 6/6; flat -12.9/+5.9; place -64.3, ECO -15.5/+3.7; 15,138 delay cells."
29_top_L3_trials,2026-12-25,dcu_top,ECO stage,-6.7,,1.7,,0,,,"Trials on L3, none kept: cell swaps on result_ready paths (ECO -15.5 to -13.8 ps); repair priced for speed (no change, -6.0 ps at repair); tree skew limit 87 ps (mean 659 ps, ECO -6.7/+1.7, scan_lockup_7_2 +40.9 ps from the mean, over 37.0)."
30_top_output_mend_data_only,2026-12-25,dcu_top,ECO stage,-5.9,,,,0,275602.0,,"L3's placement and tree; the output-link mend sizes data cells only (it had taken four clock buffers above head_beat to SLVT, 13 ps earlier at SS): ECO setup -5.9 ps on head_beat; sign-off not run."
30_top_head_branch_rvt,2026-12-25,dcu_top,sign-off slack,7.3,,5.3,,0,275602.0,,"And the 21 buffers below the output queue's head gate in RVT (some 20 ps later at SS, 9 ps at FF): slack 84/84, ECO +10.8/+3.9, flat +6.2/+5.3; eight stream last pins under 10 ps."
30_top_stream_hold,2026-12-25,dcu_top,sign-off slack,7.3,,6.8,,0,275602.0,69334,"And hold cells of their own on stream last pins (commit 46bd9f5, current): slack 84/84, ECO +10.8/+5.2, flat +6.2/+6.6 (stream hold 6.7); six stream last pins under 10 ps, worst u_slice0/b_last +7.3/+7.0 with a 14.2 ps window; 17,684 delay cells."
30_top_signoff,2026-12-25,dcu_top,whole sign-off,7.3,,6.8,,0,275603.0,69334,"Layout of 46bd9f5, slice report of run 29: SIGNOFF PASS dcu_top, 29 passed, 2 h 41 min at -j 12; ir 1.37/1.47%, port skew 36.95 ps (limit 37.0), clock slew 27.7 ps at TT; mutants 26/30 and 17/20; coverage 99.6% lines, 99.0% branches."
31_top_clock_driver_size,2026-12-25,dcu_top,clock,,,,,,,,"Trial a, not adopted: the clock stage sizes the buffer that drives a slice pin alone toward 33 ps earlier at SS; only u_slice0 has one, and BUFx12f in SLVT gained 4.9 of the 17 ps asked."
31_top_clock_reparent,2026-12-25,dcu_top,ECO stage,-13.0,,,,,,,"Trial b, not adopted: in the clock stage each slice pin takes its clock from a net up to three levels higher through a buffer of its own, 34 ps earlier at SS by estimate; the repair after it changed and head_beat[72] lost 24 ps of setup."
31_top_eco_slice_clock,2026-12-25,dcu_top,sign-off slack,-6.4,,1.9,,,,,"Trial c, not adopted: the same move in the ECO stage, judged before the moved clock nets were routed; sign-off setup -6.4 ps on u_slice3 data pins, hold +1.9 ps on u_slice0/b_last."
31_top_groute_slice_clock,2026-12-25,dcu_top,ECO stage,12.1,,6.7,,,,,"Trial e, not adopted: the move before global routing aims at a shift at FF, the ECO stage sizes each slice's own clock buffer on the routed wires and its stream mend may swap or take out the pin's own cells; slice margins 5.1, 4.6, 12.7 and 9.2 ps."
31_top_groute_slice_clock_earlier,2026-12-25,dcu_top,ECO stage,9.5,,5.2,,,,,"Trial f, not adopted: shifts at FF 5 ps larger; slice margins 8.0, 12.8, 11.8 and 8.3 ps."
31_top_groute_slice_clock_slew55,2026-12-25,dcu_top,sign-off slack,5.9,,3.3,,,,,"Trial g, not adopted (runs/31_slice_clock_trial.patch): slew limit 55 ps for the slice clock buffers; ECO +12.0/+7.1 ps; sign-off b_last pins +20.1/+3.3, +14.0/+14.9, +10.2/+15.3 and +8.3/+19.8 ps (setup/hold) for slices 0 to 3."
31_top_slice_clock_one_level,2026-12-25,dcu_top,ECO stage,-6.2,,8.9,,,,,"Trial h, not adopted: the move reaches one net up at most and the mend allows 8 ps for setup; u_slice0 kept its clock and its b_last pin 7.7 ps of hold."
32_slice_stream_windows,2026-12-25,dcu_slice,ECO stage,9.3,0.0,13.0,,0,48205.0,81913,"Commit 42fa9b4: the delay cell on the stream control pins' slowest path that their fastest does not pass (hold10822, HB1xp67) goes from RVT to SLVT; the view's b_last and a_last setup at SS 11 to 12 ps lower, hold at FF unchanged."
32_top_views_mend_swaps,2026-12-25,dcu_top,sign-off slack,11.1,,6.7,,0,275602.0,68520,"Trial a, not kept: the slice's new views, the top laid out again from its clock stage, the stream mend may size or take out the pin's own cells; 13 stream pins under 10 ps at sign-off, worst u_slice0/b_last +13.9/+7.5 ps and ten u_slice0/b_data pins down to +8.3 ps of hold."
32_top_stream_pad13,2026-12-25,dcu_top,sign-off slack,12.0,,6.9,,0,275602.0,,"Trial b (commit 2fb5dd8), not kept: stream pins under 13 ps of hold padded while setup keeps 15 ps; one stream pin under 10 ps, u_slice0/b_last +13.8/+8.1 ps behind an HB2xp67 in LVT."
32_top_stream_widest,2026-12-25,dcu_top,sign-off slack,9.8,,6.7,,0,275602.0,68521,"Layout c (commit b12d4ed), not adopted: cells serving a short pin first sized for most setup plus twice hold; two stream pins under 10 ps, u_slice0/b_last +15.6/+9.2 and u_slice2/b_last +9.8/+13.2 ps; flat +9.3/+3.3 ps, stream +20.4/+12.4 ps; 16,996 delay cells."
32_slice_signoff_timeout,2026-12-25,dcu_slice,whole sign-off,13.9,,12.7,,0,48205.0,81913,"Layout of 42fa9b4 beside the top's runs: SIGNOFF FAIL dcu_slice, 24 passed; clocks, constrained, exceptions and sdc failed unread, the functional mode's audit past the 60-minute time-out; patience = 3 since (commit 2d7979d)."
32_top_signoff_stopped,2026-12-25,dcu_top,whole sign-off,9.8,,6.7,,,275602.0,68521,"Layout c beside the slice's second whole run and the own checks: 20 checks passed (slack, power, gatesim, bench, mutants, lvs among them), then the machine ran out of memory and the run's controller was killed; ir, drc, clocks, the mode audits and levels not read. Layout not adopted."
32_slice_signoff_stopped,2026-12-25,dcu_slice,whole sign-off,13.9,,12.7,,,48205.0,81913,"Layout of 42fa9b4, patience = 3, -j 4, beside the top's run until that was killed: 21 checks passed in 103 minutes (slack, ir, gatesim, bench, coverage, lvs, crossings among them), then stopped for the deadline with drc, mutants, clocks, the mode audits and goals not ended. Layout not adopted."
