stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth,,,,,,3293.9,15138,"bank, first synthesis at 64 segments, 9019 registers (cell_counts.rst)"
place,-178.6,-6650.6,17.9,,,4460.9,17806,"bank, 64 segments, scan flops barred from sizing, scan_en in one cycle (bank_place_first.rst)"
place,73.8,0.0,16.0,,,4451.2,17800,"bank, 64 segments, scan flops sized, scan_en over ten cycles, setup repair after placement (bank_place_first.rst)"
place,88.4,0.0,15.1,,,3596.4,14271,"bank, 48 segments, count per segment"
place,44.5,0.0,12.4,,,4515.8,17630,"bank, 63 segments"
global_place,,,,,,,,"bank, first CI run, four checks failed (bank_ci_first.rst)"
place,61.6,0.0,10.7,,,4506.5,17744,"bank, 63 segments, outline 159.732 x 159.840, no port band"
place,-10.6,-10.6,12.6,,,4414.1,18002,"bank, 63 segments, port band fenced (bank_port_band.rst)"
place,66.0,0.0,12.6,,,4401.5,17461,"bank, 63 segments, port band, repair aimed 20 ps past the clock (bank_port_band.rst)"
place,106.5,0.0,9.0,,,4483.4,17535,"bank, 62 segments, count and outline (cell_counts.rst, bank_floorplan.rst)"
place,125.4,0.0,13.7,,,4529.7,18246,"bank, 64 segments, count (cell_counts.rst)"
place,83.0,0.0,10.9,,,4417.2,17472,"bank, 62 segments, outline 159.300 x 159.300, views written"
place,-565.3,-26623.0,-7.6,,,2306.1,13858,"top, stand-in bank views, regions kept through legalization (top_place.rst)"
place,80.3,0.0,-8.6,,,1912.3,11872,"top, stand-in bank views, regions for global placement only (top_place.rst)"
place,69.1,0.0,-7.1,,,2189.2,13510,"top, bank views 159.732, spine targets repaired after legalization, spine hop 64% (top_place.rst)"
place,-115.9,-231.7,-8.5,,,2082.4,12874,"top, spine targets in three rounds, rst_n over its bound (top_place.rst)"
place,125.2,0.0,-8.5,,,2360.9,13138,"top, bank views 159.300, stations under their pins, spine hops up to 53% (top_place.rst, spine_placed.rst)"
cts,30.2,0.0,-19.1,,,,,"bank, trial tree with the regions kept: 1021 tree buffers, 61 ps skew, hold repair stopped at 4425 buffers (bank_clock_tree.rst)"
cts,38.1,0.0,9.8,,,,,"bank, trial tree with the regions released: 570 tree buffers, 15 ps skew, 2654 hold buffers on chains stitched by location (bank_clock_tree.rst)"
cts,66.1,0.0,10.0,,,,,"bank, trial tree, chains stitched again by leaf net and arrival: 363 hold buffers (bank_clock_tree.rst)"
route,27.5,0.0,11.7,0,4,,18086,"bank, SRAM pairs abutted: 4 M4 spacing markers at the column joints (bank_route.rst)"
route,57.7,0.0,12.7,0,4,,17938,"bank, SRAM pairs one M4 pitch apart: 4 markers between the blockages (bank_route.rst)"
grt,75.8,0.0,10.1,48,,4649.5,18847,"bank, SRAM pairs two pitches apart, regions kept through placement repair: 48 tracks into the router's reserve (bank_route.rst)"
place,105.3,0.0,11.8,,,4443.5,17666,"bank, 62 segments, clock slew limit, SRAM pairs two pitches apart, regions released after global placement"
cts,35.6,0.0,10.0,,,4462.3,17974,"bank, SRAMs 40 to 45 ps ahead by the placement's wires, chains stitched again by clock, 571 tree buffers"
grt,90.6,0.0,10.8,0,,4508.0,18456,"bank, no overflow of the tracks or the reserve"
final,124.1,0.0,11.1,0,0,4508.0,18456,"bank, routed, filled and extracted, GDS streamed (bank_route.rst)"
signoff,134.0,0.0,10.9,0,0,4402.3,18456,"bank, whole sign-off run: FAIL on perm_rsp_reason[4] naming and the apb_reset bench test (bank_signoff_first.rst)"
signoff,,,,,,,,"bank, structure, equiv and rtl again after the net naming fix: all pass (bank_signoff_first.rst)"
cts,10.5,0.0,-39.4,,,2296.5,14883,"top, placed bank views, tree unbounded: bank pins at 748 ps of slew (top_clock_tree.rst)"
cts,10.5,0.0,-36.3,,,2123.1,13573,"top, stand-in bank views, tree unbounded: banks 28 to 55 ps behind their stations (top_clock_tree.rst)"
cts,10.3,0.0,-19.6,,,2129.4,13699,"top, stand-in views, skew bound 30 ps: ingress hold window closed (top_clock_tree.rst)"
cts,13.1,0.0,10.0,,,2113.9,13553,"top, stand-in views, LVT buffers and inverters, ingress registers 35 ps ahead (top_clock_tree.rst)"
global_route,9.4,0.0,1.4,16,,2547.4,17822,"top, stand-in views, 2456 crosstalk buffers (top_route.rst)"
final,25.7,0.0,8.7,0,0,2418.7,15506,"top, stand-in views, no crosstalk cures; request hop to position 3 at 69% (top_route.rst)"
final,-3.1,-3.1,10.2,0,0,2758.1,16858,"top, routed bank views, spine targets after the tree and global route (top_route.rst)"
final,11.8,0.0,6.5,0,0,2727.0,16873,"top, ingress 45 ps ahead, shift hold at the chain heads (top_clock_tree.rst)"
final,-24.8,-33.2,1.7,0,0,3117.5,20698,"top, ports buffered before the repairs: dropped (top_route.rst)"
cts,-2.1,-29.1,4.7,,,2525.4,14647,"top, port buffers back after the tree"
global_route,-2.0,-2.3,0.6,0,,2858.8,17759,"top, port buffers back after the tree"
final,14.9,0.0,5.8,0,0,2858.8,17759,"top, port buffers back after the tree, GDS with the bank's merged (top_route.rst)"
cts,4.1,0.0,10.0,,,2479.6,14685,"top, denser grid: M5 and M6 at 5.4 um, M8 and M9 at 10.8 um, M7 over banks at 5.4 um"
global_route,-20.8,-37.6,0.7,0,,2795.3,16999,"top, denser grid"
final,1.5,0.0,9.3,0,0,2795.3,16999,"top, denser grid, GDS with the bank's merged (top_route.rst)"
signoff,8.2,0.0,3.0,0,0,2795.3,16999,"top, whole sign-off run with --record: SIGNOFF PASS, IR 1.42% with the banks' 328 mW (top_route.rst)"
ir,,,,,,,,"top, routed top of commit e0da988, static drop only, fed every 21.6 um along the M9 straps (768 and 720 points): VDD 1.21%, VSS 1.42% (supply_feed.rst)"
ir,,,,,,,,"top, routed top of commit e0da988, static drop only, fed every 43.2 um along the M9 straps (384 and 336 points): VDD 1.41%, VSS 1.68%, over the top's 1.5% (supply_feed.rst)"
final,105.0,0.0,10.4,0,0,4453.8,18305,"bank, tree buffers, SRAM drivers and clock gates in LVT (tree_depth.rst)"
signoff,119.0,0.0,9.9,0,0,4348.1,18305,"bank, whole sign-off run with --record: SIGNOFF PASS, IR 0.57% (tree_depth.rst)"
final,31.7,0.0,10.8,0,0,2605.0,16874,"top, on the LVT bank's views (tree_depth.rst, run 1)"
signoff,29.6,0.0,10.5,,,,16874,"top, sign-off slack, clocks and electrical only: flat hold +10.4 ps (tree_depth.rst, run 1)"
final,4.9,0.0,10.9,0,0,2821.6,17677,"top, delay cells free for hold: 3935 hold cells, dropped (tree_depth.rst, run 2)"
final,-23.1,-50.9,-9.3,0,0,2931.0,20438,"top, ingress 42 ps ahead with a hold aim: dropped (tree_depth.rst, run 3)"
final,17.2,0.0,11.2,0,0,2628.3,17132,"top, ingress 45 ps ahead, its hold aimed 6 ps above the rest (tree_depth.rst, run 4)"
signoff,17.1,0.0,10.9,,,,17132,"top, sign-off slack, clocks and electrical only: ingress +17.4 ps setup and +17.7 ps hold (tree_depth.rst, run 4)"
final,12.9,0.0,11.1,0,0,2600.8,16825,"top, chains stitched again by leaf after the tree: 74 hold cells on scan inputs (top_hold_cells.rst, run 5)"
signoff,10.3,0.0,9.7,,,,16825,"top, sign-off slack, clocks and electrical only: ingress +10.3 ps setup, +18.4 ps hold (top_hold_cells.rst, run 5)"
final,23.6,0.0,6.6,0,0,2458.5,15213,"top, chains by leaf, ingress hold aimed 3 ps above the rest (top_hold_cells.rst, run 6)"
signoff,25.7,0.0,5.2,,,,15213,"top, sign-off slack, clocks and electrical only: ingress +23.9 ps setup, +15.4 ps hold; flat hold +10.4 ps func, +8.8 ps shift (top_hold_cells.rst, run 6)"
signoff,,,,,,,15213,"release run 1 at commit 10db973: SIGNOFF FAIL at the top on equiv, rtl, gatesim, power and ir, the chain reorder had rewired 20 endpoints; top clock slew 64.4 ps at the slow corner (top_hold_cells.rst)"
final,16.6,0.0,11.9,0,0,2585.4,15396,"top, chain ends moved at their pins (top_hold_cells.rst, run 7)"
final,29.3,0.0,11.7,0,0,2584.0,16599,"top, ingress hold aim 2.5 ps above the rest (top_hold_cells.rst, run 8)"
final,17.0,0.0,10.4,0,0,2558.6,16704,"top, tree drivers sized for 54 ps: 59.6 ps after routing (top_hold_cells.rst, run 9)"
final,15.8,0.0,10.9,0,0,2576.4,16873,"top, tree drivers sized for 50 ps: 51.1 ps after routing (top_hold_cells.rst, run 10)"
final,14.1,0.0,12.1,0,0,2567.3,16427,"top, ingress hold aimed at 15 ps: ingress +13.8/+15.9 ps on the sign-off extraction (top_hold_cells.rst, run 11)"
views,13.8,0.0,11.8,,,2567.3,16427,"top, release views read back with the driving cell against sign-off: up to 13.75 ps off (hdr_* input hold, slow, optimistic) (top_views_signoff.rst)"
views,13.8,0.0,11.8,,,2567.3,16427,"top, views from the sign-off extraction with a 0.5 ps input setup guard: all 20 port figures within 2 ps on the safe side, outputs less the reference register's spread (79.5/45.4 ps on clk) (top_views_signoff.rst)"
global_route,-28.8,-28.8,4.1,145,,2581.3,16684,"top, spine nets held to their hops' layer ranges alone: 316 instrument request spine nets off their range in the global route (spine_layers.rst, run 1)"
global_route,-1.1,-3.8,1.0,702,,2722.6,15144,"top, spine layer ranges and the router's M2 cut by 90% between the bank rows: 700 gcell edges in the reserve, none short of tracks (spine_layers.rst, run 2)"
final,17.7,0.0,8.7,0,0,2722.6,15144,"top, spine layer ranges: every hop 98% or more on its planned layers, request hop to position 3 at 52%; sign-off setup +16.8 ps, hold +11.7 ps (spine_layers.rst, run 2)"
final,37.5,0.0,9.0,,,2744.0,18786,"top, hub registers built 95 ps ahead of the stations: ingress +33.7/+19.3 ps, flat setup -55.3 ps, dropped (top_clock_trunk.rst, run 12)"
final,56.2,0.0,7.2,,,2478.1,15066,"top, clock trunk, hub fed from the port through 20 delay cells: ingress +61.5/+13.6 ps, flat hold -23.4 ps, dropped (top_clock_trunk.rst, run 13)"
final,28.2,0.0,11.3,0,0,2552.2,15589,"top, clock trunk, hub fed back from 275 um through 6 delay cells: ingress +27.5/+26.5 ps on the sign-off extraction, flat passes (top_clock_trunk.rst, run 14)"
final,24.0,0.0,11.2,0,0,2587.1,16463,"top, as run 14 with 7 delay cells: ingress +25.9/+17.2 ps (top_clock_trunk.rst, run 15)"
final,4.8,0.0,8.8,0,0,2834.1,16387,"top, M8 straps every 5.4 um and bank M7 straps every 2.7 um with a pair on each bank's middle: static drop 0.90% (VDD) and 0.88% (VSS) at a feed every 43.2 um, sign-off setup +27.2 ps and hold +10.5 ps (supply_feed.rst)"
final,-2.2,-4.2,10.8,,,2681.0,15602,"top, M8 change alone: drop 0.84% (VDD) and 1.10% (VSS) at a feed every 43.2 um, setup -18.0 ps after global route and -2.2 ps final, not kept (supply_feed.rst)"
final,6.9,0.0,11.9,,,2644.3,17138,"top, clock trunk with the spine layer ranges: ingress +6.6/+13.1 ps on the sign-off extraction, trunk nets +55% capacitance (top_clock_trunk.rst, run 16)"
final,8.2,0.0,11.0,,,2624.1,16790,"top, as run 16 with the new supply grid: ingress +9.1/+18.0 ps (top_clock_trunk.rst, run 17)"
final,10.9,0.0,11.0,,,2603.5,16619,"top, trunk nets at three times the spacing: ingress +11.2/+30.7 ps (top_clock_trunk.rst, run 18)"
final,34.6,0.0,11.7,,,2602.1,16571,"top, ingress hold aimed 7 ps below the rest: ingress +36.3/+16.8 ps, not kept (top_clock_trunk.rst, run 19)"
final,26.1,0.0,10.6,,,2590.7,16471,"top, ingress hold aimed 2 ps below the rest: ingress +26.0/+21.2 ps, flat shift hold -1.1 ps (top_clock_trunk.rst, run 20)"
final,29.4,0.0,11.7,,,2557.3,16170,"top, five delay cells before the hub: ingress +31.7/+11.9 ps (top_clock_trunk.rst, run 21)"
final,43.6,0.0,10.9,,,2466.9,15565,"top, four delay cells before the hub: ingress +42.7/+13.6 ps (top_clock_trunk.rst, run 22)"
final,31.0,0.0,10.1,,,2541.2,16046,"top, four delay cells, release hold aim: ingress +29.6/+19.4 ps, three spine hops over 65% (top_clock_trunk.rst, run 23)"
final,17.4,0.0,11.3,,,2520.9,15961,"top, ingress hold aimed 9 ps above the rest: ingress +15.6/+23.3 ps, not kept (top_clock_trunk.rst, run 24)"
final,30.6,0.0,12.0,,,2616.8,17103,"top, spine repair without clock latency, ingress 35 ps ahead: ingress +27.4/+22.2 ps, four spine hops over 65% (top_clock_trunk.rst, run 25)"
final,14.6,0.0,10.7,,,2638.2,16843,"top, spine repair without clock latency: ingress +10.8/+24.9 ps, not kept (top_clock_trunk.rst, run 26)"
final,27.4,0.0,10.8,,,2524.6,15936,"top, spine repair aimed at 48%/50%: ingress +26.3/+23.7 ps, every check passes (top_clock_trunk.rst, run 27)"
final,31.8,0.0,9.2,,,2555.4,16070,"top, spine repair aimed at 45%/48%: ingress +30.2/+21.4 ps, spine hops at most 62%, flat passes (top_clock_trunk.rst, run 28)"
final,23.2,0.0,4.6,,,2913.3,16796,"top, spine layer ranges and new grid without the trunk: ingress +26.3/+7.6 ps, flat setup -12.0 ps (top_clock_trunk.rst, run 29)"
final,31.8,0.0,9.2,,0,2555.4,16070,"top, release 1.1 run from commit a66de54: SIGNOFF PASS at both levels, sign-off setup +30.2 ps, hold +11.2 ps, ingress +30.2/+21.4 ps, IR 0.90%/0.88% at a 43.2 um feed, views read back after the guard of commit f5bc53c (release_1.1.rst)"
views,30.2,0.0,11.2,,,2555.4,16070,"top, release 1.1 layout, views without an input setup guard: read-back fails on apb_* input setup at every corner, +0.47 to +0.54 ps optimistic (top_views_guard.rst)"
views,30.2,0.0,11.2,,,2555.4,16070,"top, release 1.1 layout, input setup guard from the Elmore delay of the clk and pclk port nets (0.30-0.36 and 1.80-1.93 ps): read-back passes at slow, typical and fast (top_views_guard.rst)"
eco,119.0,0.0,9.9,,0,4349.9,18322,"bank ECO for code 12 on the release 1.1 bank: 17 cells added, none moved, 55 nets rerouted, 0 router violations, changed endpoints' hold at least 27.0 ps; equiv, rtl, slack, frozen pass (eco_zero_quantity.rst)"
eco,,,,,,,18324,"bank ECO with the hold margin raised to 30 ps as a test of the repair: 2 buffers before the scan inputs, hold 27.0 to 40.2 ps, 57 nets routed clean; not released (eco_zero_quantity.rst)"
signoff,,,,,,,,"bank ECO, lock/design/bench/coverage/mutants with the release 1.2 model and testbench: 5 of 5 pass, survivor the phase-entry clock-gate clock as in release 1.1 (eco_zero_quantity_bench.rst)"
signoff,,,,,,,,"top ECO, lock/design/bench/coverage/mutants: 5 of 5 pass, 1029.5 verdicts/us, latency 17, same survivor as release 1.1 (eco_zero_quantity_bench.rst)"
bench,,,,,,,,"ECO testbench with a checker bound into every clock gate cell: mutants 30/30 and 20/20 at both levels, but sign-off's design check refuses the bind, so it is not in the testbench (eco_gate_clock_check.rst)"
survey,,,,,,4348.1,18305,"bank, spare cells for a derivative measured on the 1.1 and 1.2 final DEFs: 557 spares, 63.15 um2, utilization 52.16% to 52.42%, no layout built (spare_cells.rst)"
final,30.2,0.0,11.2,,0,2555.4,16070,"top over the ECO bank, make signoff in the working build: bank SIGNOFF PASS, top SIGNOFF OPEN on its [frozen] table only (tool), every own check passes (eco_zero_quantity.rst)"
final,30.2,0.0,11.2,,0,2555.4,16070,"release 1.2 run from commit 01b369c: make signoff exits 0, bank ECO SIGNOFF PASS (+119.0/+9.9 ps, IR 0.57%), top SIGNOFF OPEN on its [frozen] table only (tool), +30.2/+11.2 ps, IR 0.90%/0.89% at 41.1 mW a bank, every own check passes (release_1.2.rst)"
final,77.2,0.0,11.9,0,0,4463.3,17927,"1.125 GHz bank, first layout with the dont-use hooks: whole sign-off SIGNOFF PASS +85.0/+11.5 ps, IR 0.63%, 43.61 mW, no dont-use cell (release_1.3_layouts.rst)"
final,11.3,0.0,11.1,,,2636.0,16527,"1.125 GHz top run 1, release 1.1 scripts: window +14.1/+15.8 (sign-off extraction), 6 spine hops over 65% (up to 645 ps), flat +28.9/+11.7, clock slew 62.7 ps (release_1.3_layouts.rst)"
final,17.6,0.0,11.3,,,2533.5,15908,"1.125 GHz top run x1: tap delay 4 only: window +17.6/+21.4 (flow extraction), 1 spine hop over 65% (599 ps); sign-off clocks fail, port registers 49.7 ps from the mean (release_1.3_layouts.rst)"
final,18.8,0.0,10.8,,,2573.1,16688,"1.125 GHz top run x2: aims 58% without latency, price 20: window +18.3/+22.7 (flow), 5 hops over 65% (release_1.3_layouts.rst)"
final,23.3,0.0,11.8,,,2749.1,17158,"1.125 GHz top run x3: price 20, wide late nets: window +19.9/+20.0 (flow), 5 hops over 65%, clock slew 61.0 ps (release_1.3_layouts.rst)"
final,13.6,0.0,11.5,,,2522.6,16197,"1.125 GHz top run x4: aims 62% without latency: window +11.4/+23.7 (flow), 6 hops over 65% (release_1.3_layouts.rst)"
final,13.2,0.0,8.9,,,2508.6,16135,"1.125 GHz top run x5: aims 60%/74% with latency: window +8.2/+19.9 (flow), 5 hops over 65% (release_1.3_layouts.rst)"
final,11.2,0.0,10.4,,,2661.2,15237,"1.125 GHz top run x6: aims 60% without latency, price 10: window +6.4/+21.7 (flow), 1 hop over 65% (release_1.3_layouts.rst)"
final,14.8,0.0,12.3,,,2558.6,16449,"1.125 GHz top run z1: lead 39 ps: window +12.0/+23.9 (flow), 3 hops over 65% (release_1.3_layouts.rst)"
final,12.7,0.0,9.4,,,2517.5,15914,"1.125 GHz top run z2: 3 tap delay cells, lead 41 ps: window +12.0/+23.2 (flow), 8 hops over 65% (release_1.3_layouts.rst)"
final,1.3,0.0,11.8,,,2777.0,18249,"1.125 GHz top run h1: 6 hub delay cells from x=190, routed repair: window +40.1/+16.0 (flow), 6 hops over 65% (release_1.3_layouts.rst)"
final,23.2,0.0,7.6,,,2653.2,16920,"1.125 GHz top run h2: 8 hub delay cells from x=190: window +20.3/+21.0 (flow), 8 hops over 65%, flat hold -22.8 ps (release_1.3_layouts.rst)"
final,11.7,0.0,12.3,,,2667.8,17700,"1.125 GHz top run c2: h1 with lead 50: window +26.7/+28.6 (flow), 7 hops over 65%, flat setup -9.1 ps (release_1.3_layouts.rst)"
final,16.5,0.0,11.2,,,2514.9,15559,"1.125 GHz top run c3: update leg on M4-M7: window +15.4/+23.1 (flow), 5 hops over 65% (release_1.3_layouts.rst)"
final,18.0,0.0,12.6,,,2527.1,15711,"1.125 GHz top run c1: lead 39 without hdr_ready, routed repair over 60% at 63%, trim: window +16.1/+21.3 (flow), 2 hops over 65%; whole sign-off fails clocks only (port registers 45.7 ps from the mean) (release_1.3_layouts.rst)"
final,11.7,0.0,9.0,,,2570.7,15762,"1.125 GHz top, lead 35 in build/1125: window +9.5/+17.0 (sign-off extraction), 0 hops over 65% (548 ps), sign-off clocks pass, setup +9.4 hold +11.2, flat hold -3.5 ps at verdict_data[23] (release_1.3_layouts.rst)"
final,12.8,0.0,12.5,,,2522.4,15621,"1.125 GHz top run c5: lead 35, 15 ps output hold: window +10.7/+22.1 (flow), 0 hops over 65%, flat hold -3.6 ps, port registers 45.0 ps from the mean (release_1.3_layouts.rst)"
final,12.9,0.0,5.4,,,2491.2,15482,"1.125 GHz top run c6: lead 37, 15 ps output hold: window +8.9/+21.4 (flow), 2 hops over 65% (release_1.3_layouts.rst)"
final,13.0,0.0,8.8,,,2587.7,16977,"1.125 GHz top run c7: lead 35, 50 ps hold at verdict and hdr_ready: window +10.8/+21.3 (flow), 2 hops over 65%, flat setup -7.9 ps (release_1.3_layouts.rst)"
final,10.3,0.0,7.4,,,2818.6,17483,"1.125 GHz top run c8: lead 35, 42 ps hold at verdict and hdr_ready: window +8.2/+22.0 (flow), 5 hops over 65% (release_1.3_layouts.rst)"
final,15.0,0.0,9.7,,,2532.2,15710,"1.125 GHz top run c9: lead 30, 50 ps hold at verdict and hdr_ready: window +14.2/+22.3 (flow), 0 hops over 65%, flat setup -7.6 ps, port registers 44.55 ps from the mean (release_1.3_layouts.rst)"
final,14.2,0.0,12.4,,,2814.7,17761,"1.125 GHz top run c11: lead 32, 50 ps hold at verdict: window +11.8/+21.6 (flow), 1 hop over 65% (release_1.3_layouts.rst)"
final,18.2,0.0,6.8,,,2581.0,16063,"1.125 GHz top run c10: lead 30, 50 ps hold at verdict: window +16.9/+19.7 (flow), +16.4/+18.2 (sign-off extraction), 0 hops over 65% (556 ps), flat +12.0/+11.1 and shift +9.7 (sign-off extraction), sign-off setup +16.3 hold +6.8; the release settings (release_1.3_layouts.rst)"
final,16.3,0.0,6.8,0,0,2581.0,16063,"release 1.3 run from commit df9e536: make signoff exits 0 in 3,912 s; 1.125 GHz bank SIGNOFF PASS (+85.0/+11.5 ps, IR 0.54%/0.63%, 43.61 mW), top SIGNOFF PASS (+16.3/+6.8 ps, IR 0.96%/0.94%, 366.6 mW), window +16.4/+18.2, worst spine hop 556 ps (63%), flat func +12.0/+11.1 and shift hold +9.7, every own check passes (release_1.3.rst)"
final,64.1,0.0,10.5,,,4525.0,18372,"1.125 GHz bank with 581 spare cells, attempt b6: spare-cell check passes (farthest cell 21.42 um, entitlement group within 10 um of 62.5% of the check); sign-off +73.3/+11.1 ps, 43.80 mW, every check but record passes (release_1.4_layouts.rst)"
final,14.4,0.0,4.8,,,2610.2,16431,"1.125 GHz top with 264 spare cells, attempt t1, release 1.3's settings: sign-off +9.9/+7.7 ps, window +10.0/+12.6 (sign-off extraction), worst hop 558 ps (63%) (release_1.4_layouts.rst)"
final,20.3,0.0,4.9,,,2610.6,16431,"1.125 GHz top with spares, attempt t2, window repair aims 16/16 ps, two rounds: sign-off +14.5/+7.8 ps, window +14.6/+15.5 (sign-off extraction) (release_1.4_layouts.rst)"
final,23.2,0.0,4.9,,,2610.2,16435,"1.125 GHz top with spares, attempt t3, window repair aims 18/17 ps, four rounds: sign-off +17.6/+7.8 ps, window +17.7/+16.8 (sign-off extraction), worst hop 558 ps (63%), flat func +22.1/+10.4 and shift hold +6.4; the release settings (release_1.4_layouts.rst)"
final,17.6,0.0,7.8,0,0,2610.2,16435,"release 1.4 run from commit 36ad15b: make signoff exits 0 in 4,625 s; 1.125 GHz bank with 581 spares SIGNOFF PASS (+73.3/+11.1 ps, IR 0.56%/0.54%, 43.80 mW), top with 264 spares SIGNOFF PASS (+17.6/+7.8 ps, IR 0.96%/0.95%, 367.9 mW), window +17.7/+16.8, worst spine hop 558 ps (63%), flat func +22.1/+10.4 and shift hold +6.4, spare-cell checks and every own check pass; layouts with the bytes of attempts b6 and t3 (release_1.4.rst)"
eco,63.9,0.0,11.1,0,0,4419.3,18372,"release 1.5 ECO stage on release 1.4's routed bank (development build, bank DEF and netlist with the bytes of the release run): 16 spares into use, 42 nets routed with every other net's wires kept, timing on the flow's extraction, no cell changed, ten masks V1 to M6 changed (release_1.5_eco.rst)"
final,17.6,0.0,7.8,0,0,2610.2,16435,"release 1.5 run from commit 8d15f4b: make signoff exits 0 in 4,182 s; ECO bank SIGNOFF PASS (+73.2/+10.8 ps, IR 0.56%/0.54%, 43.81 mW, frozen against release 1.4 with 0 cells changed and 42 nets rerouted, faults 3 of 3), top over it SIGNOFF PASS (+17.6/+7.8 ps, IR 0.96%/0.95%, 368.0 mW), flat func +22.0/+10.4 and shift hold +6.5, window +17.7/+16.8, every own check passes; release 1.4's layouts with the bytes of its release run (release_1.5.rst)"
power,,,,,,,,"release 1.5 bank over the bench's steady window (signoff/rdr_bank_metal_window.toml): 43.87 mW, SRAM clock pins 24.24, macro_mw adder 13.60, SRAM leakage 1.03, clock tree 1.09; all eight SRAMs fail the SRAM clock activity check (power_1.6.rst)"
power,,,,,,,,"release 1.5 top over the steady window (signoff/rdr_metal_window.toml): 17.44 mW of own cells with the banks at 0 in a partial run, repair and port buffers 4.84, clock tree 3.33 (power_1.6.rst)"
final,77.6,0.0,12.9,0,0,4555.9,18816,"release 1.6 bank b4, four SRAM placeholders, gates back ahead of the tuned drivers: SRAMs 41.8 to 49.1 ps ahead (flow), 19.53 mW over the window, one leaf input at 65.7 ps and two gate clock pins at 60.3 and 61.1 ps once routed (release_1.6_layouts.rst)"
final,86.6,0.0,12.0,0,0,4589.2,18587,"release 1.6 bank b6, SRAM branches sized to 48 ps and two SRAM gate pairs on buffers of their own: clock slew 47.1 ps, SRAMs 37.1 ps ahead on average; the release layout (release_1.6_layouts.rst)"
final,11.3,0.0,11.5,0,0,2882.1,20336,"release 1.6 top t1 over bank b4, station gates hung on the tree's leaves: gated registers 100 to 150 ps late, hold buffers 2,961 to 6,904 cells, own cells 15.37 mW (release_1.6_layouts.rst)"
final,13.3,0.0,11.9,0,0,2927.5,19421,"release 1.6 top t4 over bank b4, station gates copied to the leaves (109 copies, registers within -12.6 to +10.5 ps) (release_1.6_layouts.rst)"
final,19.1,0.0,5.5,0,0,2992.7,19503,"release 1.6 top t5 over bank b6: sign-off +11.1/+7.0 ps, 172.69 mW with the banks at 19.58 mW, own cells 16.07 mW, port skew 53.4 ps over 44.45, spine hops to position 3 at 68.8 to 71.2% (release_1.6_layouts.rst)"
final,5.1,0.0,10.3,0,0,3034.8,20310,"release 1.6 top t6, ingress lead 16 ps: port skew 45.1 ps, sign-off setup -17.6 ps at hdr_data (release_1.6_layouts.rst)"
final,25.2,0.0,8.7,0,0,2976.6,19064,"release 1.6 top t7, hub delay line of 6 cells: sign-off +16.5/+9.6 ps, port skew 38.0 ps, spine hops to position 3 at 67 to 70%; the release layout (release_1.6_layouts.rst)"
final,16.5,0.0,9.6,0,0,2976.6,19064,"release 1.6 run from commit d257c82: make signoff exits 2 in 4,631 s; bank SIGNOFF PASS (+95.1/+12.1 ps, IR 0.26%/0.26%, 19.58 mW over the steady window, faults 4 of 4), top SIGNOFF PASS (+16.5/+9.6 ps, IR 0.74%/0.90%, 172.69 mW, own cells 16.07 mW); flat func +19.6/+12.1 and shift hold +8.6, window +16.6/+15.7; spine hops to position 3 up to 69.5%, top cells 18,800 against 16,000 and the top's own proof inconclusive fail; release 1.5's layouts with the bytes of its release run (release_1.6.rst)"
power,,,,,,,,"release 1.6 against release 1.5 over the steady window: bank 43.87 to 19.58 mW (SRAM clock pins 24.24 to 3.31), top's own cells 17.44 to 16.07 mW, stations -2.10 mW, hold and repair buffers +0.72 mW (power_1.6.rst)"
final,25.8,0.0,8.7,0,0,2853.8,17503,"release 1.6 top t8, hold trim on the global routes (1,543 of 3,590 hold buffers out): sign-off +17.5/+10.0 ps, 17,239 cells, hops to position 3 531 to 568 ps but the update hop 606 ps (68%) (release_1.6_layouts.rst)"
final,24.9,0.0,5.0,0,0,2688.3,17187,"release 1.6 top t9, t8 with the spine aims on the data path alone: update hop 608 ps (68%), global-route setup -38.9 ps; not kept (release_1.6_layouts.rst)"
final,25.9,0.0,6.0,0,0,2690.5,15118,"release 1.6 top t10, t8 with the spine repair on the global routes sizing cells only: hops to position 3 at 496 to 531 ps (56 to 60%), 14,854 cells, sign-off +17.1/+9.8 ps, routed proof equivalent, ingress window +17.2/+13.0 (release_1.6_layouts.rst)"
final,24.0,0.0,8.2,0,0,2689.6,15118,"release 1.6 top t11, t10 with the window aims at 16/16 ps: window +15.0/+15.2, sign-off +14.9/+9.8 ps, spine and size checks pass (release_1.6_layouts.rst)"
final,14.9,0.0,9.8,0,0,2689.6,15118,"release 1.6 second run from commit 565d1c4: make signoff exits 2 in 4,515 s on one views comparison (apb inputs' setup 0.28 ps from sign-off's report, 0.25 ps allowed); bank SIGNOFF PASS as the first run, top SIGNOFF PASS (+14.9/+9.8 ps, IR 0.78%/0.86%, 171.82 mW, own cells 15.20 mW); the top's DEF has the bytes of trial t11 (release_1.6.rst)"
final,14.9,0.0,9.8,0,0,2689.6,15118,"release 1.6 run from commit 922f3d8: make signoff exits 0 in 4,220 s; bank SIGNOFF PASS (+95.1/+12.1 ps, 19.58 mW), top SIGNOFF PASS (+14.9/+9.8 ps, IR 0.78%/0.86%, 171.82 mW, own cells 15.20 mW); spine hops to position 3 at most 60%, top 14,854 cells, both proofs equivalent, flat func +18.6/+10.6 and shift hold +9.8, window +15.0/+15.2, views read-back pass; layouts with the bytes of the second run, release 1.5's layouts with the bytes of its release run (release_1.6.rst)"
power,,,,,,,,"release 1.6 run from commit 922f3d8 against release 1.5 over the steady window: top's own cells 17.44 to 15.20 mW (stations and their logic -2.12 mW, hold buffers -0.11 mW, 2,069 hold buffers against 2,961), bank as the first run (power_1.6.rst)"
grt,0.8,0.0,0.6,0,,,17427,"release 1.7 tall top t7 (spare rows spread, 68 clusters): global route setup +0.8 ps, hold +0.6 ps (flow), 23 gcell edges into the router's reserve with free tracks, every spine hop at most 42%; the detailed route with the spine nets held to their layers stopped at 41,010 violations (release_1.7_layouts.rst)"
final,17.3,0.0,6.5,0,0,,16894,"release 1.7 tall top t13: sign-off +17.3/+6.5 ps, electrical passed, window 17.3/18.5 ps; clocks failed (21 ingress registers up to 45.9 ps from the mean, limit 44.45) and drop 1.515% on VSS (release_1.7_layouts.rst)"
final,15.2,0.0,6.1,0,0,2851.1,17104,"release 1.7 tall top t14, the release layout: sign-off +15.2/+6.1 ps, clocks and drop (1.17%) passed; window 15.2/6.2 ps against 15 each side; request and response spine hops 44 to 69% on M6 and M7 (release_1.7_layouts.rst)"
final,,,,,,,,"release 1.7 run from commit ff62d61, stopped after 51 minutes when the disk filled up: bank SIGNOFF PASS (+95.1/+12.1 ps, 19.58 mW), bank and strip layouts with the bytes of release 1.6's release run, tall top t14 built; both tops' sign-off runs passed 24 checks before they stopped, the tall top's electrical failed (18 scan flops at 329.9 ps of slew, limit 320) (release_1.7.rst)"
final,-8.5,-109.4,5.7,0,0,,17063,"release 1.7 tall top t17 from commit 52b93a5 (every buffer of the scan enable's tree made a BUFx6f): flow setup -8.5 ps, window 5.7/11.9 ps; taken back (release_1.7_layouts.rst)"
final,-11.9,-174.4,3.6,0,0,,17290,"release 1.7 tall top t18 (the scan enable's tree repaired with 35% of the slew limit in hand): flow setup -11.9 ps; taken back (release_1.7_layouts.rst)"
checks,,,,,,,16288,"release 1.7 own checks on t14 after the run: scan, reset, clock slew 55.6 ps, size (16,288 cells, +1.8%), channels and spares (farthest 17.79 um) pass; flat hold -10.7 ps (func fast) and -0.4 ps (shift slow), window hold +6.2 ps, 14 spine hops off their layers; the routed proof's netlist stopped on a station gate's copies (release_1.7.rst)"
power,,,,,,,,"release 1.7 tall top t14 in the stopped run: own cells 16.56 mW over the steady window by the power check's instance table less the banks' rows (the same sum gives the strip 15.20 mW), banks 156.62 mW; trial x3 15.43 mW (release_1.7.rst)"
final,21.5,0.0,6.4,0,0,2617.3,15911,"release 1.8 strip top (mended APB crossing, scan enable sized after the route repair: 3 cells, 6 nets), flow's extraction (release_1.8.rst)"
final,-2.8,-5.5,10.1,0,0,2743.1,16987,"release 1.8 tall top (mended APB crossing, scan enable sized after the route repair: 1 cell, 2 nets), flow's extraction; sign-off +1.8 ps (release_1.8.rst)"
signoff,15.3,,7.4,,,,,"release 1.8 strip top, release run of commit faf5040: SIGNOFF PASS rdr_crossing, 30 passed, 171.15 mW, own cells 14.53 mW, drop 0.83%/0.84% (release_1.8.rst)"
signoff,1.8,,11.3,,,,,"release 1.8 tall top, release run of commit faf5040: SIGNOFF PASS rdr_tall, 30 passed, 172.03 mW, own cells 15.41 mW, drop 1.05%/1.02% (release_1.8.rst)"
checks,,,,,,,15647,"release 1.8 strip own checks: all pass; ingress window +15.3/+12.9 ps misses its 15 ps hold aim (release_1.8.rst)"
checks,,,,,,,16171,"release 1.8 tall own checks: all pass but the spine layer shares (14 hops at 47-65% on M6/M7); ingress window +1.9/+13.5 ps misses its aims (release_1.8.rst)"
