name,figure,value
pilica_prs,bench_peak_end_ns,13107.6
pilica_prs,bench_peak_start_ns,11769.9
pilica_prs,bench_race_0_last_start,3
pilica_prs,bench_race_1_last_start,4
pilica_prs,bench_race_2_last_start,1
pilica_prs,bench_race_3_last_start,2
pilica_prs,bench_report_cycles,10887
pilica_prs,cell_area_um2,3185.16
pilica_prs,core_area_um2,86766.9
pilica_prs,die_area_um2,88599.7
pilica_prs,excepted_endpoints,24124
pilica_prs,exceptions,30
pilica_prs,hold_slack_ns,0.008184
pilica_prs,max_delays_ns,12.1664
pilica_prs,multicycles,7
pilica_prs,period_ns,0.8888
pilica_prs,power_mw,163.718
pilica_prs,setup_slack_ns,0.028075
pilica_prs,synth_cells,13775
pilica_prs,timed_endpoints,43675
pilica_prs,wire_length_um,371177
prs_engine,bench_peak_end_ns,13107.6
prs_engine,bench_peak_start_ns,11769.9
prs_engine,bench_report_cycles,10887
prs_engine,cell_area_um2,6051.43
prs_engine,core_area_um2,16352.2
prs_engine,die_area_um2,16922.1
prs_engine,excepted_endpoints,28270
prs_engine,exceptions,17
prs_engine,hold_slack_ns,0.007101
prs_engine,max_delays_ns,4.0888
prs_engine,period_ns,0.8888
prs_engine,power_mw,30.868
prs_engine,setup_slack_ns,0.025905
prs_engine,synth_cells,36681
prs_engine,timed_endpoints,51295
prs_engine,wire_length_um,228878
