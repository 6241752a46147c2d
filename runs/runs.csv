run,netlist,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area with macros (um2),utilization (%),records
1,first synthesis (50613 cells),placement and IR estimate,+37.5,0.0,-8.9 (ideal clocks),0.0995,not routed,19176,54.6,placement_first.rst scan_stitch_order.rst ir_grid.rst
2,second synthesis (54598 cells),placement and IR estimate,+32.6,0.0,-8.5 (ideal clocks),0.0994,not routed,19744,54.6,placement_first.rst scan_stitch_order.rst ir_grid.rst
3,second synthesis (54598 cells),routed and filled (floorplan with lines on the M4 grid),+32.5,0.0,-89.3 (shift),0,0 by the router; deck not run,19934,55.2,route_first.rst
4,second synthesis (54598 cells),routed and filled with port buffers and hold repair in every mode,+26.9,0.0,+9.4,0,0 by the router; deck not run,19981,55.3,route_first.rst
5,third synthesis (53900 cells),whole sign-off (commit b9a3021),+36.2,0.0,+10.0 (FF),0,0 (deck),19721,55.1,signoff_first.rst
6,third synthesis (53950 cells),whole sign-off (commit 5ffa0bb; layout of d1883fd),+36.0,0.0,+8.5 (FF),0,0 (deck),19732,55.1,signoff_first.rst signoff_pass.rst
7,third synthesis (53950 cells),whole sign-off SIGNOFF PASS (commit 3293331),+40.8,0.0,+10.0 (FF),0,0 (deck),19732,55.1,signoff_pass.rst
8,third synthesis (53950 cells),whole sign-off SIGNOFF PASS with tck at 10 ns in shift and the macro IR figures (commit 0462f66),+32.3,0.0,+10.3 (FF),0,0 (deck),19734,55.1,closure.rst ir_signoff.rst handoff_views.rst
9,third synthesis (53950 cells),routed with the pin plan and scan_en timed in shift; sign-off slack electrical and clocks pass (scan_en tree rebuffered by repair),+35.0,0.0,+9.6 (FF),0,0 by the router; deck not run,19849 (flow),not measured,pin_plan.rst
10,third synthesis (53950 cells),routed with the scan_en tree kept from repair and no branches; sign-off electrical fails (21 scan_en pins over the slew limit at SS),+23.9 (flow),0.0,+9.5 (flow),0,0 by the router; deck not run,19878 (flow),not measured,pin_plan.rst
11,third synthesis (53950 cells),routed with the scan_en tree in four branches (commit 43d7e01); sign-off slack electrical and clocks pass,+37.6,0.0,+9.5 (FF),0,0 by the router; deck not run,19692,55.0,pin_plan.rst
12,third synthesis (53950 cells),whole sign-off FAIL on crossings in shift (commit db5ab4d),+37.6,0.0,+9.5 (FF),0,0 (deck),19692,55.0,release_1_1.rst
13,third synthesis (53950 cells),whole sign-off SIGNOFF PASS (commit ae5f47c),+37.6,0.0,+9.5 (FF),0,0 (deck),19692,55.0,release_1_1.rst
14,ECO synthesis of the patched RTL (52494 cells) on the layout of release 1.1,functional ECO routed (5 cells removed and added in the same sites; 6 nets rerouted; router clean),+27.9 (flow),0.0,+10.4 (flow),0,0 by the router; deck not run,19841 (flow),55.0,eco_tap_update.rst
15,ECO synthesis of the patched RTL (52494 cells),whole sign-off of the ECO FAIL on exceptions (shift constraints edited during the run) and record (no row yet); equiv open (commit 4630a89),+37.6,0.0,+9.5 (FF),0,0 (deck),19692,55.0,eco_tap_update.rst
16,third synthesis (53950 cells) and ECO,make signoff from a clean checkout of f5451f3: base SIGNOFF PASS (29 passed); ECO SIGNOFF OPEN (30 passed; open equiv); own checks 7 of 7 on each,+37.6 (both),0.0,+9.5 (FF; both),0,0 (deck),19692,55.0,release_1_2.rst eco_tap_update.rst
17,third synthesis (53950 cells) and ECO,signoff run --release on 60f28e4: base SIGNOFF PASS (30 passed; record 17 of 17); ECO SIGNOFF FAIL on equiv alone (31 passed; record 17 of 17),+37.6 (both),0.0,+9.5 (FF; both),0,0 (deck),19692,55.0,release_1_2.rst
18,synthesis of release 1.2's RTL (trial),routed by the flow (start bit already out of the chains),+10.4 (flow),0.0,+4.2 (flow),not read,not read,not read,not read,release_2_0.rst
19,revision B synthesis (54661 cells),whole sign-off FAIL on goals (die 37840 um2) and bench test=transfer (commit fc7a5ac),+35.8,0.0,+7.9 (FF),0,0 (deck),19789,54.8,release_2_0.rst
20,revision B synthesis (54661 cells) on the fixed outline,make signoff from a clean checkout of ed06559: SIGNOFF PASS (29 passed); own checks 7 of 7; TAP paths pass,+28.4,0.0,+9.4 (FF),0,0 (deck),19807,54.9,release_2_0.rst
21,revision B synthesis (54661 cells) on the fixed outline,signoff run --release on 94c4832: SIGNOFF PASS (30 passed; record 17 of 17),+28.4,0.0,+9.4 (FF),0,0 (deck),19807,54.9,release_2_0.rst
22,revision C RTL with C1 to C4 (51288 cells),routed by the flow; sign-off power ir slack electrical clocks only: 47.23 mW,+43.1,0.0,+8.0 (FF),0,not read,not read,not read,release_2_1.rst
23,revision C RTL with C1 to C6 (50848 cells),whole sign-off FAIL on rebuilt and record only (commit c09cfce); 46.02 mW; east input +41.0 ps,+35.6,0.0,+8.8 (FF),0,0 (deck),19739 (flow),not read,release_2_1.rst
24,same,routed by the flow with input hold buffers at global route only: east input +37.5 ps (flow),+27.6 (flow),0.0,+7.0 (flow),0,not read,19743 (flow),not read,release_2_1.rst
25,same,make signoff from a clean checkout of f558dca: FAIL on mutants (gate checks bound into the top); 46.04 mW,+33.9,0.0,+8.8 (FF),0,0 (deck),19741 (flow),54.3,release_2_1.rst
26,revision C RTL of ba39b10 (50313 cells),routed by the flow; sign-off slack and power only: hold +0.8 ps at FF on dl_tdata[58]; 46.09 mW,+30.5,0.0,+0.8 (FF),0,not read,19654 (flow),not read,release_2_1.rst
27,revision C RTL of ba39b10 (50313 cells) on the fixed outline,make signoff from a clean checkout of cc0dc95: SIGNOFF PASS (29 passed); own checks 7 of 7; TAP paths pass; 46.10 mW,+31.0,0.0,+8.4 (FF),0,0 (deck),19518,54.1,release_2_1.rst
28,revision C RTL of ba39b10 (50313 cells) on the fixed outline,signoff run --release on bed0ec6: SIGNOFF PASS (30 passed; record 17 of 17),+31.0,0.0,+8.4 (FF),0,0 (deck),19518,54.1,release_2_1.rst
29,revision D RTL of 13c2e81 (50442 cells) with 54 spare groups,"routed by the flow at 2d74cdb; sign-off slack, electrical, clocks, power and IR only: 45.95 mW; make port-paths: west output +357.1 ps, 21.5 ps under release 2.1",+35.2,0.0,+8.9 (FF),0,not read,19766 (flow),not read,release_2_2.rst
30,same,routed by the flow at d9e5a33 with output path sizing (38 inverters): west output +392.8 ps; 45.95 mW,+35.2,0.0,+8.9 (FF),0,not read,19767 (flow),not read,release_2_2.rst
31,revision D RTL of 13c2e81 (50431 cells) with 54 spare groups,make signoff from a clean checkout of 471b428: SIGNOFF PASS (29 passed); own checks 7 of 7; TAP paths pass; 45.95 mW,+35.2,0.0,+8.9 (FF),0,0 (deck),19767,54.4,release_2_2.rst
32,revision D RTL of 13c2e81 (50431 cells) with 54 spare groups,signoff run --release on eb34542: SIGNOFF PASS (30 passed; record 17 of 17); CI failed there on the revision proof against the RTL (undecided after 600 s),+35.2,0.0,+8.9 (FF),0,0 (deck),19767,54.4,release_2_2.rst
33,same,signoff run --release on 69edfce (CI proof of the revision change moved to the layout netlist): SIGNOFF PASS (30 passed; record 17 of 17),+35.2,0.0,+8.9 (FF),0,0 (deck),19767,54.4,release_2_2.rst
34,revision E: 2.2's synthesised netlist (50431 cells) with bit 0 moved,"metal ECO drawn on 2.2's final database in the working build (c31db70): ECO sign-off 30 passed, rebuilt failed (the scan view needs the scan description in the ECO's folder), record had no rows yet; frozen 21 of 21, nets_rerouted 1",+35.2,0.0,+8.9 (FF),0,0 (deck),19767,54.4,release_2_3.rst
35,same,"make signoff from a clean checkout of 691ea67: 2.2 SIGNOFF PASS (28 passed), revision E SIGNOFF PASS (31 passed); own checks 7 of 7 on both; GDS comparison V1 and M2 only; 45.954 mW",+35.2,0.0,+8.9 (FF),0,0 (deck),19767,54.4,release_2_3.rst
36,same,signoff run signoff/pimc_metal_eco.toml --release on 07ddec7: SIGNOFF PASS (32 passed; record 17 of 17; faults 2 of 2),+35.2,0.0,+8.9 (FF),0,0 (deck),19767,54.4,release_2_3.rst
37,pimc8: first synthesis of the RTL of d68d66e at eight terms (52389 cells),placement and IR estimate (make place LEVEL=pimc8 at 9ab72ad; IR 1.13% VDD and 1.03% VSS at 74.4 mW),+28.0,0.0,-8.2 (ideal clocks),0.0997,not routed,22656 (flow),55.0,placement_pimc8.rst
38,same,"routed, filled and streamed to GDS by the flow at 9ab72ad (make gds LEVEL=pimc8, 5 minutes on eight threads); global route overflow cleared in three rounds",+25.8,0.0,+8.4,0,0 by the router,22952 (flow),55.6,first_pass_pimc8.rst
39,same,"sign-off's layout, logic and timing checks on the layout of run 38 (signoff run --only, 24 minutes): 18 passed, crossings failed on chain 8's end (tck to scan_out[8]); 14 of 14 once listed",+33.8,0.0,+10.1 (FF),0,0 (deck),22801,55.6,first_pass_pimc8.rst
40,same,"whole sign-off of the layout of run 38 with the eight-term bench (signoff run signoff/pimc8.toml, 36 minutes): 28 passed, record failed (no rows yet); 57.08 mW, IR 1.11%; own checks 7 of 7",+33.8,0.0,+10.1 (FF),0,0 (deck),22801,55.6,first_pass_pimc8.rst
41,pimc and pimc8,"make -k ci on a clean clone of 7e55ea9, both levels side by side on 8 and 7 threads: passed in 9 minutes 16 s",,,,,,,,first_pass_pimc8.rst
42,pimc and pimc8,"make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of aea8378 (112 minutes): release 2.2's layout SIGNOFF PASS (27 passed), revision E SIGNOFF PASS (30 passed), pimc8 SIGNOFF PASS (27 passed), lock not compared outside the work tree; own checks 7 of 7, TAP paths and floorplan checks pass on all three; pimc8 rebuilt byte-identical to run 38",+33.8,0.0,+10.1 (FF),0,0 (deck),22801,55.6,first_pass_pimc8.rst
43,pimc and pimc8,"bash .ci/run on a clean clone of 4034e83 beside the locked limits: passed in 9 minutes 14 s, lock 2 of 2 on each level",,,,,,,,first_pass_pimc8.rst
44,pimc8: the netlist of run 37,"routed, filled and streamed to GDS by the flow at 7f92f77 with V1 blocked beside the revision tie pins' bars (make gds LEVEL=pimc8 on eight threads): only the three tie-low nets rerouted, the four vias on the bars",+25.8,0.0,+8.4,0,0 by the router,22952 (flow),55.6,closure_pimc8.rst
45,same,"whole sign-off of the layout of run 44 in the work tree (signoff run signoff/pimc8.toml -j 4, 38 minutes): SIGNOFF PASS (29 passed; lock 2 of 2, goals 3 of 3, record 17 of 17); own checks 7 of 7, TAP paths and port paths as in run 40; hand-off views and the integration trial of both blocks passed",+33.8,0.0,+10.1 (FF),0,0 (deck),22801,55.6,closure_pimc8.rst
46,pimc and pimc8,"make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of 70c54df beside the locked limits (114 minutes, exit 0): release 2.2's layout SIGNOFF PASS (28 passed), revision E SIGNOFF PASS (31 passed), pimc8 SIGNOFF PASS (28 passed), lock passed on each; own checks 7 of 7, TAP paths and floorplan checks pass on all three; pimc8's views, its model comparison (9 of 9) and the integration trial of both blocks pass",+33.8,0.0,+10.1 (FF),0,0 (deck),22801,55.6,release_3_0.rst
47,pimc8,"signoff run signoff/pimc8.toml --release -j 8 at 9dd5dd9 in the checkout of run 46, beside the locked limits (19 minutes): SIGNOFF PASS (29 passed; lock 2 of 2, goals 3 of 3, record 17 of 17)",+33.8,0.0,+10.1 (FF),0,0 (deck),22801,55.6,release_3_0.rst
48,pimc and pimc8,"bash .ci/run on a clean clone of 9dd5dd9 beside the locked limits: passed in 8 minutes, lock 2 of 2 on each level",,,,,,,,release_3_0.rst
49,revision F: revision E's synthesised netlist with bits 0 and 1 moved and five spares added,"make metal-eco LEVEL=pimc REVISION=F on revision E's final database (8 threads, 4 minutes): five spares taken, five pins moved, 13 nets changed and no other (trials before: a top layer of M4 rerouted 6469 nets; routing the decode nets whole moved net12); router clean, no antenna violation; the ECO's final netlist EQUIVALENT to its netlist, which is EQUIVALENT to the patched RTL and NOT-EQUIVALENT to the base's; revision E's final DEF unchanged byte for byte",+35.2,0.0,+8.9 (FF),0,0 by the router,19767,54.4,release_3_1.rst
50,pimc8 revision 2: release 3.0's synthesised netlist with bits 0 and 1 moved and five spares added,"make metal-eco LEVEL=pimc8 on release 3.0's final database (8 threads): five spares taken, five pins moved, 13 nets changed and no other, bit 0's drawn end routed again by the router; router clean; the ECO's final netlist EQUIVALENT to its netlist, which is EQUIVALENT to the patched RTL; the peak clear on the placed netlist EQUIVALENT to the same change on the synthesised one at both levels",+33.8,0.0,+10.1 (FF),0,0 by the router,22952,55.2,release_3_1.rst
51,revision F,"make signoff-revision LEVEL=pimc REVISION=F THREADS=8 in the working build at 906e81b (76 minutes): 31 passed (frozen 11 of 11, goals 10 of 10 with nets_rerouted 13, faults 6 of 6), record failed for want of a row; own checks 7 of 7, floorplan check with 5 taken spares and its cases, masks V1 to V5 and M2 to M6, views as revision E's within 0.01 ps, ECO legs 4.8 ps at most and +192.5 ps through the spares at SS, proofs; port rows 28 of 30 within 1 ps (scan_en at FF in shift 1.4 ps, reference pin)",+35.2,0.0,+8.9 (FF),0,0 (deck),19767,54.4,release_3_1.rst
52,pimc8 revision 2,"make signoff-revision LEVEL=pimc8 THREADS=8 SIGNOFF_FLAGS=--record in the working build at 906e81b (82 minutes): SIGNOFF PASS, 31 passed (frozen 11 of 11, goals 10 of 10 with nets_rerouted 13, faults 6 of 6, record written); own checks, floorplan check with 5 taken spares and its cases, masks V1 to V5 and M2 to M6, views as release 3.0's within 0.45 ps, ECO legs 2.6 ps at most and +163.5 ps through the spares at SS, final netlist EQUIVALENT; port rows 14 of 30 within 1 ps (every row 2.4 ps, reference pin)",+33.8,0.0,+10.1 (FF),0,0 (deck),22952,55.2,release_3_1.rst
53,revision F,"signoff run signoff/pimc_revision_f.toml --record -j 8 in the working build at 63e6c2c (52 minutes): SIGNOFF PASS, 31 passed (faults 7 of 7, the seventh, bits moved and no spare taken, failing gate simulation by the config run's peak clear check), record written",+35.2,0.0,+8.9 (FF),0,0 (deck),19767,54.4,release_3_1.rst
54,pimc and pimc8,"bash .ci/run on a clean clone of 63e6c2c beside the locked limits: passed in 11 minutes, lock 2 of 2 on each level, the patched benches of revisions E, F and 2, and the peak clear on each placed netlist EQUIVALENT to the change on the synthesised one",,,,,,,,release_3_1.rst
55,revision G RTL of c68352f (51097 cells) and pimc8 revision 3 (52141 cells),"routed by the flow in the working build (8 threads each, 0 router violations); sign-off parts with --only in folders of their own: pimc design, bench, coverage 100%, mutants 27 of 30 and 18 of 20, gatesim, structure, crossings 15 of 15 with the valid's clear listed, equiv, rtl, slack, electrical, corners pass; pimc8 the same layout checks and gatesim pass; a thirteenth bench run failed design (12 at most); make port-paths: six-term east input +57.9 ps and west output +351.1 ps under release 2.1's floors, rst_n to ul_out_tvalid 254.7 ps at SS (+74.6 ps)",+35.7,0.0,+7.8 (FF),0,0 by the router,19816,54.9,revision_g.rst
56,revision G (51086 cells) and pimc8 revision 3 (52128 cells) from the RTL of 17f8999,"make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of 17f8999 beside the locked limits (108 minutes, exit 0): pimc SIGNOFF PASS (28 passed), pimc8 SIGNOFF PASS (28 passed), lock 2 of 2 on each, record rows written; own checks 7 of 7 on each (IDCODE 0x75043001 and 0x35038001), TAP paths, floorplan checks (ties 7 and 3), model comparisons within 1.00 ps and the integration trial pass; pimc 46.08 mW, IR 0.89%; pimc8 +27.7 ps, +8.4 ps (FF), 57.25 mW, IR 1.13%; pimc's final DEF equals run 55's",+35.7,0.0,+7.8 (FF),0,0 (deck),19816,54.9,revision_g.rst
57,pimc and pimc8,"bash .ci/run on a clean clone of d92161b beside the locked limits: passed in 14 minutes, lock 2 of 2 on each level, placed netlists EQUIVALENT to the RTL, the revision change on the placed netlist proved, each level's synthesised netlist byte-identical to run 56's by hash",,,,,,,,revision_g.rst
58,revision G (51086 cells),"signoff run signoff/pimc.toml --release -j 8 at a49e5a4 in the checkout of run 56 (32 minutes): SIGNOFF PASS (29 passed; lock 2 of 2, goals 4 of 4, record 17 of 17)",+35.7,0.0,+7.8 (FF),0,0 (deck),19816,54.9,revision_g.rst
59,pimc8 revision 3 (52128 cells),"signoff run signoff/pimc8.toml --release -j 8 at a49e5a4 in the checkout of run 56 (36 minutes): SIGNOFF PASS (29 passed; lock 2 of 2, goals 3 of 3, record 17 of 17)",+27.7,0.0,+8.4 (FF),0,0 (deck),22948,55.5,revision_g.rst
60,pimc and pimc8,"bash .ci/run on a clean clone of 0151b83 beside the locked limits: passed in 14 minutes; the commits after it change the port path report's design loading (same rows on run 56's layout) and runs/ only",,,,,,,,revision_g.rst
61,revision G (51086 cells) and pimc8 revision 3 (52128 cells) from the RTL of 17f8999,"trial layouts in the working build at THREADS=8 toward 44dd4b5: port registers placed (clear path 490.0 ps against 329 until clear arcs were timed; pimc8 east input +68.2 ps under its floor until the sizing took rounds; a repair move of ready_q 28.6 um until the registers were fixed after legalization; global routing stopped on a hold buffer before a dont_touch port buffer; pimc8 hold -3.6 ps at FF until global routing read the constraints again); last trial: signoff run --only slack pimc +33.2 ps and +9.9 ps (FF), pimc8 +32.4 and +9.4, every port path at or above its floor",+33.2,0.0,+9.9 (FF),0,0 by the router,19818,54.9,release_4_1.rst
62,revision G (51086 cells) and pimc8 revision 3 (52128 cells) from the RTL of 17f8999,"make signoff SIGNOFF_FLAGS=--record THREADS=8 on a clean checkout of 44dd4b5 beside the locked limits (120 minutes, exit 0): pimc SIGNOFF PASS (28 passed), pimc8 SIGNOFF PASS (28 passed), record rows written; own checks 7 of 7 on each, TAP paths, port paths at or above every floor (six-term west output +418.8 ps, east input +83.0 ps; pimc8 +348.4 and +79.2 ps), clear path +136.5 and +130.3 ps at SS, floorplan checks with every east port register within 13.2 um of its pin, model comparisons within 0.47 ps and the integration trial pass; pimc 46.34 mW, IR 0.83%; pimc8 +32.4 ps, +9.4 ps (FF), 57.21 mW, IR 1.06%",+33.2,0.0,+9.9 (FF),0,0 (deck),19818,54.9,release_4_1.rst
63,pimc and pimc8,"bash .ci/run on a clean clone of 44dd4b5 beside the locked limits: passed in 14 minutes, the port path floors' self-test and both floorplan self-tests with their port register case among its steps",,,,,,,,release_4_1.rst
64,revision G (51086 cells),"signoff run signoff/pimc.toml --release -j 7 at bfee0f4 in the checkout of run 62 (53 minutes, beside runs 65 and 66): SIGNOFF PASS (29 passed; lock 2 of 2, goals 4 of 4, record 17 of 17)",+33.2,0.0,+9.9 (FF),0,0 (deck),19818,54.9,release_4_1.rst
65,pimc8 revision 3 (52128 cells),"signoff run signoff/pimc8.toml --release -j 7 at bfee0f4 in the checkout of run 62 (56 minutes): SIGNOFF PASS (29 passed; lock 2 of 2, goals 3 of 3, record 17 of 17)",+32.4,0.0,+9.4 (FF),0,0 (deck),22959,55.6,release_4_1.rst
66,pimc and pimc8,"bash .ci/run on a clean clone of bfee0f4 beside the locked limits: passed in 28 minutes beside runs 64 and 65",,,,,,,,release_4_1.rst
