run,commit,level,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
first_synthesis,edc85a1+,prs_engine,synthesis,33915,4816.7,,,,,,,first synthesis of the engine with the lane's files in progress; 5478 flops; plan 28000 cells
first_synthesis,eef6809+,pilica_prs,synthesis,12389,,,,,,,,first synthesis of the top with its files in progress; 4235 flops; plan 15000 cells
first_placement,2195151,prs_engine,synthesis,36636,5309.0,,,,,,,6136 flops; SLVT 15.3% of cells
first_placement,2195151,prs_engine,placement,37572,5868.5,53.9,7.2,0.0,not timed,0.099,not routed,ideal clocks at SS; 14 chains of 438 to 439; equivalent to the RTL
first_placement,2195151,pilica_prs,synthesis,12640,2051.1,,,,,,,4270 flops; SLVT 1.5% of cells; RTL list from rtl/ as committed
first_placement,2195151,pilica_prs,placement,17192,2818.3,82.1,-148.3,-3389.6,not timed,0.099,not routed,ideal clocks at SS; the engines count in the utilization; 10 chains of 427; equivalent to the RTL
second_placement,d4e6da2,prs_engine,placement,37642,5899.4,54.1,14.8,0.0,not timed,0.099,not routed,ideal clocks at SS; repairs may size scan flops; 14 chains pass the shift simulation
second_placement,d4e6da2,pilica_prs,synthesis,12706,2086.5,,,,,,,4407 flops; SLVT 1.4% of cells
second_placement,d4e6da2,pilica_prs,placement,17406,2891.5,82.2,-393.6,-923.3,not timed,0.099,not routed,ideal clocks at SS; 10 chains of 440 to 441; 66 chains with the engines pass the shift simulation; equivalent to the RTL
third_placement,348427e,pilica_prs,synthesis,12765,2094.2,,,,,,,4415 flops; SLVT 1.8% of cells
third_placement,348427e,prs_engine,placement,37642,5899.4,54.1,14.8,0.0,-11.3,0.0996,not routed,ideal clocks at SS; hold reported but not repaired; views at SS TT FF from both clocks without the input driver; 14 chains pass the shift simulation; equivalent to the RTL
third_placement,348427e,pilica_prs,placement,17026,2871.9,82.2,42.5,0.0,-7.9,0.0995,not routed,ideal clocks at SS; hold reported but not repaired; engine reset pins bounded by two core periods; 66 chains with the engines pass the shift simulation; equivalent to the RTL
fourth_placement,b80f966,pilica_prs,synthesis,12390,2073.7,,,,,,,4486 flops; SLVT 1.2% of cells
fourth_placement,b80f966,prs_engine,placement,37642,5899.4,54.1,14.8,0.0,-11.3,0.0996,not routed,ideal clocks at SS; hold reported but not repaired; same netlist as the third placement; equivalent to the RTL
fourth_placement,b80f966,pilica_prs,placement,16732,2862.0,82.2,77.6,0.0,-0.8,0.0984,not routed,ideal clocks at SS; hold reported but not repaired; assigner's pick in two registered steps; 10 chains of 448 to 449; 66 chains with the engines pass the shift simulation; equivalent to the RTL
fourth_placement,bba2c2d,pilica_prs,synthesis,12874,2155.6,,,,,,,4730 flops with the context taps; SLVT 1.0% of cells
fourth_placement,bba2c2d,pilica_prs,placement,16718,2935.6,82.2,70.7,0.0,-7.7,0.0996,not routed,ideal clocks at SS; hold reported but not repaired; context taps; 11 chains of 430; 67 chains with the engines pass the shift simulation; equivalent to the RTL
fifth_placement,86c3f14,pilica_prs,synthesis,12922,,,,,,,,4731 flops; the assigner pauses its scan for a re-arm after a start
fifth_placement,86c3f14,prs_engine,placement,37642,5899.4,54.1,14.8,0.0,-11.3,0.0996,not routed,ideal clocks at SS; hold reported but not repaired; same netlist as the third placement; equivalent to the RTL
fifth_placement,86c3f14,pilica_prs,placement,16844,2943.1,82.2,107.2,0.0,-8.0,0.0986,not routed,ideal clocks at SS; hold reported but not repaired; 11 chains of 430; 67 chains with the engines pass the shift simulation; equivalent to the RTL
first_signoff,45330df,pilica_prs,routing,32166,4173.7,,-12.0,-108.2,3.6,0,0,first route with the engines' scan pins on their north edge; hold repaired at every stage; 13800 hold cells after the closing repair
first_signoff,027d5ea,prs_engine,sign-off,40889,6212.9,55.5,22.8,0.0,14.2,0,0,SIGNOFF PASS in every mode at SS TT FF; 2162 hold cells; IR 0.39%; 31.1 mW
first_signoff,027d5ea,pilica_prs,sign-off,37217,4371.6,,21.5,0.0,-89.3,0,0,SIGNOFF FAIL: hold in every mode (worst shift FF), port skew, two slews, IR 5.50%; 16039 hold cells; DRC and LVS pass
top_grid,32bc1cf+,pilica_prs,routing,28382,3808.3,,6.2,0.0,-19.1,0,0,flow's closing figures (SS setup, FF hold); memories' own grid from M4 to M8; M8 10 um per net under every bump; sign-off IR 1.40% VDD and 1.32% VSS
top_grid,7038a69+,pilica_prs,routing,37871,4462.7,,7.9,0.0,-4.0,0,0,flow's closing figures (SS setup, FF hold); M9 2.0 um for the rule deck's M9.W.5; sign-off IR 1.97% VDD and 1.63% VSS
top_grid,82ca83a,pilica_prs,routing,18852,3070.1,,5.0,0.0,4.2,0,0,flow's closing figures (SS setup, FF hold); three 2 um M9 straps under each pad; memories' grid 0.1 um inside the halo; sign-off IR 1.35% VDD and 1.26% VSS; shift-mode top 1.74% VDD and 1.59% VSS
timing_agreement,3b48493-,pilica_prs,sign-off timing,19487,3082.1,,8.2,0.0,1.5,0,,layout of the flow between 73ee58b and 3b48493; flow and sign-off agree within 4.2 ps on hold and 16.2 ps on setup over the worst 100 ends; 1390 hold cells
release_trial,23c7d71,pilica_prs,sign-off,19698,3146.0,,-0.2,0.0,4.2,0,0,clean checkout; SIGNOFF FAIL on IR 2.18% VDD and setup -0.17 ps after the second test-mode hold pass
release_1_0,305a1e8,prs_engine,sign-off,39366,6126.8,54.9,28.7,0.0,6.1,0,0,clean checkout; SIGNOFF PASS; 718 hold cells; IR 0.375%
release_1_0,305a1e8,pilica_prs,sign-off,19318,3132.5,,14.2,0.0,3.6,0,0,clean checkout; SIGNOFF FAIL on IR alone (2.14% VDD 1.95% VSS); 1588 hold cells; DRC and LVS pass
top_grid,d39a1cb,pilica_prs,sign-off,20266,3206.8,,13.5,0.0,3.2,0,0,engines' own M7 pair at their centre lines; derated engine views; top hold margin 8 ps; IR 1.32% VDD 1.19% VSS; flat hold -4.2 ps shift and capture at FF; 2484 hold cells
flat_timing,d39a1cb+,pilica_prs,sign-off timing,20284,3207.6,,4.6,0.0,8.2,0,,hold cell before every input port end under 10.5 ps in the test modes' closing passes; flat hold +5.3 ps but flat setup -12.4 ps at u_assigner.occasion_after
flat_timing,c42dfe9,pilica_prs,sign-off,20275,3207.3,,13.5,0.0,8.2,0,0,port hold cells only where the functional closing lists 100 ps of setup to spare; flat timing passes (setup +5.5 ps hold +1.5 ps); 2493 hold cells
release_1_1,d0a1e6e,prs_engine,sign-off,39366,6126.8,54.9,28.7,0.0,6.1,0,0,clean checkout; SIGNOFF PASS; 718 hold cells; IR 0.375%; layout as in release 1.0
release_1_1,d0a1e6e,pilica_prs,sign-off,20275,3207.3,,13.5,0.0,8.2,0,0,clean checkout; SIGNOFF PASS; 2493 hold cells; IR 1.32% VDD 1.19% VSS; flat timing passes; DRC and LVS pass
eco_complete,58d0bae,pilica_prs_eco,sign-off,,,,8.6,0.0,5.5,0,0,first ECO layouts judged by sign-off; frozen and equiv pass; 259 cells added; none moved
release_1_2,a755d10,pilica_prs_eco,sign-off,,,,,,,,,clean checkout; engine and release 1.1 top SIGNOFF PASS; ECO 26 checks pass; size equiv gatesim not run for a missing reference netlist
release_1_2,d71184f,pilica_prs_eco,sign-off,20537,3234.2,83.4,7.3,0.0,7.7,0,0,clean checkout; same layouts; every ECO check passes but SIGNOFF FAIL for stale pending rows on size equiv gatesim
release_1_2,77606f4,pilica_prs_eco,sign-off,20537,3234.2,83.4,7.3,0.0,7.7,0,0,clean checkout; SIGNOFF PASS for engine and release 1.1 top and ECO top; 262 cells added; 553 nets rerouted; flat hold +0.4 ps
scan_order,de6fbb7+,pilica_prs,sign-off partial,18751,3093.1,,,,,0,0,first chain order along the tree; an output port's branch carried functional loads of setup repair's inverter to another flop; sign-off power failed the workload on the final netlist
scan_order,de6fbb7+,pilica_prs,sign-off partial,18749,3093.0,,21.6,0.0,8.4,0,0,port branch from the port backwards; equiv passes; port skew 120.9 ps against 44.4 from memories hung on a net that drives two subtrees; 1168 listed and 224 unlisted hold cells
scan_order,de6fbb7+,pilica_prs,routing,18572,3076.3,,,,8.2,0,0,setup repair's own hold cells taken out in the scan order stage; 1220 hold cells; flow's figures only
scan_order,de6fbb7+,pilica_prs,sign-off partial,18538,3067.6,,30.8,0.0,8.2,0,0,memories on leaf nets only; port skew passes; 1195 hold cells (21 on scan links); layout equal to the release run's
release_1_3,d89c9b1,prs_engine,sign-off,39366,6126.8,54.9,28.7,0.0,6.1,0,0,clean checkout; SIGNOFF PASS; layout as in release 1.1
release_1_3,d89c9b1,pilica_prs,sign-off,18538,3067.6,,30.8,0.0,8.2,0,0,clean checkout; SIGNOFF PASS with 5 goals; 1195 hold cells 21 on scan links; power 164.3 mW; IR 1.31% VDD 1.19% VSS; flat setup +10.7 ps hold +6.1 ps
engine_scan_order,d15f222,prs_engine,routing,39019,6113.9,,22.6,0.0,6.3,,0,chains stitched again along the tree; hold repaired after routing only; 400 hold cells on the one count (0 on scan links); flow's figures only
engine_scan_order,9946397,prs_engine,sign-off partial,39019,6114.0,54.9,28.2,0.0,7.0,,0,closing setup margin 25 ps; slack check only; 400 hold cells on the one count (0 on scan links, 66 behind scan_in); scan shift passes
release_1_4_first,908858e,prs_engine,sign-off,38705,6087.5,,28.0,0.0,7.6,0,0,clean checkout; SIGNOFF PASS; 100 hold cells on the one count (19 data inputs 1 scan link); power 31.08 mW; shift IR VSS 0.516% over the 0.5% share
release_1_4_first,908858e,pilica_prs,sign-off,18596,3047.9,,21.0,0.0,8.2,0,0,clean checkout; SIGNOFF PASS; 964 hold cells on the one count (target 800 missed); power 164.29 mW; IR 1.31%; flat setup +14.3 ps hold +5.5 ps
release_1_4,59d5124,prs_engine,sign-off,38718,6073.1,,25.2,0.0,9.0,0,0,clean checkout; SIGNOFF PASS; M5 straps on 4.32 um; 65 hold cells on the one count (64 scan_in 1 ret_ready); power 30.87 mW; shift IR VSS 0.381% VDD 0.363%
release_1_4,59d5124,pilica_prs,sign-off,18325,3035.5,,24.5,0.0,8.2,0,0,clean checkout; SIGNOFF PASS; 966 hold cells on the one count (target 800 missed; 328 at engine inputs); power 163.34 mW; IR 1.30%; flat setup +10.9 ps hold +2.6 ps
release_1_5,ae06ab6,prs_engine,sign-off,38458,6037.9,,25.1,0.0,6.4,0,0,make signoff of the engine; SIGNOFF PASS (28 checks); 191 hold cells on the one count (128 re_data 62 scan_in 1 ret_ready; 40 on data inputs missed); power 30.81 mW; IR 0.295%; shift IR VSS 0.426%
release_1_5,d7b160e,pilica_prs,sign-off,18749,3084.5,,22.3,0.0,8.0,0,0,top laid out from 176a3a3 with the port register ECO stage at d7b160e; SIGNOFF PASS (29 checks); 1179 hold cells (target 800 missed; design 1943 against 1600); power 163.27 mW; IR 1.30%; flat setup +19.1 ps hold -4.1 ps in the test modes (missed)
closure_memory_leaf,development,prs_engine,closed,38431,6051.9,,,,6.2,0,0,bin buffers on leaves of their own; 125 hold cells (62 on re_data); development layout
closure_memory_leaf,development,pilica_prs,closed,19180,3084.9,,20.8,0.0,8.3,0,0,top on that engine; 1095 hold cells; development layout
closure_leaf_lift,development,prs_engine,closed,38431,6051.4,,25.7,0.0,7.1,0,0,data input leaves lifted on extracted wires; 67 hold cells (0 on re_data)
closure_leaf_lift,development,pilica_prs,closed,19047,3106.5,,,,,0,0,branch hold cells for port ends; 1176 hold cells; flat hold -7.6 ps at beat_zero in the test modes
closure_flat_estimate,development,pilica_prs,closed,19224,3116.8,,,,,0,0,port margin from an estimate of flat timing's reference (24.5 ps); 1353 hold cells; flat hold -3.9 ps at occasion_after; dropped
release_1_5_closed,58e951f,prs_engine,sign-off,38431,6051.4,,25.9,0.0,7.1,0,0,make signoff; SIGNOFF PASS (28 checks); 67 hold cells (64 scan_in 2 scan links 1 return_allowed; none on data inputs); power 30.87 mW; shift IR VSS 0.376% VDD 0.386%
release_1_5_closed,58e951f,pilica_prs,sign-off,19090,3109.0,,23.9,0.0,8.4,0,0,make signoff with the flat hold stage; SIGNOFF PASS (29 checks); 1219 hold cells (target 800 missed; design 1487 of 1600 met); power 163.26 mW; shift IR VDD 0.990%; flat setup +23.9 ps hold +1.1 ps
release_1_6_top,fa3b35b,pilica_prs,sign-off,19686,3185.2,,23.3,0.0,8.1,0,0,make handoff THREADS=8 with the engine of release 1.5; 1353 hold cells (design 1621); top sign-off 27 passed and failed rtl (queue register names) and levels (run beside the engine's); flat setup +18.9 ps hold +1.1 ps
release_1_6_engine,fa3b35b,prs_engine,sign-off,38431,6051.4,,25.9,0.0,7.1,0,0,release 1.5's layout signed off again; SIGNOFF PASS (28 checks); power 30.87 mW
release_1_6_top_rerun,ffbc04a,pilica_prs,sign-off,19686,3185.2,,23.3,0.0,8.1,0,0,same netlist and layout as fa3b35b; 28 passed (rtl among them) and levels failed since the engine's run of fa3b35b predates the assigner change its bench reads; power 163.56 mW; IR VDD 1.30%
release_1_6_enable_chain,427ff4b,pilica_prs,layout,19082,3176.6,,22.4,0.0,7.1,0,0,make handoff THREADS=8 with the held-store mend; 1143 hold cells (functional 1122; design 1411); flat shift and capture setup -64.3 ps at test_scan_en inside engine 3 (its pin at 1670.6 ps behind 27 buffers)
release_1_6_final_engine,42c65de,prs_engine,sign-off,38431,6051.4,,25.9,0.0,7.1,0,0,release 1.5's layout signed off again with held_zero_store in the bench; SIGNOFF PASS (28 checks); power 30.87 mW
release_1_6_final_top,42c65de,pilica_prs,sign-off,19352,3185.2,,28.1,0.0,8.2,0,0,laid out at 6452412 with the engines' own scan enable feed; 1147 hold cells (functional 1127 met; design 1415 met; top 800 missed); flat setup +25.9 ps hold +0.8 ps; 28 passed and rtl failed (run_first and run_last without partners after a second optimised RTL reading); power 163.72 mW; IR VDD 1.30%
release_1_6_final_top_signoff,01235af,pilica_prs,sign-off,19352,3185.2,,28.1,0.0,8.2,0,0,layout of 6452412 with patience = 2 at the top; SIGNOFF PASS (29 checks); rtl passed on its first reading in 3646 s; power 163.72 mW; IR VDD 1.30%
