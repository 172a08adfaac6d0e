run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001a,2026-12-20,xbar_tile,5_scan_stitch,ebc74a8,68.8,0.0,-10.3,21,,2313.6,10332,depth 6; pins clustered by the pin placer
001b,2026-12-20,xbar_tile,5_scan_stitch,ebc74a8,10.6,0.0,-10.3,7821,,2302.0,10249,crosspoint column regions; rejected
001c,2026-12-20,xbar_tile,5_scan_stitch,ebc74a8,88.5,0.0,-10.3,6,,2314.2,10397,row-bus and stream pins spread; kept
002a,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-194.6,-6039.5,12.0,,,2239.4,18679,edge strips open; spine 19.98 um
002b,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-153.8,-3441.3,3.9,,,2209.7,18203,no edge strips
002c,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-85.0,-1626.4,12.2,,,2244.2,18705,strips blocked but for a window at each ready pin; kept
002d,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-343.8,-6966.0,11.7,,,2256.5,18829,idle controllers held opposite their tiles; rejected
003a,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-53.9,-143.7,12.0,1566,,2206.4,18244,tile 001c; spine 19.98 um at 50% of tracks
003b,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-109.5,-137.0,12.2,26,,2251.4,18769,spine 28.08 um at 35%
003c,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-84.5,-121.3,12.3,46,,2233.0,18472,spine 24.84 um at 40%
003d,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,45.6,0.0,12.3,224,,2231.0,18406,ready gates held in their windows; kept
004a,2026-12-20,xbar_tile,5_scan_stitch,e3f1026,65.4,0.0,-10.4,5,,2845.3,12249,crosspoint depth 8
004b,2026-12-20,xbar_top,5_scan_stitch,e3f1026,16.3,0.0,18.4,44,,2240.0,18796,tile at depth 8; top netlist from the depth-6 RTL
005a,2026-12-20,xbar_top,5_scan_stitch,519f6fc,-52.3,-52.6,18.6,,,2283.8,19289,depth 8 top netlist; idle run compare on the enable path
005b,2026-12-20,xbar_top,5_scan_stitch,519f6fc,18.7,0.0,19.2,,,2283.8,19289,idle compare a cycle ahead
006a,2026-12-20,xbar_tile,6_cts,fb7f93b,3.7,0.0,11.7,,,,,leaf clusters of 12 um; 1951 clock buffers; hold repair at its buffer limit
006b,2026-12-20,xbar_tile,6_cts,fb7f93b,33.5,0.0,9.9,,,,,leaves of 24 sinks within 40 um; HB cells for hold
006c,2026-12-20,xbar_tile,7_route,fb7f93b,35.5,0.0,5.5,12,0,3135.1,15974,detailed route clean in 5 iterations
006d,2026-12-20,xbar_tile,9_eco,fb7f93b,35.5,0.0,10.0,,0,3161.2,16427,sign-off PASS: setup +43.3 ps and hold +8.3 ps extracted
007,2026-12-20,xbar_tile,9_eco,42303a8,34.3,0.0,10.0,,0,3167.6,16628,eight VSS straps above the band; sign-off PASS (setup +41.9 ps and hold +8.9 ps extracted)
008,2026-12-20,xbar_top,9_eco,a4d32ed,22.9,0.0,13.8,1294,0,,,first top back end (stages of af377c5 before its sign-off fixes); sign-off failed structure crossings gatesim clocks ir
009,2026-12-20,xbar_top,9_eco,d0f7714,26.8,0.0,13.3,1261,0,2677.8,24835,M8 at 6.25 um; enable registers at their gates; sign-off failed placement (tool) routing (time-out) drc (V6) record
010,2026-12-20,xbar_top,9_eco,8123f58,34.2,0.0,14.1,1002,0,2663.1,24597,V6 cut pitch in the spine; sign-off stopped after clocks failed (enable register clock slew 72 ps)
011,2026-12-20,xbar_top,9_eco,9dea221,38.3,0.0,14.4,949,0,2661.7,24562,"clock buffer beside each enable register; sign-off FAIL on the routing check time-out alone, placement open (tool)"
012a,2026-12-21,xbar_top,9_eco,75ec816,37.8,0.0,14.5,949,0,2663.3,24584,tile abstract blocked whole below M6 inside a 1 um margin (script not committed); routing check finishes but 296 end-of-line markers at M5 pins a strip
012,2026-12-21,xbar_top,9_eco,a685608,50.4,0.0,14.4,1326,0,2685.2,24826,pin extensions joined to their pins in the abstract; routing check PASS in 1311 s
013a,2026-12-21,xbar_top,9_eco,1e565fa,58.6,0.0,13.7,1067,0,2091.0,18199,no noise-cure buffering (script not committed); 1087 edges after repair
013b,2026-12-21,xbar_top,9_eco,1e565fa,42.8,0.0,16.4,1302,0,2694.0,25011,rows at every height under soft blockages (script not committed); placement check PASS; 1183 after repair
013c,2026-12-21,xbar_top,9_eco,1e565fa,17.3,0.0,16.9,182,0,,,013a at spine density 0.35 (script not committed); 195 after repair; setup too thin
013d,2026-12-21,xbar_top,9_eco,1e565fa,41.9,0.0,10.2,1016,0,2034.4,17449,013a with hold repair of missed ends only (script not committed); 1160 after repair
013e,2026-12-21,xbar_top,9_eco,1e565fa,60.6,0.0,10.5,1263,0,1887.6,15837,013d without the placer's buffers (script not committed); 1348 after repair
013f,2026-12-21,xbar_top,9_eco,1e565fa,24.6,0.0,10.6,1308,0,,,013e with rows at every height (script not committed); 1139 after repair; setup too thin
013g,2026-12-21,xbar_top,9_eco,1e565fa,50.6,0.0,10.2,1866,0,,,013f at spine density 0.45 (script not committed); 1771 after repair
013,2026-12-21,xbar_top,9_eco,5d877ea,44.6,0.0,10.4,987,0,2042.2,17430,"rows at every height; no noise cures; hold of missed ends; 1078 edges after repair; sign-off FAIL on electrical alone (scan_en slew 332 ps), placement PASS"
013h,2026-12-21,xbar_top,9_eco,1e565fa,50.2,0.0,10.3,1536,0,,,013 with VDD and VSS M7 straps 5.4 um apart (script not committed); 1944 after repair
013i,2026-12-21,xbar_top,9_eco,1e565fa,15.4,0.0,10.7,2051,0,2137.7,18046,013 at spine density 0.35 (script not committed); 2066 after repair
013j,2026-12-21,xbar_top,9_eco,1e565fa,11.0,0.0,10.4,2078,0,2013.4,17286,013 at spine density 0.45 (script not committed); 2554 after repair
013k,2026-12-21,xbar_top,7_route,1e565fa,3.8,0.0,8.5,1740,0,,,013 with one site of padding on every cell (script not committed); 1635 after repair
013l,2026-12-21,xbar_top,9_eco,1e565fa,44.6,0.0,10.4,987,0,2042.2,17430,013 with routability-driven placement (script not committed); placed as 013
014t,2026-12-21,xbar_tile,9_eco,e2f5799,34.3,0.0,10.0,,0,3167.6,16628,tile of run 007 rebuilt bit for bit in the clean make signoff; sign-off PASS (setup +41.9 ps and hold +8.9 ps extracted)
014,2026-12-21,xbar_top,9_eco,e2f5799,47.5,0.0,10.2,987,0,2040.0,17429,design repair with scan_en free; 1087 edges after repair; clean make signoff: sign-off PASS (setup +72.9 ps and hold +10.0 ps extracted) and own checks PASS
015t,2026-12-21,xbar_tile,9_eco,74eb42a,34.3,0.0,10.0,,0,3167.6,16628,release 1.0 run from a fresh clone: sign-off PASS (setup +41.9 ps and hold +8.9 ps extracted) and PASS with --release
015,2026-12-21,xbar_top,9_eco,74eb42a,47.5,0.0,10.2,987,0,2040.0,17429,release 1.0 run from a fresh clone: 1087 edges after repair; sign-off PASS (setup +72.9 ps and hold +10.0 ps extracted) and PASS with --release; own checks and hand-off read-back PASS
016a,2026-12-21,xbar_top,7_route,74eb42a,,,,987,,,,014 with one full global route after the repair (script not committed); 1225 edges after it
016b,2026-12-21,xbar_top,7_route,74eb42a,36.9,0.0,9.5,650,,,,sparse spine stacks through M3 and M4 pieces (script not committed); 1204 edges after repair
016c,2026-12-21,xbar_top,7_route,74eb42a,,,,650,,,,016b with one full global route after the repair (script not committed); 620 edges after it
016d,2026-12-21,xbar_top,7_route,74eb42a,57.8,0.0,6.8,663,,,,016b at top density 0.45 (script not committed); 360 edges after repair
016e,2026-12-21,xbar_top,7_route,74eb42a,-32.1,,6.9,692,,,,016b at top density 0.40 (script not committed); 416 edges after repair
016f,2026-12-21,xbar_top,7_route,74eb42a,10.1,0.0,4.3,743,,,,016b at top density 0.35 (script not committed); 2008 edges after repair
016g,2026-12-21,xbar_top,7_route,74eb42a,69.2,0.0,10.0,73,,,,016b at density 0.5 in global placement only (script not committed); 203 edges after repair
016h,2026-12-21,xbar_top,7_route,74eb42a,46.2,0.0,9.5,538,,,,016b at top density 0.55 (script not committed); 1419 edges after repair
016i,2026-12-21,xbar_top,9_eco,74eb42a,10.4,0.0,10.2,661,0,,,016b at top density 0.5 (script not committed); 854 edges after repair
016,2026-12-21,xbar_top,9_eco,74eb42a,20.9,0.0,10.3,661,0,2008.9,17068,016i with one full global route after the repair (script not committed); 854 edges after repair and 49 after the full route; sign-off IR FAIL (VDD 2.51% at full load); setup +54.4 ps and hold +6.1 ps extracted
