run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
stack-01,stack,,,,,,,stack-01.rst
synth-01,synthesis,6,0.0,,,,1783.8,synth-01.rst
layout-01,8_placed failed at check_placement,,,,,,,layout-01.rst
layout-02,8_placed,58.6,0.0,-8.3,,,2127.3,layout-01.rst
layout-03,8_placed failed at check_placement,,,,,,,layout-01.rst
layout-04,8_placed,57.7,0.0,-5.4,,,2089.7,layout-01.rst
layout-05,check_floorplan failed,60.7,0.0,-5.4,,,2088.9,layout-05.rst
layout-06,8_placed,59.8,0.0,-5.4,0.0997,,2099.6,layout-06.rst
layout-07,9_cts,30.5,0.0,6.5,,,2403.6,layout-07.rst
layout-08,9_cts,35.9,0.0,6.4,,,2284.2,layout-07.rst
layout-09,9_cts,31.7,0.0,6.2,,,2179.3,layout-07.rst
layout-10,14_final failed the port buffer rule,85.9,0.0,4.5,0,0,,layout-10.rst
layout-11,14_final,92.9,0.0,9.1,0,0,,layout-10.rst
layout-12,10_groute stopped at the overflow gate,,,,54412,,,layout-12.rst
layout-13,sign-off failed on GDS against DEF and on IR drop,66.9,0.0,3.9,0,0,2244.6,layout-13.rst
layout-14,sign-off failed on IR drop,66.9,0.0,3.9,0,0,2244.6,layout-13.rst
layout-15,13_eco trial round to a 10 ps hold target,88.7,0.0,13.1,0,0,,layout-15.rst
layout-16,sign-off passed,57.7,0.0,6.1,0,0,2252.3,layout-16.rst
release-01,make signoff from a clean checkout: sign-off passed,57.7,0.0,6.1,0,0,2252.3,release-01.rst
views-01,hand-off views of layout-16 timed alone,57.2,0.0,6.2,,,,views-01.rst
layout-17,sign-off passed but for the record of layout-16's figures; drop passed at SS TT FF,88.1,0.0,8.6,0,0,2193.2,layout-17.rst
views-02,hand-off views of layout-17 timed alone: within 1.10 ps of sign-off,87.96,0.0,8.57,,,,views-02.rst
proof-01,mutant 30 proof: no answer at 12 lanes, caught by the testbench at 8 lanes,,,,,,,proof-01.rst
layout-18,sign-off passed (after renewing the views and the record with --record); drop and own checks passed,86.1,0.0,11.4,0,0,2180.4,layout-18.rst
views-03,hand-off views of layout-18 with the moved reference: within 0.60 ps of sign-off,86.64,0.0,10.77,,,,views-03.rst
release-02,release 1.0 (commit 1aeadf4): make signoff SIGNOFF_RELEASE=1 from a clean checkout: sign-off passed at the release bars; views rebuilt unchanged,86.1,0.0,11.4,0,0,2180.4,release-02.rst
layout-19,flow closed at 833 ps: one literal endpoint misses at 833 ps (release layout -23.9 ps on five),-6.8,-6.8,10.3,0,0,2193.3,layout-31.rst
layout-20,port budgets against each corner's own reference in the layout stages: 833 ps met,6.2,0.0,9.7,0,0,2193.3,layout-31.rst
layout-21,hold margin 12 ps at every repair: 672 hold buffers and 2.3 ps of hold in the flow; not signed off,,,,0,0,,layout-31.rst
layout-22,hold margin 12 ps at the ECO alone: 454 more hold buffers; not signed off,,,,0,0,,layout-31.rst
layout-23,repair at high effort with area to spare: literal 18.1 ps; hold 1.9 ps on lit_valid,18.1,0.0,1.9,0,0,2211.4,layout-31.rst
layout-24,inputs' hold timed 7 ps beyond sign-off in the layout stages,10.9,0.0,7.4,0,0,,layout-31.rst
layout-25,hold mend by a buffer at one load pin: no pin had room for one; as layout-24,10.9,0.0,7.4,0,0,,layout-31.rst
layout-26,hold mended by threshold-voltage steps on the shortest path,9.9,0.0,9.7,0,0,,layout-31.rst
layout-27,mend setup floor 2 ps: rejected,3.1,0.0,9.9,0,0,,layout-31.rst
layout-28,SLVT clock buffers: port skew 53.3 ps over the 41.7 ps limit; rejected,7.7,0.0,0.8,0,0,,layout-31.rst
layout-29,clusters of 40 registers a leaf: tree 5 ps later; judged after the tree and rejected,,,,,,,layout-31.rst
layout-30,faster endpoint register in the mends,8.5,0.0,9.1,0,0,,layout-31.rst
layout-31,own RVT clock buffer for the literal handshake registers: both grades pass sign-off,13.8,0.0,12.8,0,0,2230.6,layout-31.rst
views-04,hand-off views of layout-31 timed alone at both grades: within 0.08 ps of sign-off,123.70,0.0,12.76,,,,layout-31.rst
release-03,release 1.1 (commit 866f3c3): make signoff SIGNOFF_RELEASE=1 from a clean checkout: both grades signed off at the release bars; views rebuilt unchanged,123.8 / 13.8,0.0,12.8,0,0,2230.6,release-03.rst
layout-32,spare clusters: two overflowing gcell edges at the mouth of a codebook gap,,,,2,,,layout-32.rst
layout-33,gap mouths kept clear: tree 50 ps later and 12 ports without a buffer; sign-off electrical fails,8.1,0.0,6.0,0,0,2266.9,layout-32.rst
layout-34,port buffers held against repair: rejected,2.2,0.0,6.2,0,0,2270.5,layout-32.rst
layout-35,clock feeds stop below the port net,-0.1,-0.1,0.3,0,0,2303.8,layout-32.rst
layout-36,spare flip-flops off the tree while it is built; port buffers held,5.3,0.0,4.8,0,0,,layout-32.rst
layout-37,port buffers free again: every port keeps its buffer,12.7,0.0,10.6,0,0,2257.0,layout-32.rst
layout-38,layout-37 routed with seed 2,15.0,0.0,10.8,0,0,,layout-32.rst
layout-39,extra cluster at the farthest register of each group: the tree stage stops,,,,,,,layout-32.rst
layout-40,inputs' hold margin 9 ps in every stage: rejected,7.7,0.0,12.8,0,0,,layout-32.rst
layout-41,inputs' hold margin 9 ps at the last repair alone: rejected,2.3,0.0,12.8,0,0,,layout-32.rst
layout-42,threshold-voltage mend after the new routes to 5 ps,12.7,0.0,11.2,0,0,,layout-32.rst
layout-43,the same to 7 ps,12.7,0.0,11.5,0,0,,layout-32.rst
layout-44,mend to 7 ps before and after the new routes: base of release 1.2,15.1,0.0,11.5,0,0,2257.1,layout-32.rst
layout-45,layout-44's flow routed with seed 2,12.7,0.0,11.5,0,0,,layout-32.rst
eco-01,no-gain ECO: 73 changed nets routed anew on M2-M4; five would lose M5+ wire,,,,0,0,2257.1,eco-01.rst
eco-02,kept nets with branches and top M7: three places inside the trunks' spacing,,,,0,0,2257.1,eco-01.rst
eco-03,two route passes and two copied bits: two places inside the trunks' spacing,,,,0,0,2257.1,eco-01.rst
eco-04,routed nets carry the trunks' rule: one place,,,,0,0,2257.1,eco-01.rst
eco-05,AND4 pins in the other order: clean,12.5,0.0,5.3,0,0,2257.1,eco-01.rst
eco-06,ECO sign-off at 833 ps: all but the record pass; frozen 10 of 10,12.7,0.0,11.5,0,0,2257.1,eco-01.rst
release-04,base of release 1.2 (commit 033cc56): make signoff SIGNOFF_RELEASE=1 from a clean checkout: both grades signed off,125.1 / 15.1,0.0,11.5,0,0,2257.1,release-04.rst
release-05,release 1.2 first run (commit 610c9af): base signed off; ECO failed frozen on M1 (pads of 72 new V1 vias),122.7 / 12.7,0.0,11.5,0,0,2257.1,release-05.rst
release-06,release 1.2 (commit be6a92d): make signoff SIGNOFF_RELEASE=1 from a clean checkout: base and ECO of both grades signed off; views rebuilt unchanged,122.7 / 12.7,0.0,11.5,0,0,2257.1,release-06.rst
tile-01,tile route: 22 M7 shorts between the block's straps and its own obstruction,,,,0,22,,tile-01.rst
tile-02,tile route with the join strips open: 44 shorts at the straps' sides,,,,0,44,,tile-01.rst
tile-03,tile route with 0.032 um clearance: 44 M7 spacing markers,,,,0,44,,tile-01.rst
tile-04,tile route with 0.072 um clearance: clean; structure fails on scan_out,61.7,0.0,1.6,0,0,346.2,tile-01.rst
tile-05,scan output nets renamed; hold after routing on scan_in,46.0,0.0,-1.0,0,0,,tile-01.rst
tile-06,hold ECO stage on the routed wires; block outputs 7 to 19 ps optimistic against flat,46.0,0.0,15.6,0,0,,tile-01.rst
tile-07,derated clock-to-output arcs; three checks up to 1.94 ps optimistic,46.0,0.0,15.6,0,0,,tile-01.rst
tile-08,2.5 ps guard on the model's checks: model within its bounds of flat,57.1,0.0,15.5,0,0,,tile-01.rst
release-07,release 1.3 first run (commit 8f1becb): make signoff SIGNOFF_RELEASE=1 from a clean checkout: four packer configurations signed off; both tiles fail only power and ir (open); own steps passed; views and notes rebuilt unchanged,115.1 / 60.1,0.0,15.4,0,0,390.1,release-07.rst
release-08,release 1.3 (commit a5d75f7): make signoff SIGNOFF_RELEASE=1 from a clean checkout: four packer configurations signed off; both tiles fail only power and ir (open); own steps incl. tile scan passed; views and notes rebuilt unchanged,115.1 / 60.1,0.0,15.4,0,0,390.1,release-08.rst
l8-01,trial layout of the first synthesis without the beat-width patch (computed core 150.66 x 100.44 um): GDS reached,33.7,0.0,,0,0,1349.3,l8-01.rst
l8-02,beat-width netlist on the fixed core 149.04 x 99.36 um: spares 4.6% over the floorplan check's 4%; clock-tree stage stopped on a destroyed leaf net,29.9,0.0,,,,1226.4,l8-01.rst
l8-03,clock-tree mend: sign-off 28 passed and record missing; drop of VSS at SS 3.29%,110.9,0.0,9.3,0,0,1584.4,l8-01.rst
l8-04,feed columns from the west edge: SIGNOFF PASS (28 checks) with --record; drop of VSS at SS 1.91%,110.9,0.0,9.3,0,0,1584.4,l8-01.rst
tile-09,tile power under the corrected limits (--only power and ir): power passes at both grades (74.19 and 83.74 mW); the block's feed points still refused,,,,,,,tile-02.rst
tile-10,tile drop fed at the tile's own 20 points alone (outside the sign-off): 32.3% and 36.5% at the block,,,,,,,tile-02.rst
release-09,release 1.3 and the derivative (commit 4e83701): make signoff SIGNOFF_RELEASE=1 from a clean checkout: four packer configurations and huffman_packer_l8 signed off; both tiles fail ir (open) and their record (power figure new); own steps passed; views and notes rebuilt unchanged,110.9,0.0,9.3,0,0,1584.4,release-09.rst
l8-05,derivative's layout of l8-04 with its committed views: whole run with --release: SIGNOFF PASS (30 checks) with the die-area goal and the record compared,110.9,0.0,9.3,0,0,1584.4,l8-05.rst
l8-06,derivative's flow routed with seed 2 (make l8-route-seed2): slack and drop at SS TT FF within 0.3 ps and 0.0002 points of l8-05,110.6,0.0,9.2,0,0,,l8-05.rst
release-10,release 1.4 (commit 0ef72f7): make signoff SIGNOFF_RELEASE=1 from a clean checkout: four packer configurations and huffman_packer_l8 signed off at the release bars; both tiles fail only ir (open); 39 own steps passed; views of all three layouts and the integration notes rebuilt unchanged,110.9,0.0,9.3,0,0,1584.4,release-10.rst
l8-07,renamed derivative (huffman_packer_l8) on the flow of release 1.4 at 833 ps: DEF netlist and SPEF equal release-10 once the names are mapped; sign-off without rebuilt: 29 passed with the figures of release-10,110.9,0.0,9.3,0,0,1584.4,l8-07.rst
l8-08,derivative's flow at 943 ps with a 19 ps setup guard in every stage: sign-off 29 passed; floorplan check fails a register 20.6 um from the nearest spare cluster (17 clusters),45.5,0.0,13.1,0,0,1545.1,l8-08.rst
l8-09,the one attempt on SRAM against port hold: the root buffer behind each fed-ahead input gate removed at the clock tree; input registers later; SRAM hold buffers 27 to 0 and port 494 to 627; not kept; flow only (slack above the guard),30.4,0.0,7.7,0,0,1554.8,l8-08.rst
l8-10,spare cover 2 um short of the reach (23 clusters) and the routed stages pricing area at the router's default: sign-off 29 passed with --record,48.2,0.0,13.4,0,0,1550.6,l8-08.rst
l8-11,layout of l8-10 with its committed views renamed: whole run with --release: SIGNOFF PASS (30 checks) with the die-area and throughput goals and the record,48.2,0.0,13.4,0,0,1550.6,l8-08.rst
l8-12,derivative's flow routed with seed 2 (make l8-route-seed2): setup +0.1 ps and hold 0.0 ps from l8-11; drop at SS TT FF equal to four decimals,48.3,0.0,13.4,0,0,,l8-08.rst
release-11,release 1.5 (commit 9821ab9): make signoff SIGNOFF_RELEASE=1 from a clean checkout: four packer configurations and the renamed huffman_packer_l8 at its own grade signed off at the release bars; both tiles fail only ir (open); 46 own steps passed; views of all three layouts and the integration notes rebuilt unchanged,48.2,0.0,13.4,0,0,1550.6,release-11.rst
l8-13,trace of the 6.9 ps between the derivative's flow and sign-off on its worst setup path at SS (release build of l8-11 timed again outside the build): 5.1 ps from gates with tied inputs read as switching together by the router's timer; 2.1 ps from the flow's extraction; 0.3 ps the other way; no fault; no layout change,48.2,0.0,13.4,0,0,1550.6,l8-13.rst
pair-01,pair tile routed (stacked blocks; both strap patterns tied by the M6 pairs; trees balanced against each block); flow's final slack; GR overflow 0; 0 router markers,79.9,0.0,13.3,0,0,736.3,pair-01.rst
pair-02,pair tile: whole sign-off run: 28 passed; ir open (tool: no feed point on a block's pins); record failed (no row yet); pair-flat misses the derivative's tbl setup (31.3 ps pessimistic against 18.9),85.0,0.0,12.7,0,0,736.3,pair-01.rst
pair-03,pair tile: whole sign-off run with --record: SIGNOFF OPEN, 28 passed, ir open (tool), 15 figures recorded,85.0,0.0,12.7,0,0,736.3,pair-01.rst
release-12,release 1.6 (commit 5227849): make signoff SIGNOFF_RELEASE=1 from a clean checkout: the configurations of release 1.5 at the release bars with their figures and views unchanged; packer_pair_tile 29 passed and fails only ir (open); 55 own steps passed; failed signoff-runs (the tiles' ir) and pair-flat (the derivative's tbl pins; listed miss); views and notes rebuilt unchanged,85.0,0.0,12.7,0,0,736.3,release-12.rst
tile-11,both tiles: --only power and ir with version 1.6d: power passed (74.187 and 83.742 mW); ir refused the block's feed points (on no wire of VDD),,,,,,,tile-03.rst
pair-04,pair tile: --only power and ir with version 1.6d: power passed (127.85 mW); ir refused the blocks' feed points (on no wire of VDD),,,,,,,tile-03.rst
tile-12,both tiles: --only power and ir on a trial copy of the final DEF with the tile's M7 drawn onto the block's supply pins: ir ran and failed (11.57% and 13.06% at the block's one node),,,,,,,tile-03.rst
pair-05,pair tile: --only power and ir on a trial copy of the final DEF with the tile's M7 drawn onto both blocks' supply pins: ir ran and failed (11.67% VDD and 11.61% VSS at the packer's one node),,,,,,,tile-03.rst
pair-06,pair tile hold buffers counted by cause at FF on the layout of run release-12 rebuilt from the head: 2404 = input ports 1261; packer into tile 521; derivative into tile 303; tile to tile 319; into the blocks 0; by stage tree 1226; global route 990; ECO 188; the 824 from the blocks are not needed on the routed layout; flow's final slack,79.9,0.0,13.3,0,0,736.3,pair-06.rst
pair-07,pair tile with the input stages' clock gates fed one level up the tree (one attempt at the input ports' hold): 1677 hold buffers at global route against 2216 (input ports 743 against 1106); setup 73.7 ps at SS and hold 11.4 ps at FF at global route; 1887 in the final layout; sign-off setup 75.3 ps and hold 12.6 ps; pair-flat: the derivative's model 1.03 ps optimistic at scan_out[1] hold (bar 1 ps); not kept,75.3,0.0,12.6,0,0,685.0,pair-06.rst
tile-13,packer tile: drop check with each level's drop and the other's next to the 44 joins added (layout of release 1.3 rebuilt from fa4390b); worst sum 2.86% at the block's pins (VDD; 833 ps; SS); passed,,,,,,,tile-04.rst
pair-08,pair tile: the same drop check on the layout of release 1.6 with no join held by a feed point; sums at the blocks' pins 3.60% (packer) and 3.48% (derivative) on VDD at SS; failed,,,,,,,tile-04.rst
pair-09,pair tile with a feed point of the tile at the middle of each of the 82 joins (grid stage only; the same DEF); drop check passed (worst 2.69% at the derivative); whole sign-off run at the release bars: 29 passed; ir open (tool),85.0,0.0,12.7,0,0,736.3,tile-04.rst
tile-14,packer tile with a feed point of the tile at the middle of each of the 44 joins (grid stage only; the same DEF); drop check with each level held to 2.8% and 0.2% kept above M7: passed (worst 2.76% at the block; VDD; 833 ps; SS),,,,,,,tile-04.rst
release-13,release 1.7 (commit e8a30ee): make signoff SIGNOFF_RELEASE=1 from a clean checkout: the configurations of release 1.6 at the release bars with their figures and views unchanged; both tiles' joins held by feed points; 59 own steps passed; failed signoff-runs (the tiles' ir; open as tool rows) and pair-flat (listed miss),85.0,0.0,12.7,0,0,736.3,release-13.rst
eco-07,ECO of the port clear with one spare AND2 into net1552 and the table-ready AND5 moved onto it: 80 nets routed with no DRC; edited netlist equal to the patched synthesis; sign-off failed frozen (V5 and M6 of net1551 and net1552) and rebuilt,124.9,0.0,10.9,0,0,2257.1,eco-07.rst
eco-08,ECO of the port clear with four spare AND2s next to the port registers on nets below M6: 86 nets; frozen passed; failed electrical in release-14 (slew 395 ps at the gates' delay-flop inputs against 320 ps),,,,0,0,2257.1,eco-07.rst
eco-09,ECO of the port clear with two spare buffers carrying the first delay flop to the four AND2s: 89 nets; frozen and electrical passed at both grades (833 ps: setup +14.9 ps),124.9,0.0,10.9,0,0,2257.1,eco-07.rst
l8-14,derivative laid out anew with the port clear on its footprint of release 1.4: sign-off passed but for rebuilt until its views were committed; 7705 synthesized cells,55.1,0.0,14.1,0,0,1552.9,eco-07.rst
release-14,release 1.8 candidates: 78cd557 stopped after the ECO runs failed electrical; ed60c89 ran 58 min: blocks passed; tiles failed record (moved layouts) besides the ir tool rows; tile-flat failed at pk_tvalid (clock gate ends); pair-flat failed (listed miss; also scan_out[2] hold 1.02 ps optimistic),108.4,0.0,12.3,0,0,729.1,release-14.rst
release-15,release 1.8 (commit 7a0fddb): make signoff SIGNOFF_RELEASE=1 from a clean checkout in 53 min: the five block configurations SIGNOFF PASS at the release bars with the figures of the record and views unchanged; 64 own steps passed; failed signoff-runs (the tiles' ir; open as tool rows) and pair-flat (listed miss: tbl 33.00 ps pessimistic; scan_out[2] hold 1.02 ps optimistic),108.4,0.0,12.3,0,0,729.1,release-15.rst
