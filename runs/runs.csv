run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,die_area_um2,cells,note
r01,049c660,synth,-1.336,,,,,,98623,two lanes; ideal WNS before repair
r02,646cc2c,place,0.37,0.0,,,,5665000,112878,slow corner ideal clocks; 63.2% of die
r03,2c29d18,rtl,,,,,,,,mutants and coverage pass; 6 survivors listed
r04,78c3d74,route,0.744,0.0,0.050,1830,74324,5665400,119832,whole sign-off run: structure (scan_out drivers) and grid via DRC open; 191166 fill cells not counted; overflow is of adjusted capacity and DRC is the KLayout deck
r05,5cb73f6,route,0.528,0.0,0.068,,36880,5665400,118332,flow extraction only; structure passes; router markers all on supply vias
r07,7cb48e3,signoff,0.747,0.0,0.035,1910,0,5665391,117052,whole sign-off run: every check passes; fails only on pending rows under which nothing fails; overflow is of derated capacity; router and KLayout DRC clean
r08,62b08c3,signoff,0.747,0.0,0.035,1910,0,5665391,117052,SIGNOFF PASS on the layout of R07; 29 checks pass; project checks pass
r09,cab4963,signoff,0.747,0.0,0.035,1910,0,5665391,117052,SIGNOFF PASS at the final layout and bench model; make signoff 90 min including the project checks and all passing
r10,8128c47,rtl,,,,,,,,refresh run checks the exact refresh time; mutants 30 of 30 and control 20 of 20
r11,205d398,route,,,,,,,,IR trace of both grids at one load; macro load counted once; BIST 7.27 mV of 24 mV (VSS) on the layout of 5125f97
r12,557a553,route,,,,,,5665391,,kit density deck on the GDS: 9 of 37 rules below their minimum; no layer over a maximum
r13,85eb5ab,signoff,0.832,0.0,0.111,2410,,5665391,119644,record written by the recorded figures' checks; the whole run before the macro gaps stopped on 5890 DRC markers at abutting macros; overflow is of derated capacity
r15,85eb5ab,signoff,0.832,0.0,0.111,2410,264,5665391,119644,release run from a clean clone: 28 checks and the record pass; DRC fails on 264 NW.b1 markers at the weight array's south face; project checks and bad twins pass; 79 min
r16,15e126b,signoff,0.769,0.0,0.066,2091,0,5665391,118783,release run from a clean clone beside the lock: DRC and LVS pass with the rows at the weight array's faces cleared; electrical fails on trst_n's port buffer; project checks pass; 79 min
r17,2a1834c,signoff,0.540,0.0,0.108,2382,0,5665391,118950,release 1.0: SIGNOFF PASS with nothing pending from a clean clone beside the lock; port buffers held and 15% capacitance margin; project checks and bad twins pass
r18,97d84af,signoff,0.540,0.0,0.108,2382,0,5665391,118950,repeat release run on a new machine from a clean clone: SIGNOFF PASS and all project checks; 48 min; flow setup read up to 0.53 ns above sign-off on nominal extraction
r19,15fe5d6,signoff,0.535,0.0,0.108,2382,0,5665391,119061,release 1.0: SIGNOFF PASS with nothing pending from a clean clone beside the lock; ECO and hand-off extracted at each corner's capacitance; project checks and bad twins pass; extra DRC rules 0 markers; 47 min
r20,c3f1fd3,bench,,,,,,,,bench from the random starts of R10: Verilator starts 124 and 558 now pass; two-state start 3 of the second simulator still fails (make bench-two-state) and stands in signoff/pending
r21,5e2dcb6,signoff,0.535,0.0,0.108,2382,0,5665391,119061,repeat release run with the project pending row: SIGNOFF PASS and all project checks; routed DEF equal to R19; CI 12 min; 48 min
r22,27b05f0,record,0.528,0.0,0.110,2631,0,5668100,120500,every bench run passes from two-state starts 1 to 8 after the BIST gate change (e666d43) and the bench model's first-edge fix; first layout +0.076 ns setup at sign-off so the ECO stage repairs to 0.3 ns; outline grown to 3011 um failed the goals and is fixed from be5e5a6
r23,c010c77,signoff,0.464,0.0,0.109,3166,0,5665391,119673,release 1.1: SIGNOFF PASS with nothing pending from a clean clone beside the lock; record 20 of 20; project checks and bad twins pass; CI 12 min; 57 min
r24,145df43,bench,,,,,,,,bench from two-state starts 9 to 32: start 25 fails the BIST runs and start 31 the weight runs (BIST sequencer broadcast registers idle behind a closed gate); make bench-two-state over starts 1 to 32 fails 1 and stands in signoff/pending
r25,c480c99,signoff,0.408,0.0,0.111,3959,0,5665391,120243,release 1.2: BIST gate open in reset (3b04481) closes the two-state misses (288 of 288 bench runs from starts 1 to 32); SIGNOFF PASS with nothing pending from a clean clone; record 20 of 20; project checks and bad twins pass; CI 14 min; 54 min
r26,d1c5709,signoff-partial,0.418,0.0,0.109,,0,5665391,117959,weight channel clock branches held in place and the array closed to the register tree; 100 um leaf clusters; macro offset aim 1.25 ns; register skew 0.758 to 0.284 ns and port skew 0.495 to 0.133 ns at slow; clock power up to 35.0 mW from buf_4 and buf_8 leaves; ECO hold buffers 888
r27,1d3b49b,signoff-partial,0.614,0.0,0.113,3907,0,5665391,119437,buf_2 leaves and ECO setup margin 0.45 ns: clock power 28.5 mW (15.7%) and 2967 clock cells; ECO hold buffers 731; lane to controller path +0.59 ns; corridor density screen dropped after placement at -1.53 ns and a congestion stop of global routing
r28,37df4ff,signoff,0.614,0.0,0.113,3907,0,5665391,119437,release 1.3: SIGNOFF PASS with nothing pending from a clean clone beside the lock; record 20 of 20; project checks and bad twins pass; CI 33 min beside the release run; clk skew 0.261 ns and port skew 0.114 ns at slow; clock power 28.5 mW; ECO hold buffers 731
r29,c2fc08c,route,,,,1678,0,5665391,,bays east of B1 and B4 at 20% and capture registers fenced in their channels during global placement on the release 1.2 tree: 1678 edges over derated capacity (5 short) at seed 1 and 1103 to 1758 over seeds 1 to 4; flow setup +0.755 ns; not in release 1.3
r30,3dd5b60,signoff-partial,0.666,0.0,0.112,1431,0,5665391,117912,R29's bay screens and capture fences on the release 1.3 tree: 1431 edges over derated capacity (4 short) at seed 1 and 1105 to 1620 (0 to 20 short) over seeds 1 to 4; sign-off timing subset passes; clk skew 0.345 ns and port skew 0.193 ns at slow; ECO hold buffers 751
r30,7d7878b,signoff-partial,0.836,0.0,0.112,1214,0,5665391,117220,weight array seam of 9.6 um and tree skew limit 0.35 ns: 1214 edges over derated capacity (0 short) at seed 1; seam alone 919 to 1335 with 0 to 1 short over seeds 1 to 4; ECO hold buffers 1143 (target under 1078); sign-off timing subset passes at +0.836 ns; routed macro offset 1.381 ns at slow and outside its window
r30,004a10e,eco,0.703,0.0,0.112,1108,0,5665391,117493,wider seam with the tree stage aiming the macro offset 0.06 ns low and stopping within half a buffer step: 1108 edges over derated capacity (0 short) at seed 1; routed offset 1.148 ns (flow parasitics); ECO hold buffers 1283 (544 at basis inputs); flow figures only
r31,644e244,signoff,0.666,0.0,0.112,1431,0,5665391,117912,release 1.4: bay screens and capture fences in global placement; SIGNOFF PASS with nothing pending from a clean clone beside the lock; record 20 of 20; project checks and bad twins pass; CI 31 min beside the release run; clk skew 0.345 ns and port skew 0.188 ns at slow; clock power 27.8 mW; ECO hold buffers 751; extra DRC rules on the release 1.3 and 1.4 layouts: no marker
r32,7a3d6e2,eco,0.450,0.0,0.112,1038,0,5665391,,wider seam with chains ending on their trees' north side and repair at every global route: 1038 edges over derated capacity (0 short) at seed 1 and 981 and 1154 (0 short) at seeds 2 and 3; ECO hold buffers 1138 (basis inputs 475) and 1089 and 1512 at seeds 2 and 3; flow figures only
r32,8e52e28,eco,0.818,0.0,0.111,1238,0,5665391,,chain order and repair at every global route on the 4.8 um seam: 1238 edges over derated capacity (2 short); ECO hold buffers 840; flow figures only
r32,f00a6bc,eco,0.935,0.0,0.112,1359,0,5665391,,basis and weight macro branches with offsets of their own and the ECO stage's trim on extracted wires: 1359 edges (0 short) and 1139 and 1283 (0 short) at seeds 2 and 3; ECO hold buffers 652 at seed 1 and 836 and 722 at seeds 2 and 3 (basis inputs 7 to 9); flow figures only
r32,3776a39,eco,0.875,0.0,0.111,1293,0,5665391,118582,offsets aimed within half a buffer step and counted between midway arrivals: 1293 edges (0 short); ECO hold buffers 664 (1007 in all); weight offset 0.473 ns at fast under the 0.49 ns its hold needs (review DR-25); flow figures only
r32,603ae9b,eco,0.929,0.0,0.112,1260,0,5665391,118553,offsets held at fast too with aims of 1.50 and 1.35 ns: 1260 edges (0 short); ECO hold buffers 636 (968 in all); basis 1.487 and weight 1.325 ns at slow and 0.592 and 0.510 ns at fast (midway); flow figures only
r33,947b0dc,signoff,1.061,0.0,0.113,1260,0,5665391,118553,release 1.5: wider seam and chain ends at the north side and basis and weight macro branches; SIGNOFF PASS with nothing pending from a clean clone beside the lock; record 20 of 20; project checks and bad twins pass; CI 23 min beside the release run; clk skew 0.256 ns and port skew 0.135 ns at slow; offsets basis 1.514 and weight 1.360 ns at slow; clock power 28.0 mW; ECO hold buffers 636 (968 in all); 85 min
r32,603ae9b,eco,0.459,0.0,0.112,1066,0,5665391,119324,release 1.5 configuration at placement seed 4 after the release run: 1066 edges over derated capacity (0 short); ECO hold buffers 409 (868 in all); flow figures only
r32,603ae9b,eco,0.734,0.0,0.100,1230,0,5665391,118440,release 1.5 configuration at placement seed 5 after the release run: 1230 edges over derated capacity and 18 short in the north-west corner and at the seam; ECO hold buffers 711 (1206 in all); flow figures only
r34,f78725f,atpg,,,,,,5665391,118553,stuck-at set on the release 1.5 routed netlist at 8 threads and seed 1: 1666 patterns and 98.41% test coverage (94.71% fault coverage) in 164 s; the same patterns as at 8745855 whose every pattern passes on the routed netlist; 200 of 200 planted detected faults mismatch
r34,8745855,atpg,,,,,,5665391,118553,at-speed set before the hold-path fix: 3691 patterns and 89.07% test coverage in 644 s; every pattern passes on the routed netlist; 196 of 200 planted faults mismatch: the generator injected a slow flop output into the flop's own hold path
r34,f78725f,atpg,,,,,,5665391,118553,at-speed set after the hold-path fix at 8 threads and seed 1: 3688 patterns and 89.07% test coverage (77.07% fault coverage) in 658 s; 200 of 200 planted faults mismatch and the four earlier misses too
r35,f78725f,signoff,1.061,0.0,0.113,1260,0,5665391,118553,release 1.6: the layout of release 1.5 (same DEF) with the logic test patterns of R34 in the checks and hand-off views; SIGNOFF PASS with nothing pending from a clean clone beside the lock; record 20 of 20; project checks and bad twins pass; first 64 and 32 sampled patterns of each set pass on the routed netlist; CI 15 steps in 30 min beside the release run; 129 min
r36,d60bed3,record,0.724,0.0,0.112,1370,0,5665391,117913,commit take at the decision and TAP updates on the falling tck edge: commits and bist runs pass with the other seven; new layout with the release 1.5 scripts; sign-off record with every figure-giving check passing (DRC and LVS left to the release run); 3 edges short at the last global route and no router violation; ECO hold buffers 469 (1017 in all); 33 lockup latches; patterns 1601 stuck-at (98.41%) and 3718 at-speed (89.04%) with every pattern passing on the routed netlist
r37,9b41e64,signoff,0.724,0.0,0.112,1370,0,5665391,117913,release 1.7: the RTL of d60bed3 on a new layout with the release 1.5 scripts; SIGNOFF PASS with nothing pending from a clean clone beside the lock; record 20 of 20; project checks and bad twins pass; BIST through the TAP 9308 cycles; DEF equal to R36; CI 15 steps in 15 min beside the release run; 74 min
r38,9b41e64,drc,,,,,0,5665391,117913,release 1.7 layout (DEF MD5 99c4c849): the kit's extra DRC rules with no marker (862 rules in 61 min); density deck fails the same nine rules as R33; bench from 288 two-state starts passes; checks pass with results tied to content; datasheet probed against the RTL with 15 statements restated and no RTL fault
r39,d38b56e,record,0.949,0.0,0.114,1460,0,5665391,117920,A/B seam of 14.4 um: no edge short of tracks at the default seed (1370 (3) before) nor at seeds 3 to 5 (556 694 490 over); the tree stage stopped on trst_n at seed 2 for both seams and seed 3 for the old; sign-off record with 24 checks passing; register skew 0.394 ns; ECO hold buffers 657 (1188 in all); IR with BIST 7.17 mV; patterns 1545 stuck-at (98.41%) and 3773 at-speed (89.07%); project checks pass
r40,18bc440,signoff,0.949,0.0,0.114,1460,0,5665391,117920,release 1.8: the RTL of release 1.7 with the A/B seam of 14.4 um; SIGNOFF PASS with nothing pending from a clean clone beside the lock; record 20 of 20; project checks and bad twins pass; BIST through the TAP 9308 cycles; DEF equal to R39; every pattern passes on the routed netlist and 200 of 200 planted faults of each set mismatch; CI 15 steps in 16 min beside the release run; 85 min
r39,46400e3,route,,,,1318,0,5665391,,seeds 2 and 3 with the tree stage's port buffer: 9.6 um seam 1318 (0) and 1250 (0) over (short) and 14.4 um seam at seed 2 1323 (0); routed with no router violation; the default seed rebuilds the release 1.8 DEF byte for byte
r40,15633e7,ci,,,,,,,,CI from a clean clone of 15633e7 (tree stage port buffer) with an empty home folder: 15 steps in 15 min; density deck on the release 1.8 GDS fails the same nine minimum rules (windows 26 23 23)
