stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note,synth_cells,placed_cells,hold_buffers,taps,fill
synthesis,-304,,,,,24928.7,"ALU_LANES 16, 177146 cells, estimate of synthesis; synth_first.rst",,,,,
synthesis,-291,,,,,22457.1,"ALU_LANES 8, 156986 cells, estimate of synthesis; synth_first.rst",,,,,
place,-378.7,-1744864.8,-6.7,,,30013.5,"ALU_LANES 16, first placement; place_first.rst",,,,,
grid,,,,,5010,,"supply shapes on reserved tracks before the strap offset fix, 0 after; grid_reserved_tracks.rst",,,,,
place,-387.8,-1085692.7,-5.8,,,30546.8,ALU_LANES 16,,,,,
cts,-414.1,-1361272.2,-0.6,,,31337.1,ALU_LANES 16,,,,,
route,-416.6,-1374756.0,19.1,not reported,0,31880.2,"ALU_LANES 16, estimated wires; 4316 supply markers on M6 left out of the router's count; grid_reserved_tracks.rst",,,,,
early,,,,,,,placement at ALU_LANES 16: sdc and exceptions fail; early_first.rst,,,,,
early,,,,,,,"placement at ALU_LANES 8 after the constraint fixes: PARTIAL, all five checks pass; early_second.rst",,,,,
synthesis,-367,,,,,18845.3,"ALU_LANES 8 with inferred clock gates, 123881 cells",,,,,
place,-339.8,-1337603.6,-5.6,,,23426.5,"ALU_LANES 8, inferred gates",,,,,
cts,-387.2,-1533863.3,1.1,,,24259.5,"ALU_LANES 8, inferred gates",,,,,
route,-283.6,-340068.1,-48.6,not reported,0,24704.2,"ALU_LANES 8, extracted; trunk below M6 1693.3 um; route_first.rst",,,,,
synthesis,-489,,,,,18066.1,"ALU_LANES 8, 119828 cells, working tree after f95b7ce; equivalent to the RTL",,,,,
place,-319.1,-1111868.0,-5.9,,,22397.7,route_first.rst,,,,,
cts,-315.6,-1227431.3,13.3,,,23234.2,route_first.rst,,,,,
route,-130.2,-219959.4,-52.1,not reported,0,23701.2,"extracted; rule report 0, 0, 0; route_first.rst",,,,,
synthesis,-25,,,,,18560.5,"clean-copy CI run, 123780 cells; ci_first.rst",,,,,
route,-107.8,-18627.2,-45.2,not reported,0,23497.1,"clean-copy CI run; rule report 1.5 um, 2 shapes, 0; ci_first.rst",,,,,
synthesis,-89,,,,,18434.8,"123467 cells, working tree after 2c2628e; equivalent to the RTL",,,,,
place,-357.7,-422869.4,-5.7,,,22580.1,clk pin on a free M7 track,,,,,
route,-107.3,-5298.8,-39.0,not reported,0,24028.4,"extracted; rule report 0, 0, 0; ci_first.rst",,,,,
route,-145.4,-8587.4,-51.1,not reported,0,23903.7,"SRAM clock pins one buffer up; rule report 0, 0, 0; route_first.rst",,,,,
synthesis,-13,,,,,18564.8,"second clean-copy CI run, 124110 cells; ci_first.rst",,,,,
place,-332.7,-190999.5,-5.6,,,22325.4,second clean-copy CI run,,,,,
route,-64.3,-573.9,-50.5,not reported,0,23611.3,"second clean-copy CI run, whole CI passed in 26 min 58 s; ci_first.rst",,,,,
route,-64.3,-573.9,-50.5,not reported,0,23783.9,"50 ps hold margin at global route: 6286 hold buffers there, worst hold end unchanged; margin taken out; route_first.rst",,,,,
route,-64.3,-573.9,-50.5,not reported,0,23611.3,"CI of the first landing on 666d533 (clean clone, mutants and four-state check added), whole CI passed in 35 min; ci_second.rst",,,,,
route,-258.6,-257320.8,,not read,0,,"run 1 of full_pass_first.rst: tree built twice, SS hold only; setup from the ECO's SPEF report; 1,944 hold misses at FF",,,,,
route,-299.5,-331427.4,-19.8,not read,0,24559.8,"run 2: first tree taken out before the second build, hold at SS and FF; full_pass_first.rst",,,,,
route,-263.0,-310580.6,-4.6,not read,0,25052.9,"run 3: one tree held before setup repair, leaf clocks on M4 to M7; full_pass_first.rst",,,,,
route,-256.9,-433239.6,-18.8,not read,0,25444.3,run 4: hold masks read in parallel (commit 70ef900); full_pass_first.rst,,,,,
eco,-256.4,-432953.2,4.9,,0,,"run 4 after the hold ECO, 5,568 buffers added; hold at FF +1.2 ps in the flow",,,,,
route,-218.0,-309275.8,-31.1,0,0,25411.2,"run 4 with buffers on every port (trial build, old grid); full_pass_first.rst",,,,,
cts,-85.6,,0.7,,,,"run 9 estimated at the tree stage: SRAM tap cells, delay cells for hold, SLVT 12.9% after the give-back; closure_first.rst",125550,,8311,,
groute,-131.4,,,,,,run 9: first give-back pass cost 21.5 ps at global route; hold buffers summed from the repair logs; closure_first.rst,125550,,10387,,
route,-95.7,-17182.2,-1.3,,0,,"run 9, new grid, extracted, before the hold ECO; closure_first.rst",125550,,,,
eco,-98.5,-18839.7,22.3,,0,,"run 9 after the hold ECO (5 ps margin, 10,398 delay cells added); FF hold +7.8 ps; hold buffers summed from the repair logs",125550,,28722,,
cts,-74.1,,0.7,,,,"run 10 estimated: give-back judges the drivers' slack too, SLVT 16.0%",125550,,8306,,
groute,-81.2,,,,,,"run 10, SLVT 16.2%; closure_first.rst",125550,,17851,,
route,-78.6,-13862.7,-1.3,,0,,"run 10, extracted, before the hold ECO; closure_first.rst",125550,,,,
eco,-89.4,-16541.4,23.1,,0,,"run 10 after the hold ECO (2 ps margin); FF hold +6.9 ps; final 181,477 logic cells, 142,465 decaps and 147,795 fillers; hold buffers counted in the layout",125550,181477,26113,16756,290260
route,-106.2,-42131.9,-3.2,,0,,"first release run (f1a45e9), extracted, before the hold ECO; release_1_0.rst",125550,,,,
eco,-77.8,-27317.2,22.0,,0,,"first release run after the hold ECO; sign-off -62.9 ps on 839 ends, shift hold -82.3 ps on unbuffered scan inputs; release_1_0.rst",125550,183280,,16756,289164
groute,-42.7,,,,,,"release 1.0 (6268997), SLVT 14.1%; release_1_0.rst",125550,,,,
route,-59.2,-8104.5,-2.6,,0,,"release 1.0, extracted, before the hold ECO; release_1_0.rst",125550,,,,
eco,-58.3,-8259.5,23.4,,0,,"release 1.0 after the hold ECO (7,391 cells); sign-off -48.6 ps on 325 ends, hold met in both modes; release_1_0.rst",125550,183764,27125,16756,288769
route,-75.6,-37862.4,-3.1,,0,,"run 11: estimates from the extraction rules and a 40 ps tree skew limit, extracted, before any repair after routing; closure_second.rst",125550,,,,
setup,-43.3,-15688.4,2.1,,,,"run 11 after the routed repair; closure_second.rst",125550,,,,
setup,-31.4,-1370.7,2.5,,,,"run 12: release 1.0 routed layout, routed repair before the hold ECO; closure_second.rst",125550,,,,
eco,-59.4,-8197.6,7.6,,0,,"run 12: the hold ECO after the routed repair (7,612 cells) gave the gain back; closure_second.rst",125550,,,,
setup,-30.1,-3867.8,2.6,,,,"run 13: run 12 with a setup margin of 15 ps; closure_second.rst",125550,,,,
setup,-31.4,-1370.7,2.5,,,,"run 14: run 12 at the router's high effort, same layout; closure_second.rst",125550,,,,
route,-68.6,-30346.7,0.8,,,,"run 15: estimates from the extraction rules, no skew limit; closure_second.rst",125550,,,,
setup,-52.8,-23986.2,2.2,,,,"run 15 after the routed repair; closure_second.rst",125550,,,,
route,-51.0,-9463.5,-6.1,,,,"run 17: residency gate at its macros' clock pin centroid; closure_second.rst",125550,,,,
setup,-28.4,-2240.7,2.3,,,,"run 17 after the routed repair, not taken; closure_second.rst",125550,,,,
setup,-31.9,-875.5,5.8,,0,,"run 18: release 1.0 after its hold ECO, routed repair last (the flow's order); -22.5 ps read at SS alone; closure_second.rst",125550,183845,,16756,
setup,-43.2,-5707.2,7.7,,,,"run 19: run 18 with 15 ps more on every port budget in the repair, not taken; closure_second.rst",125550,,,,
route,-59.2,-8104.5,-2.6,,0,,"release 1.1 (d79074b), extracted, before the hold ECO, same as release 1.0; release_1_1.rst",125550,,,,
eco,-58.3,-8259.5,23.4,,0,,"release 1.1 after the hold ECO (7,391 cells); release_1_1.rst",125550,,,,
setup,-31.9,-875.5,5.8,,0,,"release 1.1 after the routed repair; sign-off -34.7 ps on 106 ends, -0.99 ns, hold met in both modes; release_1_1.rst",125550,184042,27125,16756,288706
setup,-86.1,-17900,,,,,"run 21: input register and TR stage (branch rtl-tr), SRAM taps of release 1.1; closure_third.rst",125170,,,,
setup,-90.5,-15200,,,,,"run 22: run 21 with SRAM tap chains from the tapped driver; closure_third.rst",125170,,,,
setup,-68.7,-12600,,,,,"run 23: TR stage without the collide change, taps of run 22; closure_third.rst",,,,,
setup,-33.3,-1430,21.4,,,,"run 24: release 1.1 with SRAM tap chains from the tapped driver (3c2b0d4); sign-off -42.1 ps on 171 ends, -1.49 ns; reverted; closure_third.rst",125550,,29056,,
setup,-23.4,-1900,,,,,"run 25: tree and taps on extraction-rule estimates, not taken; closure_third.rst",125550,,32043,,
setup,-33.2,-4680,,,,,"run 26: run 24 with the last tap buffer half a stretch short of the macro, not taken; closure_third.rst",125550,,27484,,
setup,-54.4,-722.2,4.8,,,,"run 27: repair pricing from placement on (area price 20, ends within reach closed, wide late nets); one corner -47.7 ps; skew 92.0 ps; not taken; closure_fourth.rst",125550,196154,29241,16756,286011
setup,-32.5,-1330.2,6.1,,,,"run 28: run 27 with estimates from the extraction rules before routing; estimate within 13.8 ps, skew 89.8 ps; one corner -47.1 ps; not taken; closure_fourth.rst",125550,185643,24534,16756,291075
setup,-34.6,-602.7,6.8,,,,"run 29: run 28 with tap chains from the tapped driver; estimate within 13.9 ps, skew 57.2 ps; one corner -51.1 ps; not taken; closure_fourth.rst",125550,185257,23942,16756,292559
setup,-34.7,-411.8,6.9,,,,"run 30: release 1.1 with repair pricing in the routed repair alone; one corner -25.2 ps; not taken; closure_fourth.rst",125550,184237,27125,16756,288671
setup,-90.7,-26043.5,,,,,"run 31: synthesis for speed (128,855 cells, estimate 863 ps) on release 1.1's flow; not taken; closure_fourth.rst",128855,184406,,16756,294262
setup,-59.2,-20437.5,7.5,,0,,"run 32: scan links by clock gate in windows of 96 flops; skew 72.4 ps; scan hold buffers 4,628; one corner -66.7 ps; not taken; closure_fifth.rst",125550,173656,18205,16756,290783
setup,-59.1,-23674.8,7.3,,0,,"run 33: next scan register of the 64 following by distance + 6 um a gate change; skew 112.8 ps; scan hold buffers 7,493; one corner -59.1 ps; 0.4 um of trunk wire below M6; not taken; closure_fifth.rst",125550,175673,20036,16756,288222
setup,-34.4,-3423.8,7.3,,0,,"run 34: run 33 with tap chains from the tapped driver; skew 69.6 ps; one corner -35.5 ps; not taken; closure_fifth.rst",125550,175266,18668,16756,287679
setup,-152.7,-168921.5,7.1,,0,,"run 35: release flow, placement seed 2; skew 88.6 ps; bitmap reads worst; closure_fifth.rst",125550,183835,28236,16756,294163
setup,-147.2,-152686.3,7.4,,0,,"run 36: order of run 33, placement seed 2; skew 99.9 ps; closure_fifth.rst",125550,176429,20788,16756,289679
setup,-161.0,-87195.7,7.2,,0,,"run 37: release flow, placement seed 3; skew 75.1 ps; request inputs into head_q worst; closure_fifth.rst",125550,180014,27987,16756,291526
setup,-148.9,-73839.6,7.7,,0,,"run 38: order of run 33, placement seed 3; skew 85.2 ps; closure_fifth.rst",125550,172509,20211,16756,287821
setup,-134.1,-126371.6,7.5,,0,,"run 39: order of run 33 with tap chains from the tapped driver, placement seed 2; skew 66.7 ps; closure_fifth.rst",125550,174037,19177,16756,289783
setup,-149.0,-74412.4,6.9,,0,,"run 40: order of run 33 with tap chains from the tapped driver, placement seed 3; skew 51.2 ps; closure_fifth.rst",125550,172457,20243,16756,288109
setup,-75.5,-47295.8,7.6,,0,,"run 41: bitmaps in the middle rows of the residency columns, flow's own draw; skew 58.6 ps; closure_sixth.rst",125550,187330,,16756,291813
setup,-118.7,-102725.3,7.3,,0,,"run 42: as 41, placement seed 2; skew 63.2 ps; closure_sixth.rst",125550,182371,,16756,291532
setup,-87.4,-45587.8,6.7,,0,,"run 43: as 41, placement seed 3; skew 58.0 ps; closure_sixth.rst",125550,188202,,16756,291708
setup,-27.8,-3723.9,7.6,,0,,"run 44: residency gate started at its macros' centre, flow's own draw; skew 54.0 ps; closure_sixth.rst",125550,181830,25023,16756,289180
setup,-126.6,-122802.8,7.5,,0,,"run 45: as 44, placement seed 2; skew 92.0 ps; closure_sixth.rst",125550,183920,29312,16756,291915
setup,-141.6,-77626.1,7.4,,0,,"run 46: as 44, placement seed 3; skew 74.5 ps; closure_sixth.rst",125550,181909,29574,16756,291714
setup,-66.9,-31918.0,6.9,,0,,"run 47: residency gate held at its macros' centre through the tree, flow's own draw; skew 122.7 ps; closure_sixth.rst",125550,182255,26896,16756,289745
setup,-61.9,-22508.0,2.6,,0,,"run 48: as 47, placement seed 2; skew 67.8 ps; closure_sixth.rst",125550,182801,27216,16756,291494
setup,-154.0,-94874.3,6.8,,0,,"run 49: as 47, placement seed 3; skew 142.1 ps; closure_sixth.rst",125550,183371,29976,16756,292294
setup,-1.9,-8.3,4.4,,0,,"run 50: router at high effort in every layout stage, flow's own draw; skew 68.7 ps; closure_sixth.rst",125550,180566,27802,16756,285057
setup,-88.9,-51731.8,8.2,,0,,"run 51: as 50, placement seed 2; skew 55.2 ps; closure_sixth.rst",125550,180069,27982,16756,288217
setup,-108.0,-39751.6,8.3,,0,,"run 52: as 50, placement seed 3; skew 53.3 ps; closure_sixth.rst",125550,176373,26934,16756,288232
setup,-117.2,-115438.8,7.0,,0,,"run 53: residency bit applied last in the collision unit (trial branch), flow's own draw; skew 59.3 ps; closure_sixth.rst",126430,185775,,16756,295205
setup,-117.5,-109029.2,7.3,,0,,"run 54: as 53, placement seed 2; skew 115.5 ps; closure_sixth.rst",126430,194161,,16756,295692
setup,-94.8,-86506.1,7.6,,0,,"run 55: as 53, placement seed 3; closure_sixth.rst",126430,188463,,16756,292861
setup,8.0,0.0,6.5,,0,,"run 56: run 50 with the routed repair aiming at 8 ps and the give-back keeping it; sign-off slack check +1.6 ps setup, +6.4 ps hold; skew 68.7 ps; closure_sixth.rst",125550,180945,27802,16756,285027
setup,8.0,0.0,6.5,,0,,"release 1.3 (a7acf5f), make signoff in a clean clone: SIGNOFF PASS, setup +1.6 ps at SS, hold +6.4 ps at FF; skew 68.7 ps; release_1_3.rst",125550,180945,27802,16756,285027
bench,,,,,,,"sign-off bench check on 2cd1006 (RTL of release 1.3): worst hit beat of test=hits 99 cycles against the 10-cycle target; hit_latency.rst",,,,,
