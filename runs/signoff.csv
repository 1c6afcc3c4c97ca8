name,figure,value
pilica_prs,bench_peak_end_ns,13107.6
pilica_prs,bench_peak_start_ns,11769.9
pilica_prs,bench_report_cycles,10887
pilica_prs,cell_area_um2,3035.51
pilica_prs,core_area_um2,86766.9
pilica_prs,die_area_um2,88599.7
pilica_prs,excepted_endpoints,4382
pilica_prs,exceptions,26
pilica_prs,hold_slack_ns,0.008174
pilica_prs,max_delays_ns,4.6664
pilica_prs,multicycles,7
pilica_prs,period_ns,0.8888
pilica_prs,power_mw,163.341
pilica_prs,setup_slack_ns,0.024481
pilica_prs,synth_cells,13220
pilica_prs,timed_endpoints,33054
pilica_prs,wire_length_um,365993
prs_engine,bench_peak_end_ns,13107.6
prs_engine,bench_peak_start_ns,11769.9
prs_engine,bench_report_cycles,10887
prs_engine,cell_area_um2,6073.14
prs_engine,core_area_um2,16352.2
prs_engine,die_area_um2,16922.1
prs_engine,excepted_endpoints,3080
prs_engine,exceptions,15
prs_engine,hold_slack_ns,0.008996
prs_engine,max_delays_ns,2.8888
prs_engine,period_ns,0.8888
prs_engine,power_mw,30.8733
prs_engine,setup_slack_ns,0.025249
prs_engine,synth_cells,36889
prs_engine,timed_endpoints,38708
prs_engine,wire_length_um,229776
