run,commit,work folder,stage,victim depth,synthesis cells,placed cells,utilization pct,setup wns ps,setup tns ps,failing setup endpoints,trial global route overflow,decided
001,RTL copy before aa913d1,,floorplan,24,,,,,,,,M8 straps in a grid of their own
002,3817ccf,synth_d24 and synth_d16,synthesis,24 and 16,84646 and 80689,,,,,,,victim-buffer depth 16
003,3817ccf,synth_d16,placement,16,80689,85378,52.5,-106.5,-2289.0,207,52,setup repair needed at placement
004,3817ccf with flow/place_repair.tcl,place2,placement,16,80689,85390,52.5,-4.8,-53.8,17,47,setup repair after resize kept
005,8d0d489,sf_slice,placement,16,79859,85041,52.5,2.6,0.0,0,3,start of the first full pass
006,8d0d489,full1,clock tree,16,79859,,,-178.2,-31656,895,,repair bounded; causes in RTL and stitch
007,8d0d489,full1,global route,16,79859,88749,,-178.2,-31656,895,13,detailed routing held: overflow under the M9 pair at the centre column's west edge and the timing of run 006
008,e1df90a with the flow of cc7e646,sf_slice,clock tree,16,79713,,52,-141.2,-18074,629,,reset copies and ungated issue registers halve the tree's setup loss
008,e1df90a with the flow of cc7e646,sf_slice,global route,16,79713,,,-180.6,-56141,,0,two-cut rail stacks give a global route without overflow
008b,e1df90a with the flow of 709b2b7,r008b,clock tree,16,79713,,,-127.9,-14972,482,,chains stitched along the tree: scan-input hold misses 4096 to 7
008,e1df90a with the flow of cc7e646,sf_slice,detailed route,16,79713,,,,,,,first round 40006 violations at 38.4 GB; killed for memory; the router needs the machine alone
009,e1df90a with the flow of 6d1a91e,sf_slice,clock tree,16,79713,,52,-127.9,-14946,,,tree stage repeats run 008b exactly at 8 threads
009,e1df90a with the flow of 6d1a91e,sf_slice,global route,16,79713,,,-164.0,-37569,,0,no overflow; band cut lines up to 96%
009,e1df90a with the flow of 6d1a91e,sf_slice,detailed route,16,79713,89146,,,,,,two rounds: 41623 then 8224 violations at 41.1 GB; fill and GDS written
010,e1fc773 with the flow of ff557b3 and 410f69b,sf_slice,placement,16,80041,,52,1.4,0.0,0,,frozen RTL placed; band logic packed against the macro row at 60% density
010,e1fc773 with the flow of ff557b3 and 410f69b,sf_slice,clock tree,16,80041,,52,-28.9,-2101,,,frozen RTL takes the tree stage's setup from -127.9 to -28.9 ps
010,e1fc773 with the flow of ff557b3 and 410f69b,sf_slice,global route,16,80041,,,-123.3,-85634,,0,worst setup paths lose 158 to 313 ps to the tree; rail stacks block 33% of M4 and 55% of M6 band tracks; grid thinned with taps
010f,e1fc773 with the tree of the specification,tree attempts,clock tree,16,80041,,52,-24.2,-345,37,,trunk and region taps with balancing: core-register skew 39.4/26.9 ps at SS/FF; hold met at SS and FF with 2090 cells under a derived bound
011,e1fc773 with the flow of 31506c3,r011,global route,16,80041,,52,-145.1,-27369,1343,0,thinned grid and layer adjustments at density 0.60; setup repair at global route ended worse (-344.6 ps); stopped in hold repair
012,e1fc773 with the flow of 31506c3 at density 0.42,r012,placement,16,80041,,52,0.35,0.0,0,,density 0.42 fills the band and keeps each bank's logic over its bank
014,e1fc773 with the flow of 3d15e01,r014,global route,16,80041,,52,-56.5,-4938,140,0,spares and density 0.42 with the stock tree: -136.7 ps before and -56.5 ps after repair at global route; stopped in hold repair
015,e1fc773 with the flow of c1cbc7a,r015,clock tree,16,80041,,52,-48.4,-7203,,,tree of the specification on run 014's placement: skew 41.3/20.8 ps at SS/FF; hold met after the tree
015,e1fc773 with the flow of c1cbc7a,r015,global route,16,80041,,,-79.7,-7766,721,0,setup lost at global route on the centre-to-bank wires; hold -67.2 ps before its repair
016,e1fc773 with the flow of 12bc648 and the clock layer range of 04ced49,r016,global route,16,80041,,,-47.7,-5908,465,0,clock nets above the leaves on M5 to M7: hold -30.3 ps before repair against -67.2 ps; hold repair stuck on one register; stopped
017,e1fc773 with the flow of run 016 without hold repair,r017,global route,16,80041,,,-47.7,-5908,465,0,the trunk's west branch detoured along the north edge on M4 (130/101 ps at SS/FF); first detailed-route round 27574 violations at 6 threads and 36.5 GB
018,e1fc773 with the flow of 04ced49 before its M2 and tree-repair changes,r018,global route,16,80041,,,-36.8,-3818,376,0,balance on the global routes and 200 setup-repair iterations: hold met with 1134 cells; database not written
020,e1fc773 with the flow of 04ced49,r020,clock tree,16,80041,,,-25.2,-2648,296,,200 setup-repair iterations after the tree: -25.2 ps against -48.4 ps in run 015; hold met with 2132 cells
020,e1fc773 with the flow of 04ced49,r020,global route,16,80041,,,-204.1,,,0,M2 reserved at 0.50: 12 extra rounds and setup -204.1 ps and hold -72.2 ps before repair; M2 back to 0.30; stopped
021,e1fc773 with the flow of 1d004a5 on run 020's tree,r021,global route,16,80041,,,-39.0,-3564,357,0,best global route so far: -106.2 ps before and -39.0 ps after repair; hold +9.6 ps with 735 cells; band cut lines 94.1/92.8/92.8% on M2/M4/M6
021,e1fc773 with the flows of 1d004a5 to global route and cd0c2ce for the detailed route,r021,detailed route,16,80041,,,-55.7,-5458,354,0,routed to 0 violations in nine rounds and 1 h 49 min at 14 threads; extracted setup 17 ps worse than at global route; sign-off's setup the same
021,the same after make route-vt (1557fd3 and later) and the final stage of f8e9bb3,r021,sign-off,16,80025,93045,,-31.4,-667,75,0,645 threshold-voltage swaps; SIGNOFF FAIL with 25 checks passed (setup and hold and one output and slew miss); IR 1.43/1.37%
024,22821ec's stages from a clean clone on a new machine,sf_slice (clone),global route,16,80041,,,-38.93,-3512,,0,hold repaired to 15 ps at global route (2210 cells) with no setup lost; worst paths lose 63 to 84 ps to clock OCV derates on clock paths of over 500 ps sharing only the root
024,the same,sf_slice (clone),detailed route,16,80041,,,-45.79,-4660,,0,0 violations in nine rounds and 47 min at 14 threads; hold +1.79 ps at the fast corner before repair on the route (run 021 -1.54 ps)
025,765ac5b from a clean clone on a slower machine,sf_slice (clone),detailed route,16,80041,,,-45.79,-4660,,0,repeats run 024 to the hundredth through the detailed route; 0 violations in nine rounds and 1 h 34 min at 14 threads against 47 min
025,the same after make route-vt,sf_slice (clone),detailed route after the swap,16,80041,,,-21.56,-424,53,0,624 swaps in 8 passes to the 60 min limit; the same worst slack as run 024's 13 passes; no final database
026,ae176ae with split_on_node 1 and split_gate ICGx8DC and offsets from run 025's global route,sf_slice (clone),global route after setup repair,16,80041,,,-35.34,-1227,112,,tree target 495.5 to 438.1 ps at SS; 3.5 ps better than run 025 with a third of its failing endpoints but more hold to repair; stopped for memory in hold repair
027,34031f6 on run 025's swapped route,sf_slice (clone of run 025),closing step's held route,16,80041,,,,,,,nets that keep their wires held as fixed special wires: 275 repair cells and 5214 nets routed to 0 violations in 7 rounds and 52 min at 8 threads (peak 40.9 GB) against hours for a whole-block route; crashed writing access points (cured on gcd by taking held nets' pins off); no database
027,8a2c465 on run 025's swapped route,sf_slice (clone of run 025),closing step's held route (fourth try),16,80041,,,,,,,first pass to 3 M1 spacing violations between clock nets at its ten-round cap (peak 44.0 GB) and written without a crash; the second pass in the same session stopped on DRT-0053; each pass now has a session of its own (make route-fix)
028,21ded2d on run 025's swapped route,sf_slice (clone of run 025),closing step to GDS and sign-off,16,80025,,,-24.29,-357,50,,first sign-off of the current flow: SIGNOFF FAIL with hold output setup and IR met; setup and slew open; routing DRC and LVS failed on 1122 violations between new and held wires that the held route did not count; make route-check added
029,5166b03 on run 028's closing route,sf_slice (clone of run 025),closing step with a whole route from the guides to GDS and sign-off,16,80025,94948,53.8,0.94,0,0,,first route that passes routing DRC LVS slack and electrical at sign-off; whole route from guides replaces the held route; route-check does not gate
030,82e7f3d (make signoff on a clean clone),sf_slice (clone),detailed route and closing step to the whole route,16,80041,,,-21.57,-220,22,0,chain repeats runs 024 and 025 to the detailed route on a third machine; swap ends by itself at -21.57 ps; repair 387 cells; whole route stopped by hand before its first round; chain takes about 8 h to the base sign-off on this machine
031,9362902 (make signoff on a clean clone),sf_slice (clone),whole chain to sign-off with the first detailed route cut to round 0,16,80142,95057,53.9,-8.95,-111,25,0,first make signoff from a clean clone to the verdict (3 h 53 min): SIGNOFF FAIL 26 passed on setup -8.95 ps slew at 21 pins hold -0.94 ps at scan_in[6] and the record; one closing pass from a round-0 route leaves the repair short of its target; a second closing pass tried
032,f6ea7b2 (touch-up T5 on a copy of run 031's second-pass closed route),relA (clone),touch-up to sign-off,16,80126,95168,53.9,6.39,0,0,,committed touch-up (slew split; skew at 17 registers; hold) meets setup +6.39 ps and hold +8.68 ps with no slew miss at sign-off; its held route leaves 413 routing and 167 DRC markers; the resizer's setup repair (-34.18 ps) and wire splits (-12.64 and -15.04 ps) rejected
033,e7b5100 (touch-up with the whole route from the guides on a copy of run 031's second-pass closed route),relC (clone),touch-up to sign-off,16,80126,95294,53.9,7.59,0,0,,SIGNOFF PASS 28 passed: setup +7.587 ps and hold +7.098 ps at sign-off; 104 registers skewed at a 15 ps margin; 70 hold cells; whole route 0 violations in eight rounds (50 min 41 s); record renewed
034,102cf7c to abf60fa (make eco-b on run 033's final database),relC (clone),stepping B ECO to sign-off,16,79685,95363,53.9,2.71,0,0,,SIGNOFF FAIL sf_slice_b 23 passed: timing routing DRC LVS and ECO cell count (149 of 300) met; access_rdata[0] wrong on the final netlist (equiv rtl gatesim power ir) though the ECO stage's simulation compare passed; renamed spares under frozen now excepted; B's touch-up hold target 0 and one-pin nets not counted as unwired; ECO compare patterns with vectors at small values (89c9e5f) find the fault and pass a new patch proved equal in a scratch SAT miter
035,0c3d369 to 74360d6 (make eco-b on run 033's final database with the ECO comparison of 89c9e5f),relC (clone),stepping B ECO to sign-off,16,79685,95366,53.9,0.52,0,0,,SIGNOFF OPEN sf_slice_b 29 passed: function timing routing DRC LVS power IR frozen (4 named spares) and ECO cells (153 of 300; goal 76) met; equiv leaves 58 SEC-DED registers undecided at its conflict limit (tool: pending row); make prove-b-registers proves all 4160 such registers; setup +0.52 ps
036,afb4242 (the make CODERS_APART=1 chain on a clean clone; its sign-off run by hand with --record),rel036 (clone),whole chain with the SEC-DED coders synthesized apart to sign-off,16,81929,,,2.07,0,0,,SIGNOFF PASS sf_slice 28 passed with --record (figures not committed; the default synthesis stays run 033's): setup +2.07 ps hold +0.90 ps; closing step ended after one pass at +0.10 ps; on the placed base B's ECO netlist passed the sign-off's equivalence item in 36 s (run 035: 58 registers undecided); stepping B on this base not yet laid out
