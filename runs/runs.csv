run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,record,note
tile-place-1,gcr_tile,place,0.186,0,,,,288842,gcr_tile-place.rst,ideal clocks; previous flow
top-place-1,gcr,place,0.613,0,,,,,gcr-place.rst,ideal clocks; tile views from its placed database
tile-cts-1,gcr_tile,cts,0.165,0,0.044,,,311908,gcr_tile-route.rst,placement parasitics
tile-grt-1,gcr_tile,global route,-0.218,-1.992,0.051,0,,315159,gcr_tile-route.rst,router estimates
tile-route-1,gcr_tile,detailed route,,,,0,0,315165,gcr_tile-route.rst,antennas 0
tile-final-1,gcr_tile,final,0.403,0,0.052,0,0,315165,gcr_tile-route.rst,nominal RC extraction
tile-signoff-1,gcr_tile,signoff,0.267,0,0.047,0,0,315164,gcr_tile-route.rst,SIGNOFF PASS
tile-signoff-2,gcr_tile,signoff,0.267,0,0.047,0,0,315164,gcr_tile-route.rst,SIGNOFF PASS again from a clean build on commit 641300b
top-early-grt,gcr,global route probe,,,,6011,,,gcr-congestion.rst,channel 120; spine open; placed tile views
top-place-2,gcr,place,-0.011,-0.011,,447,,,gcr-congestion.rst,channel 150; spine blocked
top-place-3,gcr,place,0.068,0,,38,,,gcr-congestion.rst,south band blocked outside the output window
top-place-4,gcr,place,0.332,0,,22907,,,gcr-congestion.rst,strips beside the tile row blocked (dropped)
top-place-5,gcr,place,-0.219,-0.383,,35328,,,gcr-congestion.rst,stall register fixed in the channel (dropped)
top-place-6,gcr,place,0.294,0,,6369,,,gcr-congestion.rst,routability mode off (dropped)
top-place-7,gcr,place,0.068,0,,38,,,gcr-congestion.rst,top-place-3 again
top-cts-1,gcr,cts,0.142,0,0.052,,,,gcr-route.rst,placement parasitics; trunk buffer every 500 um
top-hold-1,gcr,hold (fast corner),0.371,0,0.138,,,,gcr-route.rst,1080 hold buffers at a 0.15 ns margin
top-grt-1,gcr,global route,0.045,0,-0.966,0,,,gcr-route.rst,router estimates after repair; hold at the fast corner
top-route-1,gcr,detailed route,,,,0,0,,gcr-route.rst,antennas 0 after three rounds
top-signoff-1,gcr,signoff,-1.069,-3.303,-0.605,0,879,414240,gcr-route.rst,SIGNOFF FAIL: structure drc slack clocks electrical
top-place-8,gcr,place,0.068,0,,,,,gcr-route-2.rst,port buffers; Metal4 kept off the TopMetal1 straps
top-grt-2,gcr,global route,0.087,0,-0.295,0,,,gcr-route-2.rst,router estimates after repair; slow corner
top-route-2,gcr,detailed route,-2.394,-2.471,-1.074,0,0,,gcr-route-2.rst,nominal extraction; hold at the fast corner; antennas 0
top-signoff-2,gcr,signoff,-3.249,,-0.102,0,,416004,gcr-route-2.rst,SIGNOFF FAIL: slack clocks electrical routing (database written after extraction)
top-eco-slow-3a,gcr,ECO slow,-0.065,-0.065,,0,0,,gcr-route-3.rst,clock leaves moved; stopped at one net (RSZ-0075)
top-eco-slow-3b,gcr,ECO slow,,,,,,,gcr-route-3.rst,617 weak-driver buffers; router stalled above 21000 violations; stopped
top-eco-fast-3b,gcr,ECO fast,,,,,,,gcr-route-3.rst,tiles derated and 179 delay cells; router stalled at 46 to 90 shorts; stopped
top-eco-slow-3,gcr,ECO slow,0.337,0,0.067,0,0,,gcr-route-3.rst,nominal extraction; slow corner; 80 clock leaves moved; 10 weak drivers buffered
top-eco-fast-3,gcr,ECO fast,0.429,0,-0.062,0,0,,gcr-route-3.rst,nominal extraction; fast corner; hold repair against the tiles' views
top-signoff-3,gcr,signoff,-0.133,-0.133,-0.031,0,0,417963,gcr-route-3.rst,SIGNOFF FAIL: slack clocks electrical (all now pending); DRC LVS antennas pass
top-eco-slow-4,gcr,ECO slow,0.642,0,0.075,0,0,,gcr-route-4.rst,nominal extraction; margins 20% and 0.6 ns; 2 clock leaves sized up
top-eco-fast-4,gcr,ECO fast,0.375,0,0.029,0,0,,gcr-route-4.rst,nominal extraction; 4 delay cells after the tiles
top-signoff-4,gcr,signoff,0.249,0,0.045,0,0,418517,gcr-route-4.rst,SIGNOFF FAIL against the old pending list (slack only on its stale rows); with the new list slack PASS and clocks electrical OPEN; DRC LVS antennas pass
checks-4b,gcr,own checks,,,0.130,,,,gcr-route-5.rst,fourth pass with the top's SPEF read first: check-flat and check-targets pass (kit cell Liberty); old order fails on 174 nets without wire
top-clock-5a,gcr,clock stage,-2.606,,-0.367,,,,gcr-route-5.rst,fourth pass tree database; spread 1.221 to 0.732 ns; one clock net left with 11 loads
top-place-5b,gcr,place,-1.545,-15.274,,,,,gcr-route-5.rst,slow estimates scaled 1.09/1.31 in placement; old tile views
top-grt-5c,gcr,global route check,,,,5428,,,gcr-route-5.rst,scaled placement with the tile views that have wires; 35.6% usage; stopped
top-grt-5d,gcr,global route check,,,,0,,,gcr-route-5.rst,placement with the kit's estimates; 28.6% usage
top-hold-5d,gcr,hold on global routes,-5.371,,-0.276,,,,gcr-route-5.rst,fast corner; from -1.100 ns at 874 endpoints
top-route-5d,gcr,route,,,,88,,,gcr-route-5.rst,FAIL: global route left 88 overflow after hold repair on global routes
top-clock-5e,gcr,clock stage,-5.336,,0.015,,,,gcr-route-5.rst,FAIL: early and late steps alternated 26 rounds; clock slew 0.324 ns
top-clock-5f,gcr,clock stage,-5.672,,-0.228,,,,gcr-route-5.rst,balanced in 33 rounds; spread 0.814 ns; SRAM lead 0.894 ns; clock slew 0.149 ns
top-hold-5f,gcr,hold on global routes,,,-0.994,,,,gcr-route-5.rst,stopped: first repair iteration ran 20 minutes at 1170 endpoints
checks-4c,gcr,own checks,0.731,,0.179,,,,gcr-route-5.rst,fourth pass; platform cell Liberty; check-flat and check-targets pass; SRAM lead 0.881 slow 0.384 fast
top-hold-5,gcr,hold,,,0.148,,,,gcr-route-5.rst,placement estimates; from -0.085 ns
top-route-5,gcr,route,0.145,0,-0.817,0,0,,gcr-route-5.rst,global route after repair -0.080 ns slow; routed +0.145 ns slow scan_en low; hold from a two-corner session
top-eco-slow-5,gcr,ECO slow,0.554,0,-0.303,0,0,,gcr-route-5.rst,31 clock leaves moved; 8 weak drivers buffered
top-eco-fast-5,gcr,ECO fast,-0.313,-0.475,0.050,,,,gcr-route-5.rst,FAIL: DRT-0352 input route guides congested after hold repair; no final database
top-eco-slow-5t,gcr,ECO slow,-0.952,-3.969,-1.108,,0,,gcr-route-6.rst,fifth pass's routed database with commit 5d7f516; 30 leaves moved; 31 slow hold buffers; a moved leaf's input net routed at 4.33 kOhm
top-eco-fast-5t,gcr,ECO fast,-0.633,-3.710,0.050,,4697,,gcr-route-6.rst,stopped: 569 hold buffers; detailed route 22053 to 4697 violations in 11 iterations
top-clock-6,gcr,clock stage,-4.907,-62.354,-0.327,,,,gcr-route-6.rst,leaf splits and moves; 34 rounds; spread 0.961 ns; SRAM lead 0.778 ns; leaves with a register over 100 um: 1 (120 on the fifth pass)
top-route-6a,gcr,route,,,,31,,,gcr-route-6.rst,FAIL: global route overflow 31 on Metal5 across the channel under tile 2
top-route-6b,gcr,route,,,,31,,,gcr-route-6.rst,FAIL: overflow let through; EST-0005 at the parasitics estimate
top-clock-6c,gcr,clock stage,-6.696,-494.211,-0.936,,,,gcr-route-6.rst,Metal5 channel adjustment in the clock stage too; spread 1.548 ns; stopped at route
top-clock-6d,gcr,clock stage,,,,,,,gcr-route-6.rst,stopped at round 16: target re-taken after the splits; 282 nets delayed in one round; reverted
top-route-6e,gcr,route,,,,29,,,gcr-route-6.rst,FAIL: channel adjustment in route and ECO only; overflow 29
top-route-6,gcr,route,-2.286,-2.286,-0.991,0,0,,release-1.0.rst,release 1.0 flow (689e7cf); Metal3 adjustment 0.4; one pass-through input path; second worst +0.124 ns
top-eco-slow-6,gcr,ECO slow,-0.825,-0.825,-0.004,,0,,release-1.0.rst,no clock leaf moved; 5 weak drivers; 39 slow hold buffers; one pass-through input path; second worst +0.189 ns
top-eco-fast-6,gcr,ECO fast,0.010,0,-0.545,,0,,release-1.0.rst,355 hold buffers; 2076 nets routed again; a clock leaf's input net 0.948 ns at fast
top-eco-fast-7t,gcr,ECO fast,0.051,0,0.024,,0,,gcr-route-6.rst,trial: routed instances locked while legalizing; 812 nets routed again; slow on own extraction: setup -0.797 ns hold +0.142 ns
tile-signoff-r1,gcr_tile,signoff,0.267,0,0.047,0,0,315160,release-1.0.rst,SIGNOFF PASS; release 1.0 (flow 689e7cf; tile built at 18c34e3 from an empty folder)
top-signoff-r1,gcr,signoff,-4.644,-171.2,-0.441,0,0,447410,release-1.0.rst,SIGNOFF FAIL: slack clocks electrical record; DRC LVS antennas IR gatesim pass; span_rate 0.999
top-eco-slow-7t,gcr,ECO slow,0.224,0,0.007,,0,,gcr-route-7.rst,trial p8 on release 5_route: 131 clock delay buffers on 47 port register leaf nets and 8 at the tiles; nominal parasitics
top-eco-fast-7t,gcr,ECO fast,0.282,0,-0.131,,0,,gcr-route-7.rst,trial p8: 0.88 x C parasitics; 309 hold buffers and 33 delay cells; 664 nets routed again; stale load on a tile output net
top-eco-guard-7t,gcr,ECO guard,-0.029,-0.029,-0.120,,0,,gcr-route-7.rst,trial p8: slow at 1.12 x C; 78 buffers; hold figure at slow with scan_en free
top-signoff-7t,gcr,signoff,-0.029,-0.029,-0.155,0,0,448540,gcr-route-7.rst,SIGNOFF FAIL: slack electrical (slew 24 cap 16 pins) clocks (pending rows only) record; clk port skew 0.481 ns; DRC LVS IR gatesim pass
tile-signoff-r2,gcr_tile,signoff,0.267,0,0.047,0,0,315160,gcr-route-7.rst,SIGNOFF PASS; clean clone at 4451afe from an empty folder; figures equal release 1.0
top-eco-slow-7c,gcr,ECO slow,-0.057,-0.066,-0.076,,0,,gcr-route-7.rst,clean run at eb5f2ae (stages to routing repeated from 4451afe); 1.12 x C; 131 clock delay buffers; 8 weak drivers
top-eco-fast-7c,gcr,ECO fast,0.273,0,0.021,,0,,gcr-route-7.rst,clean run: 0.88 x C; 298 hold buffers and 32 delay cells; 645 nets routed again; no second session needed
top-eco-guard-10t,gcr,ECO guard,-0.028,-0.028,-0.112,,0,,gcr-route-7.rst,trial p10 from p8's fast step: 39 weak drivers (tile outputs); slew 4 and capacitance 13 pins over
top-eco-guard2-10t,gcr,ECO guard round 2,-0.125,-0.252,-0.134,,0,,gcr-route-7.rst,trial p10 second session: session +0.270 ns lost 0.395 ns routed; slew 8 and capacitance 7 pins over; not converging
top-eco-hold-10t,gcr,ECO hold,0.288,0,-0.026,,0,,gcr-route-7.rst,trial p10 on the second guard session: 10 delay cells; 105 nets routed again -> second session
top-eco-hold2-10t,gcr,ECO hold round 2,0.288,0,0.050,,0,,gcr-route-7.rst,trial p10: 1 delay cell; 10 nets routed again; fast hold +0.050 ns routed (flow's extraction at 0.88 x C); no sign-off run
top-eco-guard-7c,gcr,ECO guard,-0.008,-0.008,-0.090,,0,,gcr-route-7.rst,clean run at eb5f2ae: 40 weak drivers; slew 4 and capacitance 10 pins over -> second session (not ended)
top-eco-guard2-7c,gcr,ECO guard round 2,-0.071,-0.095,-0.092,,0,,gcr-route-8.rst,clean run at eb5f2ae: session saw +0.291 ns; 7 weak drivers; 9 capacitance pins over (stale parasitics)
top-eco-hold-7c,gcr,ECO hold,0.287,0,0.049,,0,,gcr-route-8.rst,clean run at eb5f2ae: 46 hold buffers; fast hold +0.049 ns routed (flow's extraction)
top-signoff-7c,gcr,signoff,-0.072,-0.096,0.020,0,0,450401,gcr-route-8.rst,SIGNOFF FAIL (slack: setup 2 endpoints; electrical: capacitance 10 pins worst 384.4 fF; record; pending rows with nothing failing under them); port skew 0.458 ns; xprop/scan/flat/targets PASS
top-eco-guard-8t1,gcr,ECO guard,0.557,0,-0.092,,0,,gcr-route-8.rst,trial on 7c's 5_5_eco_hold: placement source for changed nets; session +0.611 ns; 0 slew and 6 capacitance pins over
top-eco-guard-8t2,gcr,ECO guard,0.560,0,-0.089,,0,,gcr-route-8.rst,trial of a747a51 on 7c's 5_5_eco_hold: 10 drivers sized up and 2 buffered; no pin over slew or capacitance
top-eco-hold-8t3,gcr,ECO hold,0.295,0,0.051,,0,,gcr-route-8.rst,trial of a747a51 on 8t1's result: 10 drivers sized up and 2 buffered; fast hold +0.051 ns routed
top-eco-slow-8t4,gcr,ECO slow,-0.166,-0.522,-0.128,,0,,gcr-route-8.rst,trial of a747a51 on 7c's 5_route (equal to the clean run of a747a51's slow step): 131 clock delay buffers; 8 weak drivers; session +0.156 ns seen
top-eco-fast-8t5,gcr,ECO fast,0.313,0,0.051,,,,gcr-route-8.rst,trial of a747a51 on 8t4: check_placement failed (DPL-0033): FIRM pass-through register sized up in place overlapped clkbuf_gcr_422; fixed in a815a66
top-eco-guard-8c,gcr,ECO guard,0.575,0,-0.117,,0,,gcr-route-8.rst,clean run at a815a66 (equal to trial t6): 31 weak drivers; session +0.603 ns; no slew or capacitance pin over; one session
top-eco-hold-8c,gcr,ECO hold round 2,0.269,0,0.027,,0,,gcr-route-8.rst,clean run at a815a66: first session routed -0.018 ns; second +0.027 ns (flow's extraction)
tile-signoff-8c,gcr_tile,signoff,0.267,0,0.047,0,0,315160,gcr-route-8.rst,SIGNOFF PASS; clean folder (checkout moves listed in the record)
top-signoff-8c,gcr,signoff,0.573,0,0.015,0,0,453141,gcr-route-8.rst,clean folder at a815a66 (checkout moves in the record); clocks: clk port skew 0.50036 ns on a pending row; SIGNOFF OPEN with 30 passed; check-flat PASS; check-targets FAIL (SRAM lead 1.314 ns at slow)
top-eco-slow-9a,gcr,ECO slow,-0.132,-0.327,-0.092,,,,gcr-route-9.rst,trial of 0f6f532: SRAM buffers in front of the branch head; route-stage lead 1.225 ns and 1.444 ns after routing again (the head's 2.5 mm input net routed again 0.29 ns faster); stopped
top-eco-slow-9t,gcr,ECO slow,-0.132,-0.327,-0.092,,0,,gcr-route-9.rst,trial chain of dfe5561 (equal to release 1.1): 133 port and 2 SRAM delay buffers; SRAM lead 1.093 ns routed again
top-eco-hold-9t,gcr,ECO hold round 2,2.194,0,-0.032,,0,,gcr-route-9.rst,trial chain of dfe5561 (equal to release 1.1): flow's hold against a reference pin chosen on estimated clock wires
top-signoff-9t,gcr,signoff,0.486,0,-0.107,,,457140,gcr-route-9.rst,--only slack/placement/routing and electrical/clocks on the trial chain of dfe5561: clocks PASS (clk port skew 0.398 ns); hold FAIL at fb_in_data[13]; B_DOUT[2] 68.26 fF against 64
tile-signoff-r11,gcr_tile,signoff,0.267,0,0.047,0,0,315160,gcr-route-9.rst,release 1.1 (dfe5561) make signoff from an empty folder: SIGNOFF PASS
top-signoff-r11,gcr,signoff,0.486,0,-0.107,0,0,457140,gcr-route-9.rst,release 1.1 (dfe5561) make signoff from an empty folder: SIGNOFF FAIL on slack (hold -0.106 ns fast) and electrical (B_DOUT[2] 68.26 fF); clocks PASS; check-flat PASS; check-targets FAIL (tiles -0.167 ns)
top-eco-hold-9u,gcr,ECO hold,2.489,0,0.011,,0,,gcr-route-9.rst,trial chain of 0b04b0f on the routed database of release 1.1: SPEF before SDC; fast step two sessions; guard and hold one each; SRAM lead 1.011 ns slow
top-signoff-9u,gcr,signoff,0.5625,0,0.0114,0,0,452880,gcr-route-9.rst,full sign-off of the trial chain of 0b04b0f: slack/electrical/clocks/DRC PASS; lvs and levels fail for want of a tile sign-off report in the trial folder; check-targets FAIL (tiles -0.156 ns)
top-eco-slow-10a,gcr,ECO slow,-0.210,-1.260,-1.409,,,,gcr-route-10.rst,trial on release 1.1's 5_route with the whole slow step on the slow extraction: tiles 2/3/3/2 buffers; 144 port buffers; a port chain net routed at 0.597 pF; stopped
top-eco-slow-10b,gcr,ECO slow,-0.271,-0.588,-1.100,,,,gcr-route-10.rst,trial: only the tiles measured on the slow extraction (2/3/3/3 buffers); port chain after clkbuf_leaf_41_clk spread 95 um either side and one net routed at 0.525 pF; stopped
top-eco-slow-10c,gcr,ECO slow,-1.013,-2.339,-0.263,,0,,gcr-route-10.rst,trial of 72e1bce: 10b and chains connected in shortest order (29 of 53); tiles -0.103 to -0.037 ns after the step
top-eco-hold-10c,gcr,ECO hold,2.242,0,0.031,,0,,gcr-route-10.rst,trial chain of 72e1bce: guard slow setup +0.540 and slow hold +0.121 ns; tiles -0.037 to +0.096 ns on the last step's slow extraction
top-eco-hold-r12,gcr,ECO hold,2.242,0,0.031,,0,,gcr-route-10.rst,release 1.2 (72e1bce) make signoff from an empty folder: ECO logs equal to trial chain 10c
tile-signoff-r12,gcr_tile,signoff,0.267,0,0.047,0,0,315160,gcr-route-10.rst,release 1.2 (72e1bce) make signoff from an empty folder: SIGNOFF PASS
top-signoff-r12,gcr,signoff,0.5396,0,0.0309,0,0,453550,gcr-route-10.rst,release 1.2 (72e1bce) make signoff from an empty folder: SIGNOFF FAIL on clocks only (clk port skew 0.563 ns at stage_a_data behind one ECO delay chain); slack and electrical PASS; check-xprop/scan/flat/targets PASS (tiles +0.004 ns)
top-signoff-10d,gcr,signoff,0.5403,0,0.0274,0,0,453570,gcr-route-10.rst,trial of 339fe0e on release 1.2's fast-step database (guard removed 3 chain buffers; stamps written by hand; not a clean run): SIGNOFF PASS gcr; clk port skew 0.372 ns; check-own PASS (tiles -0.040 ns)
top-eco-hold-r13,gcr,ECO hold,2.300,0,0.027,,0,,release-1.3.rst,release 1.3 (84a613e) make signoff from an empty folder: guard removed 3 of 4 chain buffers on clknet_gcr_1160 as in trial 10d; hold step database equal to 10d's
tile-signoff-r13,gcr_tile,signoff,0.267,0,0.047,0,0,315160,release-1.3.rst,release 1.3 (84a613e) make signoff from an empty folder: SIGNOFF PASS
top-signoff-r13,gcr,signoff,0.5403,0,0.0274,0,0,453573,release-1.3.rst,release 1.3 (84a613e) make signoff from an empty folder: SIGNOFF PASS gcr (31 passed); clk port skew 0.372 ns; check-xprop/scan/flat/targets PASS (tiles -0.040 ns); gatesim span_rate 0.999
tile-signoff-r13-record,gcr_tile,signoff,0.267,0,0.047,0,0,315160,release-1.3.rst,signoff run --record on release 1.3's build folder: SIGNOFF PASS; recorded figures unchanged
top-signoff-r13-record,gcr,signoff,0.5403,0,0.0274,0,0,453573,release-1.3.rst,signoff run --record on release 1.3's build folder: SIGNOFF PASS gcr (30 passed; record written not compared); runs/signoff.csv from it
top-trial-14a,gcr,route,0.033,,-0.044,0,0,,release-1.4.rst,route stage database of the release 1.4 change before the review fixes; slow and fast extraction one corner a session; clk mean 2.206 ns
top-trial-14b,gcr,route,0.008,,0.016,0,0,,release-1.4.rst,route stage database of 79be372; gate to detailed routing +0.038 / +0.087 ns; clk mean 2.154 ns; tiles -0.041 to +0.038 ns
top-trial-14b-signoff,gcr,signoff,0.5924,0,-0.0442,,,390990,release-1.4.rst,signoff --only without drc: FAIL slack (shift hold on s_axil_wdata) power structure equiv rtl (fb_out net naming) lvs levels (no tile run in that folder); clocks PASS; clk mean 2.149 ns; 20702 cells; 562 delay cells
tile-signoff-r14,gcr_tile,signoff,0.267,0,0.047,0,0,315165,release-1.4.rst,tile in the clean run of 79be372: SIGNOFF PASS (29 passed); record PASS
top-release-14-r1,gcr,signoff,0.5924,0,-0.0442,0,0,390990,release-1.4.rst,clean make signoff of 79be372: SIGNOFF FAIL gcr (gatesim equiv rtl structure power ir from the fb_out net names; slack shift hold; goals; record); drc lvs clocks PASS; check-targets FAIL 562 delay cells
top-release-14-r2,gcr,route,-0.158,,0.008,0,0,,release-1.4.rst,clean make signoff of b2cc5e9 stopped after the route stage; hold stage 39 delay cells; clk mean 2.155 ns; fabric +0.006 ns from the clk mean on global routes
top-release-14-r2b,gcr,signoff,0.6548,0,0.0257,0,0,386396,release-1.4.rst,make signoff of b2cc5e9 continued from the ECO stage in the build of top-release-14-r2: SIGNOFF PASS at both levels and the four own checks; record passed against the top's figures written from this build by signoff run --record (runs/signoff.csv from 77a558a); 197 delay cells; power 156.1 mW; clock power 14.0 mW; clk mean 2.156 ns at slow; func hold at fast +0.097 ns
tile-release-14-r3,gcr_tile,signoff,0.267,0,0.047,0,0,315165,release-1.4.rst,tile in the clean make signoff of 77a558a (release 1.4): SIGNOFF PASS gcr_tile (29 passed); record PASS
top-release-14-r3,gcr,signoff,0.6548,0,0.0257,0,0,386396,release-1.4.rst,clean make signoff of 77a558a (release 1.4) 23:14 to 02:54 UTC exit 0: SIGNOFF PASS gcr (31 passed); check-xprop check-scan check-flat check-targets PASS; figures equal to top-release-14-r2b; 197 delay cells; 29 of 1972 clock nets routed again by the ECO
top-eco1-t1,gcr,signoff,0.6548,0,,,,,eco1.rst,first ECO 1 stage on a copy of the release 1.4 run's build: routing and lvs failed on 11 open nets of the edit step (no global routes); electrical failed on port_buffers of s_axil_bresp[1] and s_axil_rresp[1]; frozen failed on the two removed tie cells and the new clock sink; bench failed (testbench patch not yet written); stopped during drc
top-eco1-t2,gcr,signoff,0.6548,0,0.0895,0,0,386881,eco1.rst,ECO 1 stage of f73bc10 on a copy of the release 1.4 run's build: 31 of 32 checks passed and record failed for want of rows (then written by --record); cells added 32 removed 2 moved 0; nets routed again 79; hold at fast +0.100 func and +0.090 shift; power 156.147 mW; stage 5 min 49 s at 8 threads; own checks PASS
tile-release-15-r1,gcr_tile,signoff,0.267,0,0.047,0,0,315165,eco1.rst,tile in the clean make signoff of d2d1dab (release 1.5): SIGNOFF PASS gcr_tile (29 passed); figures equal to tile-release-14-r3
top-release-15-r1,gcr,signoff,0.6548,0,0.0895,0,0,386881,eco1.rst,clean make signoff of d2d1dab (release 1.5) 04:28 to 07:30 UTC exit 0: SIGNOFF PASS gcr_eco1 (32 passed) and SIGNOFF PASS gcr (release 1.4's top rebuilt: 31 passed; figures equal to top-release-14-r3); own checks PASS on both tops; ECO stage 258 s with one detailed routing run; cells added 32; nets routed again 79; hold at fast +0.100 func and +0.090 shift; 156.147 mW
top-main-15-r1,gcr,signoff,0.6556,0,0.058,0,0,386364,main-rtl-15.rst,make signoff of 5e699ee (release 1.5's function in rtl/ through release 1.4's flow) 10:01 to 13:05 UTC exit 2: SIGNOFF PASS gcr_tile and SIGNOFF FAIL gcr on antenna (3 nets at tile inputs on Metal3) and electrical (1 SRAM address pin slew 0.614 ns); own checks PASS; gatesim 22 of 22 with the status run; not a release
eco-trial-16,gcr,eco,,,,,,,release-1.6.rst,routed-top repair of release 1.6 on top-main-15-r1's routed database: first routing stopped on DRT-1231 at a pin beside a new cell; then 273 nets made by an earlier session stayed unrouted; fixed before the builds below
tile-trial-16a,gcr_tile,signoff,0.3519,0,0.0891,0,0,312270,release-1.6.rst,first tile with shared tie cells (427) and spares; hold margin 0.1 (367 delay cells); SIGNOFF FAIL on fanout (two edge_clk branch buffers of 16) and record (outline moved)
top-trial-16a,gcr,signoff,,,,0,0,,release-1.6.rst,first top with the smaller tiles against tile-trial-16a: antenna and SRAM slew rows no longer fail; 3 pins over the capacitance limit after the second repair pass (372 fF); 92348 placed cells with four tiles
tile-trial-16b,gcr_tile,signoff,0.1805,0,0.0799,0,0,308020,release-1.6.rst,hold margin 0.08 (181 delay cells) and 16 spare groups; SIGNOFF PASS gcr_tile; runs/signoff.csv tile rows recorded from it
top-trial-16b,gcr,route,,,,103,,,release-1.6.rst,global route left 103 overflow in five nets over the upper macro row; a repair buffer 230 um from every spare group
top-trial-16c,gcr,eco,,,,0,,,release-1.6.rst,Metal2 0.5 and Metal4-5 0.1 reserve: no overflow; diodes added before the repair's routing stopped it on DRT-1231 at an SCD pin
top-trial-16d,gcr,signoff,0.6139,0,0.0876,0,0,394389,release-1.6.rst,flow of c013d5e in a separate folder: SIGNOFF PASS gcr (30 passed); 154.81 mW; 20022 placed cells; runs/signoff.csv top rows recorded from it
tile-release-16-r1,gcr_tile,signoff,0.1805,0,0.0799,0,0,308020,release-1.6.rst,tile in the clean make signoff of release 1.6: SIGNOFF PASS gcr_tile (29 passed); 390 tie cells; 17865 placed cells; figures equal to tile-trial-16b
top-release-16-r1,gcr,signoff,0.6139,0,0.0876,0,0,394389,release-1.6.rst,clean make signoff from c013d5e (moved to d21cecc in the repair stage) 16:41 to 18:11 UTC exit 0: SIGNOFF PASS gcr (31 passed) and gcr_tile; own checks PASS; hold +0.089 func +0.088 shift; 154.81 mW; 91482 placed cells with four tiles; four detailed-routing passes after the main route
tile-util-a,gcr_tile,route,0.2426,0,0.0781,0,0,299525,tile-utilization.rst,tile alone at 672.96 x 737.10 um with a clock tree of sg13g2_buf_4 every 200 um (665 buffers in place of 869 sg13g2_buf_8): placed 57.6% final 61.7%; slack from signoff --only timing
tile-util-b,gcr_tile,route,-0.1475,-0.4548,0.0706,0,0,298587,tile-utilization.rst,as tile-util-a with synthesis without hierarchy: 7924 um2 less logic at the floorplan; placed 56.6% final 61.5%; setup fails at sign-off (5 endpoints)
tile-rebuild-16,gcr_tile,signoff,0.1805,0,0.0799,0,0,308023,tile-utilization.rst,make signoff of 6b6e96a (release 1.6) in a fresh clone: SIGNOFF PASS gcr_tile; every sign-off figure equals release 1.6's; corrected check-targets: tile utilization 0.6730 (FAIL without its row in signoff/pending)
top-rebuild-16,gcr,signoff,0.6139,0,0.0876,0,0,394389,tile-utilization.rst,same run 03:04 to 04:44 UTC: SIGNOFF PASS gcr; own checks of 6b6e96a PASS; corrected check-targets OPEN with tile_utilization listed; corrected floorplan check on the placed tile 0.6092 (MISS without its row)
top-rebuild-16-ant,gcr,gds,,,,0,,,release-1.7.rst,make gcr of cba62a2 (release 1.6's layout inputs) in a fresh clone with tile-trial-17a's tile: check-antenna FAIL with 39 nets over 200 and 33 over 220 (worst 1401.0 on Metal3) where check_antennas found none; 143 antenna diodes
tile-trial-17a,gcr_tile,signoff,0.1805,0,0.0799,0,0,308023,release-1.7.rst,make gcr_tile views-gcr_tile then make signoff in an empty build folder on the content of 2186fec: SIGNOFF PASS gcr_tile; every sign-off figure equals release 1.6's
top-trial-17a,gcr,signoff,0.6064,0,0.0839,0,0,401349,release-1.7.rst,same run 17:07 UTC: SIGNOFF PASS gcr (31 passed); 1322 edge diodes; 92756 placed cells with four tiles; two detailed-routing passes after the main route; make signoff exit 2 because check-antenna at 2186fec passed the deck a relative report path; the same GDS gave no net over 200
top-record-17a,gcr,signoff,0.6064,0,0.0839,0,0,401349,release-1.7.rst,signoff run signoff/gcr.toml -j 4 --record on top-trial-17a's build: SIGNOFF PASS gcr (30 passed; record not applicable while it records); runs/signoff.csv holds release 1.7's top figures
tile-release-17-r1,gcr_tile,signoff,0.1805,0,0.0799,0,0,308023,release-1.7.rst,clean make signoff from 967281b in a fresh clone 18:36 to 20:28 UTC exit 0: SIGNOFF PASS gcr_tile; figures equal tile-trial-17a's and release 1.6's
top-release-17-r1,gcr,signoff,0.6064,0,0.0839,0,0,401349,release-1.7.rst,same run: SIGNOFF PASS gcr (31 passed); own checks PASS but check-targets OPEN with tile_utilization listed; check-antenna PASS with no net over 200; 1322 edge diodes; 92756 placed cells with four tiles; two detailed-routing passes after the main route
