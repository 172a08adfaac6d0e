run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001a,2026-12-20,xbar_tile,5_scan_stitch,ebc74a8,68.8,0.0,-10.3,,,2313.6,10332,router: 21 overflowed tracks; depth 6; pins clustered by the pin placer
001b,2026-12-20,xbar_tile,5_scan_stitch,ebc74a8,10.6,0.0,-10.3,,,2302.0,10249,router: 7821 overflowed tracks; crosspoint column regions; rejected
001c,2026-12-20,xbar_tile,5_scan_stitch,ebc74a8,88.5,0.0,-10.3,,,2314.2,10397,router: 6 overflowed tracks; row-bus and stream pins spread; kept
002a,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-194.6,-6039.5,12.0,,,2239.4,18679,edge strips open; spine 19.98 um
002b,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-153.8,-3441.3,3.9,,,2209.7,18203,no edge strips
002c,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-85.0,-1626.4,12.2,,,2244.2,18705,strips blocked but for a window at each ready pin; kept
002d,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-343.8,-6966.0,11.7,,,2256.5,18829,idle controllers held opposite their tiles; rejected
003a,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-53.9,-143.7,12.0,,,2206.4,18244,router: 1566 overflowed tracks; tile 001c; spine 19.98 um at 50% of tracks
003b,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-109.5,-137.0,12.2,,,2251.4,18769,router: 26 overflowed tracks; spine 28.08 um at 35%
003c,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,-84.5,-121.3,12.3,,,2233.0,18472,router: 46 overflowed tracks; spine 24.84 um at 40%
003d,2026-12-20,xbar_top,5_scan_stitch,ebc74a8,45.6,0.0,12.3,,,2231.0,18406,router: 224 overflowed tracks; ready gates held in their windows; kept
004a,2026-12-20,xbar_tile,5_scan_stitch,e3f1026,65.4,0.0,-10.4,,,2845.3,12249,router: 5 overflowed tracks; crosspoint depth 8
004b,2026-12-20,xbar_top,5_scan_stitch,e3f1026,16.3,0.0,18.4,,,2240.0,18796,router: 44 overflowed tracks; tile at depth 8; top netlist from the depth-6 RTL
005a,2026-12-20,xbar_top,5_scan_stitch,519f6fc,-52.3,-52.6,18.6,,,2283.8,19289,depth 8 top netlist; idle run compare on the enable path
005b,2026-12-20,xbar_top,5_scan_stitch,519f6fc,18.7,0.0,19.2,,,2283.8,19289,idle compare a cycle ahead
006a,2026-12-20,xbar_tile,6_cts,fb7f93b,3.7,0.0,11.7,,,,,leaf clusters of 12 um; 1951 clock buffers; hold repair at its buffer limit
006b,2026-12-20,xbar_tile,6_cts,fb7f93b,33.5,0.0,9.9,,,,,leaves of 24 sinks within 40 um; HB cells for hold
006c,2026-12-20,xbar_tile,7_route,fb7f93b,35.5,0.0,5.5,,0,3135.1,15974,router: 12 overflowed gcell edges; detailed route clean in 5 iterations
006d,2026-12-20,xbar_tile,9_eco,fb7f93b,35.5,0.0,10.0,,0,3161.2,16427,sign-off PASS: setup +43.3 ps and hold +8.3 ps extracted
007,2026-12-20,xbar_tile,9_eco,42303a8,34.3,0.0,10.0,,0,3167.6,16628,eight VSS straps above the band; sign-off PASS (setup +41.9 ps and hold +8.9 ps extracted)
008,2026-12-20,xbar_top,9_eco,a4d32ed,22.9,0.0,13.8,,0,,,router: 1294 overflowed gcell edges; first top back end (stages of af377c5 before its sign-off fixes); sign-off failed structure crossings gatesim clocks ir
009,2026-12-20,xbar_top,9_eco,d0f7714,26.8,0.0,13.3,,0,2677.8,24835,router: 1261 overflowed gcell edges; M8 at 6.25 um; enable registers at their gates; sign-off failed placement (tool) routing (time-out) drc (V6) record
010,2026-12-20,xbar_top,9_eco,8123f58,34.2,0.0,14.1,,0,2663.1,24597,router: 1002 overflowed gcell edges; V6 cut pitch in the spine; sign-off stopped after clocks failed (enable register clock slew 72 ps)
011,2026-12-20,xbar_top,9_eco,9dea221,38.3,0.0,14.4,,0,2661.7,24562,"router: 949 overflowed gcell edges; clock buffer beside each enable register; sign-off FAIL on the routing check time-out alone, placement open (tool)"
012a,2026-12-21,xbar_top,9_eco,75ec816,37.8,0.0,14.5,,0,2663.3,24584,router: 949 overflowed gcell edges; tile abstract blocked whole below M6 inside a 1 um margin (script not committed); routing check finishes but 296 end-of-line markers at M5 pins a strip
012,2026-12-21,xbar_top,9_eco,a685608,50.4,0.0,14.4,,0,2685.2,24826,router: 1326 overflowed gcell edges; pin extensions joined to their pins in the abstract; routing check PASS in 1311 s
013a,2026-12-21,xbar_top,9_eco,1e565fa,58.6,0.0,13.7,,0,2091.0,18199,router: 1067 overflowed gcell edges; no noise-cure buffering (script not committed); 1087 edges after repair
013b,2026-12-21,xbar_top,9_eco,1e565fa,42.8,0.0,16.4,,0,2694.0,25011,router: 1302 overflowed gcell edges; rows at every height under soft blockages (script not committed); placement check PASS; 1183 after repair
013c,2026-12-21,xbar_top,9_eco,1e565fa,17.3,0.0,16.9,,0,,,router: 182 overflowed gcell edges; 013a at spine density 0.35 (script not committed); 195 after repair; setup too thin
013d,2026-12-21,xbar_top,9_eco,1e565fa,41.9,0.0,10.2,,0,2034.4,17449,router: 1016 overflowed gcell edges; 013a with hold repair of missed ends only (script not committed); 1160 after repair
013e,2026-12-21,xbar_top,9_eco,1e565fa,60.6,0.0,10.5,,0,1887.6,15837,router: 1263 overflowed gcell edges; 013d without the placer's buffers (script not committed); 1348 after repair
013f,2026-12-21,xbar_top,9_eco,1e565fa,24.6,0.0,10.6,,0,,,router: 1308 overflowed gcell edges; 013e with rows at every height (script not committed); 1139 after repair; setup too thin
013g,2026-12-21,xbar_top,9_eco,1e565fa,50.6,0.0,10.2,,0,,,router: 1866 overflowed gcell edges; 013f at spine density 0.45 (script not committed); 1771 after repair
013,2026-12-21,xbar_top,9_eco,5d877ea,44.6,0.0,10.4,,0,2042.2,17430,"router: 987 overflowed gcell edges; rows at every height; no noise cures; hold of missed ends; 1078 edges after repair; sign-off FAIL on electrical alone (scan_en slew 332 ps), placement PASS"
013h,2026-12-21,xbar_top,9_eco,1e565fa,50.2,0.0,10.3,,0,,,router: 1536 overflowed gcell edges; 013 with VDD and VSS M7 straps 5.4 um apart (script not committed); 1944 after repair
013i,2026-12-21,xbar_top,9_eco,1e565fa,15.4,0.0,10.7,,0,2137.7,18046,router: 2051 overflowed gcell edges; 013 at spine density 0.35 (script not committed); 2066 after repair
013j,2026-12-21,xbar_top,9_eco,1e565fa,11.0,0.0,10.4,,0,2013.4,17286,router: 2078 overflowed gcell edges; 013 at spine density 0.45 (script not committed); 2554 after repair
013k,2026-12-21,xbar_top,7_route,1e565fa,3.8,0.0,8.5,,0,,,router: 1740 overflowed gcell edges; 013 with one site of padding on every cell (script not committed); 1635 after repair
013l,2026-12-21,xbar_top,9_eco,1e565fa,44.6,0.0,10.4,,0,2042.2,17430,router: 987 overflowed gcell edges; 013 with routability-driven placement (script not committed); placed as 013
014t,2026-12-21,xbar_tile,9_eco,e2f5799,34.3,0.0,10.0,,0,3167.6,16628,tile of run 007 rebuilt bit for bit in the clean make signoff; sign-off PASS (setup +41.9 ps and hold +8.9 ps extracted)
014,2026-12-21,xbar_top,9_eco,e2f5799,47.5,0.0,10.2,644,0,2040.0,17429,router: 987 overflowed gcell edges at the first global route; design repair with scan_en free; 763 gcells after repair; clean make signoff: sign-off PASS (setup +72.9 ps and hold +10.0 ps extracted) and own checks PASS
015t,2026-12-21,xbar_tile,9_eco,74eb42a,34.3,0.0,10.0,,0,3167.6,16628,release 1.0 run from a fresh clone: sign-off PASS (setup +41.9 ps and hold +8.9 ps extracted) and PASS with --release
015,2026-12-21,xbar_top,9_eco,74eb42a,47.5,0.0,10.2,644,0,2040.0,17429,router: 987 overflowed gcell edges at the first global route; release 1.0 run from a fresh clone: 763 gcells after repair; sign-off PASS (setup +72.9 ps and hold +10.0 ps extracted) and PASS with --release; own checks and hand-off read-back PASS
016a,2026-12-21,xbar_top,7_route,74eb42a,,,,,,,,router: 987 overflowed gcell edges; 014 with one full global route after the repair (script not committed); 1225 edges after it
016b,2026-12-21,xbar_top,7_route,74eb42a,36.9,0.0,9.5,,,,,router: 650 overflowed gcell edges; sparse spine stacks through M3 and M4 pieces (script not committed); 1204 edges after repair
016c,2026-12-21,xbar_top,7_route,74eb42a,,,,,,,,router: 650 overflowed gcell edges; 016b with one full global route after the repair (script not committed); 620 edges after it
016d,2026-12-21,xbar_top,7_route,74eb42a,57.8,0.0,6.8,,,,,router: 663 overflowed gcell edges; 016b at top density 0.45 (script not committed); 360 edges after repair
016e,2026-12-21,xbar_top,7_route,74eb42a,-32.1,,6.9,,,,,router: 692 overflowed gcell edges; 016b at top density 0.40 (script not committed); 416 edges after repair
016f,2026-12-21,xbar_top,7_route,74eb42a,10.1,0.0,4.3,,,,,router: 743 overflowed gcell edges; 016b at top density 0.35 (script not committed); 2008 edges after repair
016g,2026-12-21,xbar_top,7_route,74eb42a,69.2,0.0,10.0,,,,,router: 73 overflowed gcell edges; 016b at density 0.5 in global placement only (script not committed); 203 edges after repair
016h,2026-12-21,xbar_top,7_route,74eb42a,46.2,0.0,9.5,,,,,router: 538 overflowed gcell edges; 016b at top density 0.55 (script not committed); 1419 edges after repair
016i,2026-12-21,xbar_top,9_eco,74eb42a,10.4,0.0,10.2,,0,,,router: 661 overflowed gcell edges; 016b at top density 0.5 (script not committed); 854 edges after repair
016,2026-12-21,xbar_top,9_eco,74eb42a,20.9,0.0,10.3,,0,2008.9,17068,router: 661 overflowed gcell edges; 016i with one full global route after the repair (script not committed); 854 edges after repair and 49 after the full route; sign-off IR FAIL (VDD 2.51% at full load); setup +54.4 ps and hold +6.1 ps extracted
017a,2026-12-21,xbar_top,9_eco,bbf6b87,54.9,0.0,10.1,820,0,,,SPINE_STACK_PITCH=0 SPINE_STRAP_KEEPOUT=0 ROUTE_SETUP_OPTIONS= (release 1.0 grid and repair on the new tile); 1230 gcells after repair
017b,2026-12-21,xbar_top,7_route,bbf6b87,5.6,0.0,6.2,40,1,,,SPINE_STACK_PITCH=2.7 SPINE_STRAP_KEEPOUT=0 ROUTE_SETUP_OPTIONS= (stacks every 2.7 um; repair of every cell at global route); 709 gcells after repair; stopped in the ECO stage
017c,2026-12-21,xbar_top,7_route,bbf6b87,5.7,0.0,6.2,40,1,,,SPINE_STACK_PITCH=2.7 SPINE_STRAP_KEEPOUT=0 (repair of failing paths only); 38 gcells after repair; stopped in the ECO stage
017d,2026-12-21,xbar_top,7_route,bbf6b87,,,,407,,,,SPINE_STACK_PITCH=2.7 SPINE_STACK_STAGGER=3 SPINE_STRAP_KEEPOUT=0 (stacks staggered from strap to strap); 244 gcells after repair; stopped before detailed routing
017e,2026-12-21,xbar_top,9_eco,bbf6b87,29.7,0.0,10.1,45,0,,,SPINE_STACK_PITCH=2.7 SPINE_PLACE_DENSITY=0.45 SPINE_STRAP_KEEPOUT=0; 39 gcells after repair
017f,2026-12-21,xbar_top,7_route,bbf6b87,,,,27,2,,,"SPINE_STRAP_KEEPOUT=0 (stacks every 5.4 um, cells under the M3 straps); 26 gcells after repair; detailed routing stopped after 20 minutes with 2 violations on M2"
017i,2026-12-21,xbar_top,9_eco,bbf6b87,37.5,0.0,10.8,39,0,,,"design of bbf6b87; 39 gcells after repair; sign-off slack +45.9 ps and +10.6 ps, IR VDD 0.80% and VSS 0.91% at full load"
017k,2026-12-21,xbar_top,9_eco,f35f61d,23.5,0.0,12.1,13,0,,,"design of f35f61d (repair behind the tree aims 50 ps, delay on the s_axis_tready enables); 24 gcells after repair; sign-off slack +63.6 ps and +11.2 ps"
017l,2026-12-21,xbar_top,9_eco,f35f61d,62.7,0.0,10.2,17,0,,,SPINE_STACK_PITCH=10.8; 20 gcells after repair; not taken (IR share)
017m,2026-12-21,xbar_top,9_eco,f35f61d,13.6,0.0,11.2,16,0,,,TOP_TREE_SETUP_MARGIN=70; 14 gcells after repair; hold cells behind an s_axis_tready gate
017n,2026-12-21,xbar_top,9_eco,e2a3b4f,51.6,0.0,11.1,18,0,,,TOP_TREE_SETUP_MARGIN=50 (nets behind the s_axis_tready gates kept from repair); 28 gcells after repair; sign-off slack +60.8 ps and +9.4 ps
017o,2026-12-21,xbar_top,9_eco,e2a3b4f,84.7,0.0,11.8,14,0,,,"design of e2a3b4f; 21 gcells after repair; whole sign-off: tile PASS, top FAIL on electrical alone (scan_in[28] without its port buffer)"
017,2026-12-21,xbar_top,9_eco,9d2a284,84.6,0.0,11.1,14,0,,,"release 1.1 layout; 34 gcells after repair and in the ECO stage; sign-off electrical, slack, structure, placement, equiv and LVS PASS (+86.6 ps and +9.5 ps)"
018t,2026-12-21,xbar_tile,9_eco,9d2a284,48.9,0.0,10.0,29,0,3138.7,16154,release 1.1 run from a fresh clone: 18 gcells after repair; no load-free cell; sign-off PASS (setup +61.2 ps and hold +8.4 ps extracted) and PASS with --release
018,2026-12-21,xbar_top,9_eco,9d2a284,84.6,0.0,11.1,14,0,2016.4,17489,release 1.1 run from a fresh clone: 34 gcells after repair and in the ECO stage; sign-off PASS (setup +86.6 ps and hold +9.5 ps extracted) and PASS with --release; hand-off read-back and comparison PASS; own checks PASS (flat hold +1.6 ps)
019ta,2026-12-21,xbar_tile,9_eco,74ab9c3,48.9,0.0,10.0,29,0,3138.7,16154,BAND_PORT_ROWS_TOP=0 BAND_STRAP_KEEPOUT_TOP=0 (release 1.1 placement); 18 gcells after repair and in the ECO stage; repeats run 018
019tb,2026-12-21,xbar_tile,9_eco,74ab9c3,36.9,0.0,10.0,4,0,3162.1,16322,BAND_PORT_ROWS_TOP=0 (strap keep-outs alone); 3 gcells after repair and in the ECO stage
019tc,2026-12-21,xbar_tile,9_eco,74ab9c3,22.1,0.0,10.0,1,0,3180.0,16496,BAND_STRAP_KEEPOUT_TOP=0 (port rows alone); 1 gcell after repair and in the ECO stage
019td,2026-12-21,xbar_tile,9_eco,74ab9c3,42.2,0.0,10.1,0,0,3171.3,16338,design of 74ab9c3 (both band keep-outs); no overflow after repair or in the ECO stage; sign-off slack +47.6 ps and +10.0 ps
019te,2026-12-21,xbar_tile,9_eco,ea6da74,45.2,0.0,9.9,0,0,3167.0,16405,design of ea6da74 (ECO setup aim 55 ps); no overflow after repair or in the ECO stage; sign-off slack +53.1 ps and +9.4 ps
019tf,2026-12-21,xbar_tile,9_eco,0955608,45.0,0.0,10.2,0,0,3168.9,16413,design of 0955608 (ECO setup aim 65 ps); no overflow after repair or in the ECO stage; sign-off slack +64.9 ps and +10.0 ps; electrical PASS
020i,2026-12-21,xbar_top,7_route,47f266c,-43.0,-112.5,10.1,2050,,,,"tile of run 019, one setup repair behind the tree (stage -42.2 ps); 2,621 gcells after repair; stopped before detailed routing"
020a,2026-12-21,xbar_top,7_route,4965b3f,35.8,0.0,11.0,12,,,,ROW_BUS_STEERING=0; 13 gcells after repair; global route only
020b,2026-12-21,xbar_top,7_route,4965b3f,13.1,0.0,10.9,98,,,,SPINE_M6_ADJUSTMENT=1.0 M7_ADJUSTMENT=0.25; 91 gcells after repair; global route only
020c,2026-12-21,xbar_top,7_route,4965b3f,33.8,0.0,10.9,1,,,,SPINE_M6_ADJUSTMENT=1.0; 1 gcell after repair; global route only
020d,2026-12-21,xbar_top,7_route,4965b3f,29.8,0.0,-1.0,7,,,,SPINE_M6_ADJUSTMENT=0.5 REPAIRED_FULL_ROUTE=1; 1 gcell after repair; global route only
020e,2026-12-21,xbar_top,7_route,4965b3f,33.5,0.0,10.4,2986,,,,"ROW_BUS_BAND_LAYERS=M6-M7; 3,048 gcells after repair; global route only"
020g,2026-12-21,xbar_top,7_route,4965b3f,36.5,0.0,10.7,0,,,,"SPINE_STACK_PITCH=2.7 from the floorplan; 1,872 gcells after repair (2,950 with REPAIRED_FULL_ROUTE=1); stopped before detailed routing"
020h,2026-12-21,xbar_top,7_route,4965b3f,31.4,0.0,10.5,0,,,,TOP_TREE_SETUP_MARGIN=90 from the tree stage (+46.1 ps there; -40.8 and -20.7 ps at 80 and 100); 1 gcell after repair; global route only
020f,2026-12-21,xbar_top,9_eco,4965b3f,74.2,0.0,10.1,0,0,2016.6,17663,design of 4965b3f on the tile of trial 019tf; no overflow after repair or in the ECO stage; sign-off slack +77.0 ps and +10.1 ps
021t,2026-12-21,xbar_tile,9_eco,a31e7b1,45.0,0.0,10.2,0,0,3168.9,16413,release 1.2 run from a fresh clone: no overflow after repair or in the ECO stage; no load-free cell; sign-off PASS (setup +64.9 ps and hold +10.0 ps extracted) and PASS with --release
021,2026-12-21,xbar_top,9_eco,a31e7b1,74.2,0.0,10.1,0,0,2016.6,17663,release 1.2 run from a fresh clone: no overflow after repair or in the ECO stage; sign-off PASS (setup +77.0 ps and hold +10.1 ps extracted) and PASS with --release; hand-off read-back and comparison PASS; own checks PASS but the tile model check (0.64 ps looser than flat timing at SS against 0.5 ps)
022t1,2026-12-22,xbar_tile,9_eco,65ff086,48.0,0.0,10.0,0,0,3197.6,16925,"root clock buffer at the clock pin, from release 1.2's placed tile; sign-off slack +49.5 ps and +8.9 ps"
022a,2026-12-22,xbar_top,9_eco,65ff086,67.8,0.0,10.5,3136,0,2009.5,17365,"on tile 022t1 with the enable registers' clock delayed; 3,921 gcells after repair; tile model 1.55 ps looser than flat timing at the tile's outputs"
022a-s10,2026-12-22,xbar_top,7_route,65ff086,,,,41,,,,"SPINE_M6_ADJUSTMENT=1.0 from 022a's tree; 57 gcells after repair; global route only"
022a-s70,2026-12-22,xbar_top,7_route,65ff086,,,,0,,,,"SPINE_M6_ADJUSTMENT=0.7 from 022a's tree; none after repair; global route only"
022a-s65,2026-12-22,xbar_top,7_route,65ff086,,,,2759,,,,"SPINE_M6_ADJUSTMENT=0.65 from 022a's tree; 3,654 gcells after repair; global route only"
022c,2026-12-22,xbar_top,7_route,65ff086,21.0,0.0,10.0,0,,,,"tile model with an 8 fF output load limit; 4,947 gcells after the incremental route of the repair; tree-stage slack; stopped in detailed routing"
022c-full,2026-12-22,xbar_top,7_route,65ff086,29.2,0.0,6.4,0,,,,"REPAIRED_FULL_ROUTE=1 from 022c's tree; none after repair; global route only"
022d,2026-12-22,xbar_top,9_eco,65ff086,33.2,0.0,10.2,0,0,2136.9,18276,"as 022c-full through the ECO stage; no overflow at any route; tile model check PASS"
022e,2026-12-22,xbar_top,9_eco,65ff086,68.7,0.0,10.2,0,0,2136.9,18276,"ECO stage of 022d aiming 70 ps; sign-off slack +75.6 ps and +3.8 ps (hold 8 ps looser in the flow); tile model check PASS"
022f,2026-12-22,xbar_top,9_eco,65ff086,72.5,0.0,10.2,0,0,2136.9,18276,"ECO stage of 022d aiming 90 ps; not signed off"
023t1,2026-12-22,xbar_tile,9_eco,128ab89,49.4,0.0,9.5,0,0,3198.4,16956,"port budgets per corner in the flow; sign-off slack +49.8 ps and +8.1 ps"
023t2,2026-12-22,xbar_tile,9_eco,128ab89,48.5,0.0,9.7,0,0,3219.2,17120,"ECO stage of 023t1 at an area-per-period trade of 20; sign-off slack +77.5 ps and +8.8 ps; chosen"
023t3,2026-12-22,xbar_tile,9_eco,128ab89,43.9,0.0,10.7,0,0,3203.4,16860,"hold budget of -30 ps on m_axis_tready, from the floorplan; sign-off slack +59.4 ps and +9.9 ps; not kept"
023a,2026-12-22,xbar_top,9_eco,128ab89,63.2,0.0,10.8,0,0,2089.0,18636,"on tile 023t1; no overflow at any route; sign-off slack +63.0 ps and +9.2 ps"
023b,2026-12-22,xbar_top,9_eco,128ab89,63.1,0.0,10.2,0,0,2124.6,17991,"on tile 023t2 with the ECO trade of 20; no overflow at any route; sign-off slack +61.2 ps and +8.0 ps; tile model check PASS; chosen"
023c,2026-12-22,xbar_top,9_eco,128ab89,46.0,0.0,10.2,2661,0,2044.1,17964,"on tile 023t3; 2,889 gcells after repair; not kept"
024t,2026-12-22,xbar_tile,9_eco,8b1d41c,48.5,0.0,9.7,0,0,3219.2,17120,"release 1.2.1 run from a fresh clone: the layout of trial 023t2 exactly; no overflow after repair or in the ECO stage; no load-free cell; sign-off PASS (setup +77.5 ps and hold +8.8 ps extracted) and PASS with --release"
024,2026-12-22,xbar_top,9_eco,8b1d41c,63.1,0.0,10.2,0,0,2124.6,17991,"release 1.2.1 run from a fresh clone: the layout of trial 023b exactly; no overflow at any route; sign-off PASS (setup +61.2 ps and hold +8.0 ps extracted) and PASS with --release; hand-off read-back and comparison PASS; own checks PASS, the tile model check at most 0.04 ps looser than flat timing"
025a,2026-12-22,xbar_top,7_route,c44a1fc,,,,598,,,,"SPINE_EDGE_WIDTH=5 (trial code): the spine's M6 closed 5 um from each edge; 690 gcells after repair; 121 band-source wires in the spine at x = 125 to 145 um; global route only; not kept"
025b,2026-12-22,xbar_top,7_route,c44a1fc,,,,58,,,,"as 025a with SPINE_M6_ADJUSTMENT=0.6; 95 gcells after repair; 134 band-source wires in the spine; global route only; not kept"
025c,2026-12-22,xbar_top,6_cts,c44a1fc,,,,,,,,"ROW_BUS_STRIP=3.24 (trial code); stopped when two trials wrote the same build hash file"
025d,2026-12-22,xbar_top,7_route,c44a1fc,,,,3192,,,,"ROW_BUS_STRIP=4.32 (trial code): band sources' cells moved to the spine's edge rows before the tree; 3,074 gcells after repair; 108 band-source wires in the spine; not kept"
025e,2026-12-22,xbar_top,7_route,c44a1fc,,,,28,,,,"SPINE_M6_ADJUSTMENT=1.0; none after repair; 123 band-source wires in the spine, now on M2 and M4; global route only; not kept"
025f,2026-12-22,xbar_top,7_route,c44a1fc,,,,7316,,,,"SPINE_M6_ADJUSTMENT=0.9; none after repair; 99 band-source wires in the spine; global route only; not kept"
025g,2026-12-22,xbar_top,7_route,c44a1fc,62.0,0.0,-4.9,0,545001,,,"guides from the plan with each trunk over the whole band (trial code); split as planned; the router read the boxes as many routes; not kept"
025h,2026-12-22,xbar_top,7_route,c44a1fc,,,,0,,,,"probe: the global route's guides written, read back and written again came out the same, also those of 025g"
025i,2026-12-22,xbar_top,9_eco,c44a1fc,48.7,0.0,9.9,0,0,2124.7,17993,"guides drawn as the global router draws them (trial code); 1,479 violations left by the route stage, cleared in the ECO stage; ECO with -few_cells"
025j,2026-12-22,xbar_top,9_eco,c44a1fc,64.2,0.0,10.0,0,0,2124.7,17993,"ECO stage of 025i without -few_cells; source 6 to tile 0 from +48.7 to +150.2 ps"
025k,2026-12-22,xbar_top,9_eco,c44a1fc,40.7,0.0,10.3,0,0,2124.7,17993,"as 025i with other guides (hash order); route stage clean; the ECO stage drew guides again for its repaired nets; not kept"
025l,2026-12-22,xbar_top,9_eco,c44a1fc,62.6,0.0,9.9,0,0,2124.7,17993,"ECO stage of 025k with the global router's guides for its repaired nets"
025m,2026-12-22,xbar_top,9_eco,c44a1fc,62.0,0.0,10.2,0,0,2124.9,17995,"guides in name order; 7 gcells of the spine's M6 overflowed at the ECO stage's route; not kept"
025n,2026-12-22,xbar_top,9_eco,f38efbd,61.3,0.0,10.6,0,0,2124.8,17994,"flow of release 1.2.2: jogs within the spine's open M6; no overflow at any route; route clean; sign-off slack +61.1 ps and +7.9 ps; band-source wires in the spine 135 to 42 and 161 to 35 at the two cuts"
026t,2026-12-22,xbar_tile,9_eco,33f5e24,48.5,0.0,9.7,0,0,3219.2,17120,"release 1.2.2 run from a fresh clone, made twice with the same figures: the tile of release 1.2.1 exactly; no overflow after repair or in the ECO stage; no load-free cell; sign-off PASS (setup +77.5 ps and hold +8.8 ps extracted) and PASS with --release"
026,2026-12-22,xbar_top,9_eco,33f5e24,61.3,0.0,10.6,0,0,2124.8,17994,"release 1.2.2 run from a fresh clone, made twice with the same figures: the layout of trial 025n; no overflow at any route; sign-off PASS (setup +61.1 ps and hold +7.9 ps extracted) and PASS with --release; own checks PASS, the tile model check at most 0.03 ps looser than flat timing"
027base,2026-12-22,xbar_top,9_eco,6d6c277,61.2,0.0,10.6,0,0,2124.8,17993,"release 1.2.2 rebuilt on this build machine, the tile to run 026's checksum; the ECO's repaired band nets on plan guides; sign-off PASS (setup +61.0 ps and hold +7.8 ps extracted)"
027a,2026-12-22,xbar_top,9_eco,6d6c277,61.7,0.0,10.1,0,0,2124.7,17993,"risers' columns chosen with their stretch across the band, up to six gcells from the pin, ties to M7; the spine's M7 3,054 gcells beyond its tracks in the guides; band-source wires in the spine 48.4 and 34.8; not kept"
027b,2026-12-22,xbar_top,9_eco,6d6c277,76.6,0.0,11.9,7,0,2125.9,18016,"as 027a with ties broken by the spine's free tracks; first round 8,794 violations; band-source wires in the spine 50.9 and 50.2; ECO stage as 027c; not kept"
027c,2026-12-22,xbar_top,9_eco,6d6c277,73.1,0.0,12.1,0,0,2126.1,18020,"ECO stage of 027base: budgets read again on extracted wires, hold repaired to 12 ps, seven cells in front of m_axis_tready traded; sign-off slack +77.8 ps and +10.0 ps"
027d,2026-12-22,xbar_top,9_eco,6d6c277,73.4,0.0,12.1,0,0,2126.2,18020,"as 027c with a setup aim of 85 ps; twelve cells traded; sign-off slack +78.5 ps and +9.9 ps; not kept"
027e,2026-12-22,xbar_top,9_eco,4d80b38,73.4,0.0,12.1,0,0,2126.1,18020,"make signoff on the build of 027base: sign-off PASS (setup +77.8 ps and hold +9.9 ps extracted); flat timing +73.3 ps and +9.9 ps; own checks PASS"
027h,2026-12-22,xbar_top,9_eco,4d80b38,73.4,0.0,12.1,0,0,2126.2,18020,"ECO stage of 027base with a setup aim of 85 ps and without -skip_cell_moves: eleven threshold-voltage swaps and no sizing, as 027d; not kept"
027i,2026-12-22,xbar_top,9_eco,2ee3746,79.0,0.0,11.5,0,0,2133.0,18060,"as 027e with every buffer on a path short of 85 ps sized up, worst first (trial code, not committed): 35 of 40 sized, 76 hold cells; sign-off slack +77.4 ps and +8.9 ps, electrical check failed on three slews up to 349 ps; not kept"
028t,2026-12-22,xbar_tile,9_eco,0da0004,48.5,0.0,9.7,0,0,3219.2,17120,"release 1.2.3 run from a fresh clone: the tile of release 1.2.1 exactly; no overflow after repair or in the ECO stage; no load-free cell; sign-off PASS (setup +77.5 ps and hold +8.8 ps extracted) and PASS with --release"
028,2026-12-22,xbar_top,9_eco,0da0004,73.4,0.0,12.1,0,0,2126.1,18020,"release 1.2.3 run from a fresh clone: the layout of trial 027e to the checksum; no overflow at any route; sign-off PASS (setup +77.8 ps and hold +9.9 ps extracted) and PASS with --release; own checks PASS, flat timing +73.3 ps and +9.9 ps; hand-off read-back and comparison PASS"
029t,2026-12-23,xbar_tile,9_eco,974ade7,48.3,0.0,11.1,0,0,3165.2,16439,"band straps of 0.36 um over the reserved band; IR at 1.25 times the line-rate full load 0.547% on VDD; sign-off slack +59.8 ps and +10.2 ps"
029,2026-12-23,xbar_top,9_eco,974ade7,71.8,0.0,12.1,2568,0,2128.4,18272,"grid of trial 029j (M8 2.0 um every 6.0 um, M9 every 12.5 um, stacks on every spine rail within 2.7 um of the tiles) with tile 029t; 2568 overflowed gcells (2679 tracks) at the first route, 0 after repair and in the ECO stage; IR at 1.25 times full load VDD 0.547% + 1.811% = 2.358%, VSS 2.241%; flat timing +59.1 ps and +11.1 ps"
030t,2026-12-23,xbar_tile,9_eco,7df8110,48.3,0.0,11.1,0,0,3165.2,16439,"release 1.3 run from a fresh clone: the tile of run 029 to the checksum; no overflow after repair or in the ECO stage; no load-free cell; sign-off PASS (setup +59.8 ps and hold +10.2 ps extracted)"
030,2026-12-23,xbar_top,9_eco,7df8110,71.8,0.0,12.1,2568,0,2128.4,18272,"release 1.3 run from a fresh clone: the top of run 029 to the checksum; 2568 overflowed gcells (2679 tracks) at the first route, 0 after repair and in the ECO stage; sign-off PASS (setup +74.3 ps and hold +11.2 ps extracted); own checks PASS, flat timing +59.1 ps and +11.1 ps"
