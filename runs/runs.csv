run,stage,engines,die_um,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_mm2,record
synth-e1,synthesis,1,,46089,-0.60,,,,,0.593,engines.rst
synth-e2,synthesis,2,,60669,-0.39,,,,,0.801,engines.rst
synth-e4,synthesis,4,,90335,-0.40,,,,,1.222,engines.rst
synth2-e1,synthesis,1,,41350,0.01,,,,,0.524,engines.rst
synth2-e2,synthesis,2,,55290,0.01,,,,,0.706,engines.rst
synth2-e4,synthesis,4,,84364,0.07,,,,,1.062,engines.rst
place-0,placement,4,3030 x 1894,88594,-13.517,-3716.3,0.159,,,1.712,place_repair.rst
place-1,placement,4,3030 x 1894,89406,-0.569,-42.2,0.075,,,1.749,place_repair.rst
place-2,placement,4,3030 x 1894,90306,-0.244,-1.2,0.157,,,1.748,sram_registers.rst
outline-3200,placement,4,3200 x 2000,90306,0.047,0.0,0.145,,,1.816,outline.rst
place-3,placement,4,3030 x 1894,,-0.732,-10.0,0.002,,,,sram_registers.rst
place-4,placement,4,3030 x 1894,84364,-0.300,-1.8,0.053,,,1.556,sram_registers.rst
place-5,placement,4,3030 x 1894,84364,0.211,0.0,0.051,,,1.546,scan_order.rst
place-6,placement,4,3030 x 1894,84364,0.246,0.0,0.050,,,1.544,place_repair.rst
outline-3120,placement,4,3120 x 1950,84364,0.157,0.0,0.053,,,1.548,outline.rst
place-7,placement,4,3030 x 1894,84364,0.119,0.0,0.050,,,1.530,sram_registers.rst
route-1,detailed route (stopped),4,3030 x 1894,84364,-4.400,-660,-0.097,410000,872015,1.610,route_1.rst
place-8,placement,4,3116 x 1948,84788,0.164,0.0,0.061,,,1.462,floorplan_2.rst
place-9,placement,4,3112 x 1945,84788,0.169,0.0,0.050,,,1.463,rtl_freeze.rst
route-3,detailed route (stopped),4,3112 x 1945,84788,-2.569,,0.038,129160,456889,1.626,route_3.rst
place-10,placement,4,3116 x 1948,86128,-2.421,-4.2,0.056,,,1.473,route_4.rst
route-4,detailed route (stopped),4,3116 x 1948,86128,-1.640,-500.1,-0.001,109962,465918,1.637,route_4.rst
grt-e1,detailed route (stopped),4,3116 x 1948,86128,-3.02,,-0.39,109807,199394,1.530,route_5.rst
grt-e2,global route,4,3116 x 1948,86128,-2.04,,-0.11,109807,,1.604,route_5.rst
place-p1,global placement,4,3116 x 1948,86128,,,,,,,route_5.rst
grt-y1,detailed route (stopped),4,3116 x 1948,86128,,,,249955,533585,,route_5.rst
route-5,detailed route (stopped),4,3116 x 1948,86128,-0.941,-205.9,0.090,111517,462058,1.637,route_5.rst
fp3-base,global route,4,3116 x 1948,86128,-1.02,-385.4,,111517,,1.635,floorplan_3.rst
fp3-base-shift,global route,4,3116 x 1948,86128,-1.41,-808.8,,102858,,1.635,floorplan_3.rst
fp3-keepout10,global route,4,3116 x 1948,86128,-1.13,-469.4,,124516,,1.620,floorplan_3.rst
fp3-strip2,placement (failed),4,3116 x 1948,86128,,,,,,,floorplan_3.rst
fp3-end14,placement (failed),4,3116 x 1948,86128,,,,,,,floorplan_3.rst
fp3-sizes,global route,4,3116 x 1948,86128,-1.91,-1214.5,,113080,,1.651,floorplan_3.rst
fp3-re94,global route,4,3116 x 1948,86128,-1.66,-834.3,,100407,,1.621,floorplan_3.rst
fp3-re122,global route,4,3116 x 1948,86128,-3.44,-1118.1,,91666,,1.643,floorplan_3.rst
fp3-re122-shift,global route,4,3116 x 1948,86128,-1.54,-666.8,,97745,,1.601,floorplan_3.rst
fp3-re129,global route,4,3116 x 1948,86128,-1.17,-467.2,,76315,,1.617,floorplan_3.rst
fp3-re129-shift,global route,4,3116 x 1948,86128,-1.86,-870.2,,93924,,1.623,floorplan_3.rst
fp3-re136,global route,4,3116 x 1948,86128,-1.69,-755.4,,102918,,1.605,floorplan_3.rst
fp3-re136-shift,global route,4,3116 x 1948,86128,-2.01,-1069.6,,93087,,1.628,floorplan_3.rst
fp3-re-south,global route,4,3116 x 1948,86128,-2.19,-783.5,,117767,,1.633,floorplan_3.rst
fp3-gap-soft,placement (failed),4,3116 x 1948,86128,,,,,,,floorplan_3.rst
fp3-macro-row,global route,4,3116 x 1948,86128,-1.29,-622.9,,163954,,1.632,floorplan_3.rst
grt-c1,global route,4,3116 x 1948,86128,-1.28,,,175995,,,route_6.rst
grt-e3,global route,4,3116 x 1948,90632,-1.61,-914.2,,226105,,,route_6.rst
grt-s0,global route,4,3116 x 1948,86128,,,,52510,,,route_6.rst
grt-s1,global route,4,3116 x 1948,90632,-2.11,-818.6,,43300,,,route_6.rst
grt-t1,global route,4,3116 x 1948,90632,-0.75,-43.6,,7575,,,route_6.rst
grt-h1,global route,4,3116 x 1948,92397,-5.17,-2095.6,,30606,,,route_6.rst
grt-i2,global route,4,3116 x 1948,91073,-0.46,-2.9,,39429,,,route_6.rst
route-i3,detailed route (stopped),4,3116 x 1948,91073,-0.94,-127.7,,30747,14587,,route_6.rst
grt-r1,global route,4,3116 x 1948,91073,-1.49,-196.6,,23869,,,route_6.rst
grt-g22,global route,4,3116 x 1948,91073,-2.57,-683.1,,16684,,,route_6.rst
grt-d20,global route,4,3116 x 1948,91073,-2.16,-219.3,,15565,,,route_6.rst
grt-d10,detailed route (stopped),4,3116 x 1948,91073,-0.28,-3.5,,11782,5241,,route_6.rst
grt-p20,global route,4,3116 x 1948,91073,-1.20,-88.4,,14274,,,route_6.rst
grt-p10,global route,4,3116 x 1948,91073,-1.11,-156.8,,15376,,,route_6.rst
route-p10,detailed route (stopped),4,3116 x 1948,91073,,,,15376,680,,route_6.rst
route-q1,detailed route,4,3116 x 1948,91073,-1.57,-41.0,,18293,0,,route_6.rst
route-6,detailed route with ECO,4,3116 x 1948,91073,-0.341,-5.7,0.085,18293,0,1.511,route_6.rst
eco-x,second ECO on route-6's database,4,3116 x 1948,91073,-0.249,-2.43,,,0,,closure_1.rst
closure-a,detailed route with ECO,4,3116 x 1948,86128,,,,20301,0,1.502,closure_1.rst
closure-c,detailed route with ECO,4,3116 x 1948,86128,-0.505,-3.03,-0.697,18605,0,1.510,closure_1.rst
closure-d,detailed route with ECO,4,3116 x 1948,86128,-0.428,-14.41,-0.976,22465,0,1.502,closure_1.rst
closure-e,detailed route with ECO,4,3116 x 1948,86128,0.101,0,0.076,19250,0,1.503,closure_1.rst
closure-h,detailed route with ECO,4,3116 x 1948,86128,0.189,0,0.076,19250,0,1.503,closure_1.rst
closure-g,detailed route with ECO (not signed off),4,3116 x 1948,86128,,,,,0,,closure_1.rst
eco-r,second ECO on the 0f3d2f4 database,4,3116 x 1948,91073,,,,,0,,closure_1.rst
signoff-0f3d2f4,sign-off run with --record,4,3116 x 1948,91073,-0.254,-3.93,0.068,13380,0,1.504,closure_1.rst
closure-f,detailed route with ECO (commit fa3b9a1),4,3116 x 1948,91073,-0.371,-11.83,0.100,,0,,closure_1.rst
r1,detailed route with ECO (core reset tree with its own repeaters),4,3116 x 1948,91073,-0.575,-10.73,0.122,,,,closure_2.rst
r2,detailed route with ECO (r1 and clock skew limit 0.50 ns),4,3116 x 1948,91073,-0.200,-1.93,0.112,,,,closure_2.rst
r3,detailed route with ECO (r1 and area price 20 in the ECO; not signed off),4,3116 x 1948,91073,,,,,,,closure_2.rst
r4,detailed route with ECO (r2 and area price 20 from the tree step and setup margin 0.2 ns),4,3116 x 1948,91073,-0.546,-4.38,0.095,,,,closure_2.rst
r5,ECO on r2's route (effort high; not signed off),4,3116 x 1948,91073,,,,,,,closure_2.rst
r6,ECO on r2's route (area price 20; not signed off),4,3116 x 1948,91073,,,,,,,closure_2.rst
r7,detailed route with ECO (r2 and useful skew by buffers on leaf nets),4,3116 x 1948,91073,0.105,0,0.109,,0,,closure_2.rst
r8,detailed route with ECO (r2 and useful skew on clkbuf_4 leaves of their own),4,3116 x 1948,91073,0.135,0,0.129,,,,closure_2.rst
r9,detailed route with ECO (r2 and useful skew on copies of the leaf cells),4,3116 x 1948,91073,0.087,0,0.120,,0,,closure_2.rst
r10,detailed route with ECO (r9 and a last repair of the limits alone),4,3116 x 1948,91073,0.084,0,0.113,,0,,closure_2.rst
r11,detailed route with ECO (r10 and reset repeaters every 400 um),4,3116 x 1948,91073,,,,,,,closure_2.rst
r12,detailed route with ECO (r10 and all reset nets open to the last repair),4,3116 x 1948,91073,-0.115,-0.22,0.113,,,,closure_2.rst
r13,detailed route with ECO (r10 and the reset nets over 0.60 ns opened and long-net drivers sized up),4,3116 x 1948,91073,0.083,0,0.113,,0,,closure_2.rst
r14,detailed route with ECO (r13 and the trunk nets routed first by the router's own option),4,3116 x 1948,91073,0.083,0,0.113,,0,,closure_3.rst
r15,detailed route with ECO (r13 and met3 tracks half a pitch off the kit's),4,3116 x 1948,91073,0.254,0,0.098,12350,0,,closure_3.rst
r16,detailed route with ECO (r15 and a length bound on every trunk net),4,3116 x 1948,91073,,,,,0,,closure_3.rst
r17,trunk nets routed again on r15's routed database,4,3116 x 1948,91073,,,,,0,,closure_3.rst
r18,detailed route with ECO (r15 and the grid's via stacks to met1 thinned),4,3116 x 1948,91073,-0.247,,0.146,9990,0,,closure_3.rst
r19,detailed route with ECO (r13 with the router's seed at 1),4,3116 x 1948,91073,,,,,0,,closure_3.rst
r20,detailed route with ECO (r15 with the router's seed at 1),4,3116 x 1948,91073,,,,,0,,closure_3.rst
r21,detailed route with ECO (r15 and the cells' hidden contacts as obstructions before global routing),4,3116 x 1948,91073,0.214,0,0.115,,0,,closure_3.rst
r22,detailed route with ECO (r21 and an unjudged repair_design at the end of the ECO),4,3116 x 1948,91073,0.117,0,0.082,,0,,closure_3.rst
r23,detailed route with ECO (r15 and the cells' hidden contacts as obstructions at the end of the ECO),4,3116 x 1948,91073,0.254,0,0.098,,0,,closure_3.rst
signoff-743cd46,sign-off run with --record,4,3116 x 1948,91060,0.083,0,0.113,,0,1.498,closure_2.rst
signoff-0eecd7b,sign-off run with --record (the kit's DRC failed at one contact),4,3116 x 1948,91060,0.254,0,0.098,,0,1.508,closure_3.rst
signoff-6f72507,sign-off run with --record,4,3116 x 1948,91060,0.254,0,0.098,,0,1.508,closure_3.rst
r24,detailed route with ECO and trunk repair (trials over all pieces at once; 41.5 um off the rule; 9 pins over slew at ss),4,3116 x 1948,91073,0.248,0,0.100,,0,,closure_4.rst
r25,detailed route with ECO and trunk repair (r24 held to the ECO's limits; no trial kept),4,3116 x 1948,91073,,,,,0,,closure_4.rst
r26,detailed route with ECO and trunk repair (r25 and detoured nets held; no trial kept),4,3116 x 1948,91073,,,,,0,,closure_4.rst
r27,detailed route with ECO and trunk repair (a trunk net a trial; 25.8 um off the rule),4,3116 x 1948,91073,0.242,0,0.101,,0,,closure_4.rst
r28,detailed route with ECO (r27 with the clock ports on met4; ECO ended at -0.720 ns on the max rules; stopped),4,3116 x 1948,,,,,,,,closure_4.rst
signoff-564e53e,sign-off run with --record,4,3116 x 1948,91060,0.242,0,0.101,,0,1.508,closure_4.rst
r29,trunk widening on the routed database of signoff-564e53e (24.3 -> 8.8 um off the rule; 0 router violations),4,3116 x 1948,91073,,,,,0,,closure_5.rst
r30,detailed route with ECO and trunk repair (non-default rule on met3 and met4 only; ECO ended at -0.251 ns on the max rules; 10.5 um off the rule),4,3116 x 1948,,,,,,0,,closure_5.rst
r31,trunk repair trials with widening in the loop on the routed database of signoff-fc6006a (30 trials; none kept; 7.2 um stays),4,3116 x 1948,,,,,,0,,closure_5.rst
signoff-fc6006a,sign-off run with --record (trunk widening; 7.2 um off the rule),4,3116 x 1948,91060,0.245,0,0.100,,0,1.508,closure_5.rst
r32,global placement with the placement's own repairs not kept (middle band 66.2% at global placement against 73.1%; 1.467 mm2 of cells after the placement's repairs against 1.456; setup at placement -0.133 ns against -0.009); not kept,4,3116 x 1948,,-0.133,,,,,1.467,closure_6.rst
r33,trunk lifting on the routed database of signoff-fc6006a (7.2 -> 4.0 um off the rule; 3 of 7 pieces lifted; 0 router violations),4,3116 x 1948,,,,,,0,,closure_6.rst
r34,route stage with the useful-skew delay cell one size up (clkdlybuf4s15_2; 2 of 180 delay cells behind a repair buffer against 55); whole route changed: 216.5 -> 55.2 um after the trunk repair and 15.6 um after widening and lifting against 4.0; the ECO ended at -0.276 ns of setup on the max rules against +0.078; not kept,4,3116 x 1948,,,,,,,,closure_6.rst
signoff-a5c3dbd,sign-off run with --record (trunk lifting; 4.0 um off the rule),4,3116 x 1948,91060,0.243,0,0.100,,0,1.508,closure_6.rst
r35,trunk lifting with stacks nearer the other end and short met3 branches redrawn on the routed database of signoff-a5c3dbd (4.0 -> 2.2 um off the rule; 0 router violations),4,3116 x 1948,,,,,,0,,closure_6.rst
signoff-f7f125f,sign-off run with --record (trunk lifting with stacks nearer the other end and short branches redrawn; 2.2 um off the rule),4,3116 x 1948,91060,0.243,0,0.100,,0,1.508,closure_6.rst
r36,global routing of commit c7ffef5 (new netlist and SRAM derates; placed anew) timed with the new SRAM derates and again with 2.2 late and no check derate: the same worst setup -1.81 ns; total -26.37 ns and 124 failing ends; 16834 tracks of overflow against 12350 on the placement of commit f7f125f,4,3116 x 1948,,-1.81,-26.37,,16834,,,closure_7.rst
signoff-b281668,sign-off run with --record (held status's settle stages and SRAM check derates; new placement: setup -0.438 ns on 68 ends; 110 pins over the slew limit; 33.2 um of trunk wire off the rule),4,3116 x 1948,92320,-0.438,-7.749,0.120,16834,0,1.543,closure_7.rst
r37,global routing of the netlist of commit b281668 with the target density 0.05 above the uniform one (0.10 before); setup after the repair at global routing +0.02 ns against -1.60 ns,4,3116 x 1948,92320,0.02,0,,13750,,,closure_8.rst
r38,global routing with cells swelling to 70% of the tracks (80% before); not kept,4,3116 x 1948,92320,-0.86,-4.44,,15988,,,closure_8.rst
r39,global routing with the density of r37 and the swelling of r38; not kept,4,3116 x 1948,92320,-0.18,-2.09,,17364,,,closure_8.rst
signoff-07b5a18,sign-off run with --record (placement of r37; the ECO kept none of its rounds): setup -0.165 ns on 18 ends; 83 pins over the slew limit at ss; clock-pin slew 135.8 ps; 5.5 um of trunk wire off the rule,4,3116 x 1948,92320,-0.165,-1.231,0.099,13750,0,1.511,closure_8.rst
r40,route stage of r37 with 1% of the period worth 20% of cell area in the ECO alone; ECO -0.264 ns on the max rules (-0.413 before),4,3116 x 1948,,-0.264,-13.40,0.103,,0,,closure_8.rst
r41,route stage with that price from the clock tree on; repair at global routing +0.040 ns on its own view; routed -0.273 ns before the ECO and -0.137 ns after it; kept,4,3116 x 1948,,-0.137,-3.67,0.067,13485,0,,closure_8.rst
r42,as r41 with a setup margin of 0.2 ns at the tree and at global routing; routed -0.442 ns; not kept,4,3116 x 1948,,-0.442,-5.08,0.069,13758,0,,closure_8.rst
r43,ECO of r41 with a hold margin of 0.05 ns; every round lost setup and was taken back,4,3116 x 1948,,-0.271,-5.47,0.067,,0,,closure_8.rst
r44,ECO of r41 with the limits left out of the setup and hold rounds and a hold margin of 0.05 ns: three rounds kept; trunk repair of 160 trials 1160.6 -> 96.9 um; widening 10.4 um; lifting 3.6 um in three pieces,4,3116 x 1948,,-0.137,-0.51,0.069,,0,,closure_8.rst
r45,ECO of r44 with the judged limits repair at no margin (all its rounds taken back); sign-off's slack and electrical checks: setup +0.079 ns; 61 slew pins at ss,4,3116 x 1948,,0.079,,0.112,,,,closure_8.rst
r46,ECO of r44 with one kept limits pass at no margin and setup rounds after it; sign-off: setup +0.094 ns; 26 slew pins at ss,4,3116 x 1948,,0.094,,0.110,,,,closure_8.rst
r47,as r46 with a 10% margin; sign-off: setup +0.100 ns; 14 slew pins at ss,4,3116 x 1948,,0.100,,0.116,,,,closure_8.rst
r48,three limits passes at no margin without sizing up the drivers of long nets; sign-off: setup -0.183 ns; 12 slew pins at ss,4,3116 x 1948,,-0.183,,0.111,,,,closure_8.rst
r49,three limits passes at no margin; sign-off: setup -0.024 ns; 10 slew pins at ss,4,3116 x 1948,,-0.024,,0.110,,,,closure_8.rst
r50,three limits passes at a 10% margin; sign-off: setup +0.048 ns; 5 slew pins at ss,4,3116 x 1948,,0.048,,0.116,,,,closure_8.rst
r51,three limits passes at a 25% margin; sign-off: setup -0.044 ns; 5 slew pins at ss,4,3116 x 1948,,-0.044,,0.112,,,,closure_8.rst
r52,route stage of r41 with each useful-skew leaf cell at the centre of its registers in place of the old leaf cell's place; trunk repair 482.3 -> 139.5 um in 138 trials; widening and lifting 12.1 um in six pieces; ECO -0.410 ns; not kept,4,3116 x 1948,,-0.410,,0.068,,0,,closure_8.rst
signoff-84ed7c6,sign-off run with --record stopped in the trunk widening (price from the tree on; ECO of r50 with a fourth limit pass; 160 trunk repair trials 1427.3 -> 336.2 um; 79 widening paths refused); ECO -0.142 ns on the max rules; flow changes taken out again,4,3116 x 1948,92320,-0.142,-0.732,0.068,13485,,,closure_8.rst
r53,trunk stage on the ECO database of r50 with the single-width trunk paths widened in place before the repair's trials: 1441.4 -> 703.1 um in place; 80 trials 298.1 um; widening in place and 24 trials 250.9 um; lifting 219.4 um; kept (commit b3c30b1),4,3116 x 1948,,-0.100,,0.068,,0,,closure_9.rst
r54,ECO of r50 with the via resistances of the kit's nominal technology LEF in its extraction; sign-off: setup +0.035 ns; 10 slew pins at ss; not kept,4,3116 x 1948,,0.035,,0.108,,,,closure_9.rst
r55,ECO database of r50 with 21 nets routed far round with a slow load routed again under a greatest length; sign-off: setup +0.101 ns; no slew pin at any corner; kept (commit a1e9e22),4,3116 x 1948,,0.101,,0.116,,0,,closure_9.rst
r56,probe of the trunk widening in place on the ECO database of r50: the first single-width path of each of 60 trunk nets widened alone; 15 refused by the router's check on 33 metal spacing violations,4,3116 x 1948,,,,,,,,closure_9.rst
signoff-b3c30b1,sign-off run with --record stopped in the trunk lifting for the run of commit 9e33b79 (ECO as r50 at -0.100 ns on the max rules; trunk 1441.4 -> 703.1 um in place; 80 trials 299.5 um; widening 68.7 um),4,3116 x 1948,92320,-0.100,,0.068,,0,,closure_9.rst
signoff-9e33b79,sign-off run with --record (ECO of r50 with the detour routing of r55; trunk stage of r53): setup +0.074 ns; hold +0.109 ns; 5 pins over the slew limit at ss on three nets that the trunk stage took round; clock-pin slew 141.7 ps; 270.5 um of trunk wire off the rule,4,3116 x 1948,92320,0.074,0,0.109,13588,0,1.519,closure_9.rst
