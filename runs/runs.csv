run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
equivalence_unknowns,2026-12-20,2e5a454,global placement,,,,0.099,,
first_placement,2026-12-20,104936d,detailed placement,55.4,0.0,20.8,0.099,,16763
ci_6537a34,2026-12-20,6537a34,detailed placement,31.4,0.0,19.8,0.099,,16924
clock_tree,2026-12-20,c3057ae,routing,22.2,0.0,8.0,0,0,17684
clock_tree_scan_enable,2026-12-20,0de8e48,routing,23.2,0.0,11.2,0,0,17818
signoff_first,2026-12-20,ace7e4a,sign-off (stopped in the audits),21.2,0.0,9.9,0,0,17933
route_closure,2026-12-20,fdf71fd,routing (second router call),9.4,0.0,0.2,0,0,18977
route_closure_hold,2026-12-20,0f26806,routing,13.0,0.0,13.6,0,0,19341
test_mode_paths,2026-12-20,0f26806,sign-off (stopped in the audits),-30.7,-90.4,13.6,0,0,19341
whole_8f1d2e6,2026-12-20,8f1d2e6,sign-off (whole run),-96.1,-15290,4.5,0,0,19941
power_grid_fields,2026-12-20,8f1d2e6,sign-off (power and IR on a trial grid),-129.9,-25268,8.6,0,0,
tracker_timing_0e955f8,2026-12-20,0e955f8,detailed placement,48.0,0.0,,,,
layout_0b0b20c,2026-12-20,0b0b20c,sign-off (slack electrical power ir crossings structure),41.6,0.0,12.9,0,0,19521
signoff_dc3368f,2026-12-20,dc3368f,sign-off (whole run; command PASS; quarter-load power check fails),20.5,0.0,14.2,0,0,20285
signoff_52f0112,2026-12-20,52f0112,sign-off (whole run; command PASS; quarter-load power check fails),25.5,0.0,10.1,0,0,20332
workload_power,2026-12-20,619a512,sign-off (power and IR of the workload quarter and idle windows),,,,,,
quarter_power_61ad9d9,2026-12-20,61ad9d9,route (macro clock gates; quarter-load power 36.3%),16.7,0.0,12.8,,0,
eco_4bbc6d5,2026-12-20,4bbc6d5,ECO stage on the routed database (25 hold buffers; sign-off hold at FF -2.0 to +5.9 ps),33.5,0.0,5.9,,0,
signoff_1b09737,2026-12-21,1b09737,sign-off (whole run with the ECO stage; command PASS; release 1.0),12.3,0.0,7.9,0,0,20142
release_1.0,2026-12-21,1377c66,sign-off release run (command PASS; 29 checks),12.3,0.0,7.9,0,0,20142
trial_e922105,2026-12-21,e922105,sign-off slack electrical and clocks on a trial layout (reset synchronizers beside their pins),18.6,0.0,4.5,,,
whole_8eabe69,2026-12-21,8eabe69,sign-off whole run stopped after ir failed (3.86% on one rail over the tag RAM; every other finished check passed),,,,0,0,
signoff_04252fc,2026-12-21,04252fc,sign-off (whole run with the ECO stage; command PASS; release 1.1),27.2,0.0,4.6,0,0,20107
release_1.1,2026-12-21,6f5c1de,sign-off release run (command PASS; 29 checks),27.2,0.0,4.6,0,0,20107
regress_ae30409,2026-12-21,ae30409,random regression (4,000 of 4,000 runs pass; snoop credits all in the cycle their snoop ended),,,,,,
signoff_ae30409,2026-12-21,ae30409,sign-off (whole run with the ECO stage on the sign-off extraction; command PASS; release 1.2),27.2,0.0,15.0,0,0,20139
release_1.2,2026-12-21,163f32f,sign-off release run (command PASS; 29 checks),27.2,0.0,15.0,0,0,20139
ci_7f6472d,2026-12-21,7f6472d,CI (8 of 8 steps pass; mutants 29 of 30 and 18 of 20 with hit_beside_held_grants),,,,,,
ci_7f86abb,2026-12-21,7f86abb,CI (10 of 10 steps pass; pin table rows on their tracks; mutants 29 of 30 and 18 of 20),,,,,,
mutants_27b5c9b,2026-12-21,27b5c9b,sign-off mutant run (30 of 30 and 19 of 20; 28 and 93 caught by the bound on held forward beats in the snoops run; 107 survives),,,,,,
signoff_e0758f6,2026-12-21,e0758f6,sign-off (whole run; command PASS; layout byte for byte that of release 1.2; mutants 30 of 30 and 19 of 20; release 1.3),27.2,0.0,15.0,0,0,20139
prove_107_1ab9a0d,2026-12-21,1ab9a0d,mutant 107 proof (k-induction proven in 158 s; cover reached; bad cases undecided or failing as expected),,,,,,
release_1.3,2026-12-21,20fe738,sign-off release run (command PASS; 29 checks),27.2,0.0,15.0,0,0,20139
ci_20fe738,2026-12-21,20fe738,CI (10 of 10 steps pass; mutants 30 of 30 and 19 of 20),,,,,,
regress_20fe738,2026-12-21,20fe738,random regression (4000 of 4000 runs pass; snoops with +jitter under the held-beat bound),,,,,,
eco_margins_79a377c,2026-12-21,79a377c,ECO margins on the hand-off SPEF (build of e0758f6; FAIL: hold at FF +14.98 ps against 15 ps; setup at SS +21.38 ps),21.4,,14.98,,,
ci_01a4903,2026-12-21,01a4903,CI (10 of 10 steps pass; mutants 30 of 30 and 19 of 20),,,,,,
eco1_trial1,2026-12-22,868dd76,ECO 1 on release 1.3's database (2 rounds; eco_margins FAIL setup shift/mbist +14.07 ps on the reset root; electrical FAIL slew 0.411 ns on 32 flags and apb_pwdata[2] unbuffered),23.67,,15.99,,,
eco1_trial2,2026-12-22,399b928,ECO 1 with taps (frozen: 71 cells added and 306 nets routed again against the goal of 276),26.95,,16.13,,,
eco1_trial3,2026-12-22,9d1ea32,ECO 1 reusing the release's flag buffer (2 rounds; eco_margins pass +23.61/+19.34 setup and +16.09 hold; 33 cells added and 93 nets routed again),23.61,,16.09,,,
ci_9d1ea32,2026-12-22,9d1ea32,CI (11 of 11 steps pass; the ECO 1 bench in 20 runs),,,,,,
eco1_regress_047b20d,2026-12-22,047b20d,ECO 1 random regression (8000 of 8000 runs pass; four tests with the bit clear and set),,,,,,
eco1_whole_9d1ea32,2026-12-22,9d1ea32,whole run of ECO 1 (release 1.3 rebuilt byte for byte: SIGNOFF PASS 28; ECO sign-off killed for memory then LVS FAIL on a well gap),29.9,,15.03,,0,
eco1_final_bec4040,2026-12-22,bec4040,ECO 1 on the release database of 9d1ea32 (SIGNOFF PASS 29; frozen 33 cells added 93 nets rerouted; eco margins +23.69/+19.42 setup +16.19 hold),25.4,,16.21,,0,
ci_ea3bb0e,2026-12-22,ea3bb0e,CI on v1.4 (11 of 11 steps pass; the ECO 1 bench in 20 runs; 27 min beside the release run),,,,,,
release_1.4,2026-12-22,ea3bb0e,release run of signoff/ioca_eco1.toml on v1.4 (SIGNOFF PASS 30; record 21 of 21),25.4,,16.21,,0,
trial_3083e22,2026-12-22,3083e22,route (test-mode reset pins 40% outside and the layout holding rst_n to 60% of the period; rst_n to fab_snp_credit -482.6 ps),-461.8,-80745.2,22.2,,,
trial_847c981,2026-12-22,847c981,ECO stage (test-mode reset pins 222 ps outside; FAIL mbist setup -156.96 ps at SS on rst_n to the root clock gate),-156.96,,16.80,,0,
regress_c84bef3,2026-12-23,c84bef3,random regression (8000 of 8000 runs pass; four tests with CTRL.ITOM_OFF clear and set),,,,,,
signoff_b6c2b8a,2026-12-22,b6c2b8a,sign-off whole run (FAIL structure on apb_pwdata[2] and sdc on zero reset input delays in shift and mbist; every project check passes),39.9,0.0,16.2,0,0,20315
signoff_c84bef3,2026-12-23,c84bef3,sign-off (whole run; command PASS with 28 checks; every project check passes; release 1.5),39.9,0.0,16.2,0,0,20315
ci_2b0eaa9,2026-12-23,2b0eaa9,CI on v1.5 (10 of 10 steps pass; 10 min beside the release run),,,,,,
release_1.5,2026-12-23,2b0eaa9,release run of signoff/ioca.toml on v1.5 (SIGNOFF PASS 29; record 21 of 21),39.9,0.0,16.2,0,0,20315
