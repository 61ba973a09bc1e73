run,commit,stage,die_um,cells,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_l_pct,note
r01_place_290,392e025,place,290,,50.2,0.0,-8.3,0,,13580,58.4,ADDRESS_MATCH_DEPTH 48; hold before the clock tree; overflow from a trial global route; cells left empty: 71278 is the synthesis count and the placed DEF was not kept
r02_place_310,dc846bf,place,310,,52.2,0.0,-8.3,,,13072,,ADDRESS_MATCH_DEPTH 32; hold before the clock tree; cells and utilization left empty: 68032 is the synthesis count and 49.6 the floorplan utilization; the placed DEF was not kept
r03_route_310,3053301,signoff,310,86323,55.3,0.0,6.9,1,9,13859,51.8,current RTL; WNS and hold from the sign-off slack check; overflow from the last global route round; DRC from the sign-off routing check; cells counted as final DEF instances less taps and fill (the 16 macros may be in); not recounted as the database was not kept
r04_route_310,d04cc89,route,310,,52.8,0.0,5.0,0,0,,,RTL 3a9e3c3; flow figures after the ECO; crossings failed on a folded reset bypass; ir 1.17% VDD 1.85% VSS
r05_signoff_310,8fb91a4,signoff,310,92337,68.0,0.0,6.2,0,0,14264.6,52.4,make signoff on a clean checkout; SIGNOFF PASS; WNS and hold from the sign-off slack check; cells counted as final DEF instances less taps and fill (the 16 macros may be in); not recounted as the database was not kept
r06_route_300,9aeece1,signoff-part,300,93815,74.1,0.0,4.1,0,0,14717,56.3,outline 300 um; end-of-line fix at the inner corner; sign-off parasitics slack electrical clocks ir routing only; no clock slew limit; cells counted as final DEF instances less taps and fill (the 16 macros may be in); not recounted as the database was not kept
r07_route_300,ea7b17e,route,300,,65.2,0.0,6.4,0,0,14439,55.9,clock-path limit 74 ps; tree aim 64 ps and 80 um; flow figures; clock slew report failed at 83.6 ps
r08_route_300,042b078,route,300,93263,34.8,0.0,8.4,0,0,14558,56.1,tree built to the constraints limit; own reports pass; figures from the path-group table; cells recounted on 1.0 final DEF as rebuilt by r09 (93279 took in the 16 macros)
r09_signoff_300,75d2dc8,signoff,300,93263,48.7,0.0,7.3,0,0,14334.4,56.1,make signoff on a clean checkout; sign-off run apart with --record; SIGNOFF PASS; WNS and hold from the sign-off slack check at macro pins (estimates); cells recounted on 1.0 final DEF (93279 took in the 16 macros)
r10_release_300,37189ba,signoff,300,93263,48.7,0.0,7.3,0,0,14334.4,56.1,release 1.0: make signoff --release on a clean checkout; SIGNOFF PASS with record compared; figures equal to r09; cells recounted on 1.0 final DEF (93279 took in the 16 macros)
r11_record_eco,86180e1,signoff,300,95010,48.6,0.0,7.4,0,0,14559.5,56.4,release 1.1 ECO on 1.0's database: lpc-eco sign-off with --record on a clean checkout; SIGNOFF FAIL on rebuilt alone (views of 86180e1 from the wrong database; mended in d2a6191); record written
r12_release_eco,792f45a,signoff,300,95010,48.6,0.0,7.4,0,0,14559.5,56.4,release 1.1: make signoff --release on a clean checkout; SIGNOFF PASS for lpc and lpc-eco with records compared; 13 of 13 reports on the ECO database
r13_record_metal,a6acc68,signoff,300,95010,48.6,0.0,7.4,0,0,14559.5,56.4,release 1.2 metal ECO on 1.1's database: lpc-metal sign-off with --record; SIGNOFF PASS (30 checks); record written; 0 cells added/removed/resized/moved; 128 nets rerouted
r14_release_metal,570b1c5,signoff,300,95010,48.6,0.0,7.4,0,0,14559.5,56.4,release 1.2: make signoff --release on a clean checkout; lpc SIGNOFF PASS; lpc-eco and lpc-metal killed for memory and repeated two at a time: SIGNOFF PASS with records compared; 13 + 15 reports pass
r15_release_metal,8b18ea0,signoff,300,95010,48.6,0.0,7.4,0,0,14559.5,56.4,release 1.2 in one pass: make signoff --release on a clean checkout; SIGNOFF PASS lpc lpc-eco lpc-metal with records compared; 13 + 17 reports pass; 140 min
r16_trial_4800,7563204,route,300,94125,45.7,0.0,7.6,0,0,14467,56.3,DDR5-4800 grade at 0.833 ns: placed +19.6 ps at SS with every path class met and no RTL patch (freeze); flow figures after the timing ECO; 94 spare clusters within 20 um
r17_record_4800,058591d,signoff,300,94125,54.9,0.0,6.5,0,0,14467.3,56.3,lpc-4800 sign-off with --record; SIGNOFF FAIL on electrical alone (slew 325 ps at SS on a net behind test_mode); record written; WNS and hold from the sign-off slack check (hold at an SRAM pin; estimate)
r18_release_4800,e4ea307,signoff,300,94125,54.9,0.0,6.5,0,0,14467.3,56.3,release 2.0 with 1.0 to 1.2: make signoff --release on a clean checkout; GDS digests of 1.0 1.1 1.2 match; SIGNOFF PASS lpc lpc-eco lpc-metal lpc-4800 with records compared; 13 + 17 + 13 reports pass; 173 min; peak 44.9 GB in use
r18b_signoff_2.0,6df65bc,signoff,300,94125,54.9,0.0,6.5,0,0,14467.3,56.3,make signoff-2.0 on the built r18 checkout: SIGNOFF PASS lpc-4800 with record compared; 14 reports and path classes pass; 64 min; peak 25.1 GB in use beside CI
r19_trial_lp,642611e,route,300,93121,39.1,0.0,8.0,0,0,,56.2,release 2.1 first routed run with the macro clock gates: flow report WNS and hold at FF; sign-off power check alone 116.22 mW (2.0 156.05); power breakdown equal; bench passes; 14 of 14 reports on the database; RTL frozen at 642611e; cells and utilization recounted on 2.1 final DEF (68259 was the synthesis count)
r20_record_lp,a01f337,signoff,300,93121,40.0,0.0,6.4,0,0,14401.6,56.2,lpc-4800-lp sign-off with --record: SIGNOFF PASS 30 checks; record written; power 116.22 mW; hold at an SRAM data input at FF (estimate); 45 min at 8 jobs
r21_release_lp,fe6ec45,signoff,300,93121,40.0,0.0,6.4,0,0,14401.6,56.2,release 2.1 with 1.0 to 2.0: make signoff --release on a clean checkout; GDS digests of 1.0 1.1 1.2 2.0 match; SIGNOFF PASS lpc lpc-eco lpc-metal lpc-4800 lpc-4800-lp with records compared; 13 + 17 + 15 + 15 reports and path classes pass; 208 min; peak 44.4 GB in use
r22_trial_compact,0c2f5c0,place,270,79242,-16.4,-17.6,10.6,0,,,67.6,arrangement B of release 3.0 placed with ideal clocks (hold before the tree); overflow from the trial's global route; A gave 78334 cells -144.5 ps and 1745 overflow
r23_route_compact,0c2f5c0,route,270,,37.8,0.0,5.9,0,0,,,first routed runs of release 3.0 in three rounds of the timing ECO; figures of the third round (flow report); its database was replaced by r25's ECO before it was counted
r24_record_compact,0c2f5c0,signoff,270,,51.0,0.0,1.5,0,0,14608,,lpc-compact sign-off with --record on r23's database: SIGNOFF FAIL on clocks (61.3 ps at TT on 3 register clock pins against 60); cells and utilization not counted before the database was replaced
r25_record_compact,50e1e76,signoff,270,96464,51.2,0.0,1.5,0,0,14607.7,70.0,lpc-compact sign-off with --record: SIGNOFF PASS 30 checks; record written; 117.65 mW; die area 72900 um2; 15 of 15 reports and path classes pass; 29 min at 8 jobs
r26_release_compact,b2227b7,signoff,270,96464,51.2,0.0,1.5,0,0,14607.7,70.0,release 3.0 with 1.0 to 2.1: make signoff --release on a clean checkout; GDS digests of 1.0 1.1 1.2 2.0 2.1 match; SIGNOFF PASS lpc lpc-eco lpc-metal lpc-4800 lpc-4800-lp lpc-compact with records compared; 13 + 17 + 15 + 15 + 15 reports and path classes pass; 206 min; peak 46.7 GB in use
r27_alone_compact,b2227b7,signoff,270,96464,51.2,0.0,1.5,0,0,14607.7,70.0,make signoff-3.0 (31 min 16 s) then make signoff-2.1 (40 min 50 s) on r26's built checkout at 8 jobs: SIGNOFF PASS lpc-compact and lpc-4800-lp; 15 + 15 reports and path classes pass; figures of 3.0 equal r26's
r28_route_repair,94e5bce,route,270,100482,2.5,0.0,7.9,0,0,14852.5,70.4,release 3.1 from synthesis to GDS by 3.0's rules with its own timing ECO in three rounds; flow's own timing after the ECO; 0 clock-path slew misses; LEF equal to 3.0's; runs 1 and 2 of the ECO failed (dont_touch gate buffer; three clock-buffer inputs at 84 to 98 ps)
r29_record_repair,94e5bce,signoff,270,100482,16.5,0.0,6.1,0,0,14852.5,70.4,lpc-repair sign-off with --record: SIGNOFF PASS 30 checks; record written; 118.16 mW; skew 76.5 ps; IR 1.01% VDD 2.02% VSS; mutants 29 of 30 (survivor 15 in compress_load) and 20 of 20; 43 min at 8 jobs
r30_release_repair,54abf37,signoff,270,100482,16.5,0.0,6.1,0,0,14852.5,70.4,release 3.1: make signoff --release on a clean checkout; SIGNOFF PASS lpc-repair 31 checks with the record compared (19 of 19); 15 reports and path classes pass; mutants 29 of 30 (survivor 15) and 20 of 20; 65 min at 8 jobs
r31_bench_repair,4dfdc4c,signoff-part,270,,,,,,,,,lpc-repair --only lock design bench coverage mutants gatesim with test write_stall added after ready: all pass; mutants 29 of 30 (survivor 15 in compress_load not caught: the traced mutant held the write buffer at 62 rows at most) and 20 of 20; 16 min at 4 jobs; CI on a clean checkout 10 min 8 s
r32_route_rel32,ddc9fc7,route,270,98197,42.3,0.0,9.6,2,0,14765.4,70.3,release 3.2 from synthesis to GDS by 3.1's rules and timing ECO (one round changed clock nets: four sized and one split); flow's own timing after the ECO; 0 clock-path slew misses on the flow's extraction without via resistance (one pin at 82.5 ps with it; run r35); LEF equal to 3.1's; global route left 2 tracks over on 2 gcell edges and detailed route 0 violations; a first run at fd6c48a with a 32-bit load register passed slack electrical and clocks (+20.5 ps; 8.0 ps; skew 47.9 ps) and was replaced
r33_record_rel32,1510c85,signoff,270,98197,50.5,0.0,7.6,2,0,14765.4,70.3,lpc-rel32 sign-off with --record: SIGNOFF PASS 30 checks; record written; 117.47 mW; skew 49.2 ps; IR 0.87% VDD 1.10% VSS; mutants 29 of 30 (survivor 15 in compress_load) and 20 of 20; 15 reports and path classes pass; 34 min at 8 jobs
r34_release_rel32,e5c3853,signoff,270,98197,50.5,0.0,7.6,2,0,14765.4,70.3,release 3.2: make signoff --release on a clean checkout; SIGNOFF PASS lpc-rel32 31 checks with the record compared (19 of 19); 15 reports and path classes pass; mutants 29 of 30 (survivor 15) and 20 of 20; 51 min at 8 jobs; CI on a clean checkout of af5fef3 6 min 11 s
r35_route_rel32,3c487d8,route,270,99177,50.4,0.0,8.2,2,0,14827.8,70.4,release 3.2 laid out again from the clock tree on with every extraction in OpenROAD counting the kit's via resistance; 3.2's own timing ECO moved clkbuf_2_4__f_u_compressor__01076_ towards its driver and split one buffer in round 1 (five sized); flow's own timing after the ECO; 0 electrical misses on parasitics equal to sign-off's; hold repair inserted 2260 461 and 193 buffers in its three rounds; cts and route databases equal to r32's; LEF unchanged; two trials (3.1's ECO: 3 electrical misses after 3 rounds; moving leaf buffers too: stopped after round 1) were not kept
r36_record_rel32,2f5a765,signoff,270,99177,50.6,0.0,8.2,2,0,14827.8,70.4,lpc-rel32 sign-off with --record on r35's layout: SIGNOFF PASS 30 checks; record written; 117.52 mW; skew 49.6 ps; IR 0.87% VDD 1.10% VSS; worst clock-tree pin 69.7 ps at SS on sign-off's parasitics (82.5 ps on the first layout); mutants 29 of 30 (survivor 15) and 20 of 20; 15 reports and path classes pass; 72 min at 8 jobs
r37_release_rel32,3d9fb08,signoff,270,99177,50.6,0.0,8.2,2,0,14827.8,70.4,release 3.2: make signoff --release on a clean checkout; SIGNOFF PASS lpc-rel32 31 checks with the record compared (19 of 19); 15 reports and path classes pass; mutants 29 of 30 (survivor 15) and 20 of 20; 2 h 7 min at 8 jobs; CI on a clean checkout of 3d9fb08 10 min 5 s beside it
