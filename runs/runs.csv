run,commit,stage,prefix_offsets,cells,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
01,ef7748a,synthesis,8,64429,-301,-50214,,,,21781,synthesis estimate with ideal clocks before repair
01,ef7748a,synthesis,4,60928,-354,-70994,,,,21296,synthesis estimate with ideal clocks before repair
02,pre-2bdcda9,placement,8,64222,-2.8,-2.8,9.4,,,21761,first placement; worst path from pilot store c0 read data
03,2bdcda9,placement,4,61205,28.4,0.0,10.4,,,23067,placement at N = 4; worst path in the derotator product stage
04,uncommitted,routed (own extraction),8,75724,33.9,0.0,13.3,0,15 router,24234,clock tree with SRAM branches by bank row; figures from the flow's extraction, not sign-off
05,uncommitted,sign-off,8,74884,41.4,0.0,-2.7,0,15 router / 0 deck,24175,first whole sign-off of the routed layout; shift hold at FF; M4 spacing at stacked macro pins
06,uncommitted,sign-off timing and routing,8,75724,39.3,0.0,7.8,0,15 router,24234,scan_clk buffers; port buffers; ECO hold repair per mode
07,uncommitted,sign-off,4,72847,36.8,0.0,8.7,0,15 router / 0 deck,23766,whole sign-off at N = 4; 24 signal slew misses; M4 spacing at stacked macro pins
08,uncommitted,sign-off timing and routing,4,71897,35.0,0.0,12.5,0,15 router,23713,repair_design in the ECO; clock branches sized again on extracted wires; 15 slew misses on the scan enable tree
09,uncommitted,sign-off electrical and slack,4,71900,35.0,0.0,12.5,,,23713,scan enable tree repaired in the ECO; electrical 13 of 13; other checks not run
11,aeedb77,sign-off (make signoff),4,72147,31.3,0.0,12.9,0,0,23694,whole sign-off SIGNOFF PASS in func and shift at SS TT FF; own checks miss the macro lead by 0.3 ps on one pilot store
12,cd444a3 + views scripts,views readback,4,72147,,,,,,23694,block views written from run 11's database and read back under a small top; port slacks within 0.6 ps of flat timing
13,92f8884,sign-off (make signoff),4,72178,31.3,0.0,12.9,0,0,23697,every check passed but record (four new bench figures not yet in signoff.csv); own checks all pass; SRAM leads 33.6 to 37.5 ps; east branch 301.5 to 308.1 ps
14,8e04f7b,sign-off (make signoff from an empty build),4,73033,37.1,0.0,12.7,0,0,23786,release 1.0: SIGNOFF PASS in func and shift at SS TT FF and every own check passed; rate loop fix R1; SRAM leads 32.2 to 37.8 ps; skew 78.6 ps
15,aa65ec1,sign-off timing only (trial build in a scratch folder),4,68118,49.8,0.0,3.4,0,0,23347,clk_adc capture branch; scan order after the tree; shift-mode delay into clk_reg; single hold repair at 5 ps; 3747 hold buffers (3.02%); skew 71.8 ps
16,64f7c03,own checks only (trial build in a scratch folder),4,66269,42.2,0.0,9.7,0,0,23210,figures from the flow's extraction; hold trim (1862 hold buffers 1.69%); gated branches moved up the tree; skew 72.2 ps; a retap in every ECO round was tried and dropped (skew 154.6 ps)
17,53bd3c9,sign-off (make signoff from an empty build),4,66269,47.3,0.0,3.3,0,0,23210,release 1.1: SIGNOFF PASS in func and shift at SS TT FF and every own check passed; 1862 hold buffers 1.69%; skew 72.2 ps
18,1fe2c2f,ECO trials (scratch folders; sign-off on the ECO configuration),4,66436,47.3,0.0,3.3,0,0,23224,first ECO stage: 167 cells; the router moved 5 neighbouring nets (one a clock leaf) so nets_rerouted read 346; hold repair of the patch tried at 60 ps (36 buffers) and 1000 ps (stage failed as it should); trial sign-off 29 passed and record failed (no row yet) while its inputs were rebuilt mid-run
19,c29daf0,sign-off (make signoff from an empty build),4,66436,47.3,0.0,3.3,0,0,23224,release 1.2: SIGNOFF PASS for quesnel_afc (28) and quesnel_afc_eco (29) and every own check on both databases; ECO 167 cells added and 0 removed moved or resized; 341 nets rerouted; ECO stage timing equal to sign-off in all 12 figures
20,ce1a5fd,release 2.0 trials (scratch folders; hold fix on run 19's routed database; clock trials A to E on run 19's placement; spares; revision flip),4,,47.3,0.0,6.2,0,0,,hold fix: 4 bin_ ends buffered in one round and func SS hold 3.3 to 6.2 ps; gate retap cascade on the new netlist made the flops 57 ps late until the mean was read again per gate; clock trial E: east edge 127.9 to 52.2 ps at SS and crossing hold buffers 48 to 16
21,b475653,make signoff from an empty build,4,67320,33.4,0.0,6.6,0,0,,own clock check failed: spare flops on the root made the tree 17 ps later (late 357.7 ps and 1194 sinks past 350; east 330.0 to 340.7 ps); the sign-off run did not start because a dry run of make signoff had left files in its folder
22,5a00898,make signoff from an empty build (stopped),4,67386,40.8,0.0,5.5,0,0,,spare flops hung on leaves after the tree: every clock and cell target met; stopped when regs-file-unit-bad failed on the linked build folder (patch refuses a symbolic link)
23,5382426,make signoff from an empty build (stopped),4,67386,40.8,0.0,5.5,0,0,,every clock cell view bench scan and four-state check passed; mutant-proofs failed: the estimator drift proof could not elaborate the register file without the revision field module; stopped for run 24
24,08de456,sign-off (make signoff from an empty build in a clean clone),4,67386,40.8,0.0,5.5,0,0,23373,release 2.0 attempt: SIGNOFF FAIL on clocks only (slew at TT 77.1 ps at 45 clk_adc pins over 60); every own check passed; flow timing equal to sign-off in all 12 figures; hold fix 0 rounds; skew 65.7 ps; 1102 spares
25a,working tree before 6841006,back end from placement (trial A: every synchronizer first stage moved),4,67126,37.4,0.0,7.2,0,,,own clock check failed: moving two clk_core synchronizer stages gave the tree builder a different tree (342 buffers against 383) about 17 ps later (late 360.5 ps and 1314 sinks past 350; east 325.1 to 329.6 ps); worst register clock pin slew at TT 49.1 ps
25b,6841006,back end from placement (trial B: first stages outside clk_core moved; ECO clock sizing within a slew bound),4,67412,40.3,0.0,6.0,0,,,every own clock and cell target met; same tree as run 24; worst register clock pin slew at TT 47.4 ps; hold fix 2 rounds (6 SRAM inputs at FF)
26,6841006,sign-off (make signoff from an empty build in a clean clone),4,67412,40.3,0.0,6.0,0,0,23374,release 2.0: SIGNOFF PASS quesnel_afc (27 passed); every own check passed; flow timing equal to sign-off in all 12 figures; clock pin slew 47.4 ps at TT; skew 66.0 ps; 1102 spares
27a,f3d3192,ECO stage to sign-off timing on run 26's database (release 2.1 trials),4,67412,40.3,0.0,6.0,0,0,23374,metal-only ECO: 6 spares and a revision pair connected, 13 nets rerouted, 0 cells added/moved/resized; frozen and goals passed; bench not yet patched
28,b9aa0e7,sign-off of both releases (make signoff from an empty build in a clean clone),4,67412,40.3,0.0,6.0,0,0,23374,release 2.0 rebuilt to the byte (SIGNOFF PASS quesnel_afc: 29 passed) and release 2.1 ECO (SIGNOFF PASS quesnel_afc_eco: 29 passed; 0 cells added/removed/moved/resized; 13 nets rerouted); every own check of both passed; both timings equal to sign-off in all 12 figures
29,401dad4,speed grade study (make speed-place and make speed-paths with clk_core at 833 ps; run 26's final DEF timed at 833 ps),4,65612,-116.3,-16305.5,,,,23274,placement with the clock-path slew limit: 434 ends fail in 11 classes (worst pilot multiplier) and none at 1000 ps (+51.0); in-memory SLVT 13.2% / 19.9% / 26.6% at margins 0 / 30 / 60 ps; run 26 at 833 ps: 1095 ends fail (-126.7 ps); hold with SLVT 0.8 ps at FF in func and shift
30a,2856127,release 2.2 trial A: make signoff with release 2.0's flow (stopped results),4,67327,35.7,0.0,6.6,0,,23359,own clock check failed: east port registers 320.4 to 324.8 ps (flop mean 323.2) and latest flop 349.7 ps; sign-off rtl failed only because the RTL was changed during the run
30b,9cba646,release 2.2 trial B: clk_core synchronizers moved before and after the tree,4,,41.3,0.0,6.1,0,,,moved before the tree: tree 13 ps later and 10652 sinks past 350 ps; moved once the tree stands: same tree and all pairs within 0.8 um
30c,401dad4,release 2.2 trial C: tree builder sink clustering (stopped at the ECO stage),4,,,,,,,,clustering at 40 sinks: tree stage 345.8 ps at the east branch but flop mean 425 ps at the ECO stage (408 without); dropped
30d,88439df,release 2.2 trial D: spare groups moved with a legalization (stopped at the ECO stage),4,,,,,,,,floorplan check passed but the tree builder built another tree (394 buffers) with a flop mean of 475.6 ps at the ECO stage; moved onto free sites instead
30e,8eefba8,release 2.2 trial E: port buffer beside the pin and the east aim held to 290 to 310 ps,4,67361,22.2,0.0,4.8,0,,23368,flop mean 308.0 ps and latest flop 332.9 ps; east port registers 265.1 to 278.8 ps and spread 13.7 ps: the aim's scale was wrong and it was dropped
30f,1d89374,release 2.2 trial F: east aim at the flop mean,4,67374,22.8,0.0,5.9,0,,23369,east port registers 304.0 to 317.6 ps but spread 13.6 ps (the port_index leaf behind its delay buffer)
30g,f454aec,release 2.2 trial G: east leaves evened out on the routed wires,4,67371,22.7,0.0,6.0,0,,23369,every own clock and cell check passed: east 304.3 to 310.0 ps with 5.8 ps spread; latest flop 332.8 ps; 1993 hold buffers (1.76%); all eight synchronizer pairs within 1.1 um
31,f454aec,sign-off (make signoff from an empty build in a clean clone),4,67371,22.7,0.0,6.0,0,0,23369,release 2.2: SIGNOFF PASS quesnel_afc (28 passed); every own check passed; flow timing equal to sign-off in all 12 figures; bench passed at clk_core 0.833 and 1.0 ns and at both clk_adc steering ends; east port 304.3 to 310.0 ps; all eight synchronizer pairs abut
32a,840dce5,release 3.0 trial 1: 833 ps throughout with SLVT for setup repair after sizing (release 2.2 RTL),4,69420,29.4,0.0,5.5,0,,,setup met with 14.9% SLVT (34% of u_pilot); flop mean 304.1 ps and skew 89.3 ps with derates over their limits; macro lead 40.6 ps
32b,840dce5,release 3.0 trial 2: tree builder's buffers SLVT,4,69039,26.3,0.0,5.6,0,,,flop mean 296.5 ps; skew 78.5 ps; the LVT SRAM branch led its flops by 8.5 ps at the pilot stores
32c,840dce5,release 3.0 trial 3: SRAM trunk and group buffers SLVT too,4,69176,25.2,0.0,6.9,0,,,macro leads 32.5 to 37.5 ps; flop mean 297.8 ps still over 295; clock tree pins at most 132.4 ps at SS; all 40 pairs within 1.2 um
32d,840dce5,release 3.0 trial 4: clk_core mux set back to the RTL's AO22x2 RVT,4,69158,22.9,0.0,6.1,0,,,every own clock target met: flop mean 291.4 ps; skew 76.5 ps
32e,10f60a4,release 3.0 trial 5: pilot store read register; synthesis at 833 ps,4,69052,13.2,0.0,5.9,0,,,no data cell on SLVT (0.55% all clock buffers); flop mean 296.9 ps (the tree builder had chosen a faster mux); sign-off electrical failed on a test_mode net at SS (379 ps of slew)
32f,10f60a4,release 3.0 trial 6: clk_core mux chosen for a flop mean near 289 ps,4,68969,19.6,0.0,6.4,0,,,every own clock target met: flop mean 290.3 ps; east 282.8 to 288.0 ps; skew 70.5 ps
32g,6293602,release 3.0 trial 7: ECO with test_mode's case analysis lifted for slew repair,4,68968,19.6,0.0,5.6,0,,,sign-off electrical and slack passed under quesnel_afc_1g2 (setup 19.6 ps; hold 5.6 ps)
33,966658a,sign-off (make signoff from an empty build in a clean clone),4,68968,19.6,0.0,5.6,0,0,23613,release 3.0: SIGNOFF PASS quesnel_afc_1g2 (28 passed) and SIGNOFF PASS quesnel_afc (28 passed); every own check passed; flow timing equal to sign-off in all 12 figures at each grade; setup +19.6 ps at 833 ps and +186.6 at 1000 ps; flop mean 290.3 ps; clock tree pins at most 127.7 ps; 0.56% SLVT (clock tree only); all 40 synchronizer pairs within 1.4 um
34a,52d555c,release 3.1 ECO trial A: R1 and R7 with the port decode changed (61 spare cells),4,68968,-522.0,,,,0,,routed clean from the database before fill after letting 303 neighbours go; setup -522.0 ps at SS on active[3] through the cut decode; proved equal to its RTL
34b,52d555c,release 3.1 ECO trial B: R1 and R7 with the port decode left alone (77 spare cells),4,68968,,,,,365,,the router left 365 to 434 markers with neighbours held and over 2000 without; proved equal to its RTL
34c,52d555c,release 3.1 ECO trial C: R1 alone (9 spare cells),4,68968,19.6,,5.6,,0,,23 nets routed with every neighbour held; setup +19.6 ps at 833 ps and +186.6 at 1000 ps; changed ends 184.2 ps setup and 54.4 ps hold and up
35,7872a0a,sign-off (make signoff from an empty build in a clean clone),4,68968,19.6,0.0,5.6,0,0,23613,release 3.1 ECO on release 3.0 rebuilt to the byte: SIGNOFF PASS quesnel_afc_1g2_eco and quesnel_afc_eco (29 passed each) and quesnel_afc_1g2 and quesnel_afc (28 passed each); 9 spares and 23 nets; flow timing equal to sign-off in all 48 figures; every own check passed but the refutation against release 3.0 with revision 0x04 alone (equivalence undecided in 20 minutes)
36a,d3859b1,layout trial A (flow to GDS in the working tree): the loops' mend and the bridge's first mend,4,63929,14.0,,5.8,,0,,setup +14.0 ps at SS at 833 ps and +181.0 at 1000 ps; hold func 28.9/18.2/5.8 and shift 8.5/16.4/5.8 ps; cells after synthesis; stopped for the bridge's second mend
36b,b7ec8a9,layout trial B (flow to GDS in the working tree): the bridge's second mend,4,63928,16.9,,6.5,,0,,setup +16.9 ps at SS at 833 ps and +183.9 at 1000 ps; hold func 24.3/14.6/6.5 and shift 11.1/11.4/6.5 ps; cells after synthesis
37,9d6ca35,sign-off (make signoff from an empty build in a clean clone),4,70123,16.9,0.0,6.5,0,0,23535,release 4.0 candidate: SIGNOFF FAIL quesnel_afc_1g2 (27 passed; gatesim: reset_phases at gate level) and SIGNOFF FAIL quesnel_afc (25 passed; bench: timing run; coverage and mutants could not run); each failure a check of the bench on its own stimulus (design review W7 to W10); flow timing equal to sign-off in all 12 figures at each grade; every other own check passed but bench-periods at 2 of 5 settings
38,e0c37e8,sign-off (make signoff from an empty build in a clean clone),4,71044,30.4,0.0,7.7,0,0,23914,release 4.0: SIGNOFF PASS quesnel_afc_1g2 and SIGNOFF PASS quesnel_afc (28 passed each); setup +197.4 ps at SS at 1000 ps; flow timing equal to sign-off in all 12 figures at each grade; make signoff failed on two own checks (views-check and the revision flip's proof of 0x04) whose scripts were mended after and passed on this database
39,ba0b76b,sign-off (make signoff from an empty build in a clean clone),4,70286,29.4,0.0,7.1,0,0,23556,release 4.1: SIGNOFF PASS quesnel_afc_1g2 and SIGNOFF PASS quesnel_afc (28 passed each); setup +196.4 ps at SS at 1000 ps; flow timing equal to sign-off in all 12 figures at each grade; every own check passed; correlation accumulators +58.2 ps on the placement with no SLVT (accumulator rule met)
