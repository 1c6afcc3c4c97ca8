run,commit,level,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
first_synthesis,edc85a1+,prs_engine,synthesis,33915,4816.7,,,,,,,first synthesis of the engine with the lane's files in progress; 5478 flops; plan 28000 cells
first_synthesis,eef6809+,pilica_prs,synthesis,12389,,,,,,,,first synthesis of the top with its files in progress; 4235 flops; plan 15000 cells
first_placement,2195151,prs_engine,synthesis,36636,5309.0,,,,,,,6136 flops; SLVT 15.3% of cells
first_placement,2195151,prs_engine,placement,37572,5868.5,53.9,7.2,0.0,not timed,0.099,not routed,ideal clocks at SS; 14 chains of 438 to 439; equivalent to the RTL
first_placement,2195151,pilica_prs,synthesis,12640,2051.1,,,,,,,4270 flops; SLVT 1.5% of cells; RTL list from rtl/ as committed
first_placement,2195151,pilica_prs,placement,17192,2818.3,82.1,-148.3,-3389.6,not timed,0.099,not routed,ideal clocks at SS; the engines count in the utilization; 10 chains of 427; equivalent to the RTL
