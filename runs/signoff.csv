name,figure,value
pilica_prs,bench_peak_end_ns,13107.6
pilica_prs,bench_peak_start_ns,11769.9
pilica_prs,bench_report_cycles,10887
pilica_prs,cell_area_um2,3207.31
pilica_prs,core_area_um2,86766.9
pilica_prs,die_area_um2,88599.7
pilica_prs,excepted_endpoints,4310
pilica_prs,exceptions,26
pilica_prs,hold_slack_ns,0.008204
pilica_prs,max_delays_ns,4.6664
pilica_prs,multicycles,7
pilica_prs,period_ns,0.8888
pilica_prs,power_mw,164.751
pilica_prs,setup_slack_ns,0.013513
pilica_prs,synth_cells,13053
pilica_prs,timed_endpoints,32946
pilica_prs,wire_length_um,405095
pilica_prs_eco,bench_peak_end_ns,13107.6
pilica_prs_eco,bench_peak_start_ns,11769.9
pilica_prs_eco,bench_report_cycles,10887
pilica_prs_eco,cell_area_um2,3234.22
pilica_prs_eco,core_area_um2,86766.9
pilica_prs_eco,die_area_um2,88599.7
pilica_prs_eco,excepted_endpoints,4386
pilica_prs_eco,exceptions,26
pilica_prs_eco,hold_slack_ns,0.007739
pilica_prs_eco,max_delays_ns,4.6664
pilica_prs_eco,multicycles,7
pilica_prs_eco,period_ns,0.8888
pilica_prs_eco,power_mw,164.795
pilica_prs_eco,setup_slack_ns,0.007288
pilica_prs_eco,synth_cells,13188
pilica_prs_eco,timed_endpoints,33056
pilica_prs_eco,wire_length_um,407895
prs_engine,bench_peak_end_ns,13107.6
prs_engine,bench_peak_start_ns,11769.9
prs_engine,bench_report_cycles,10887
prs_engine,cell_area_um2,6126.84
prs_engine,core_area_um2,16352.2
prs_engine,die_area_um2,16922.1
prs_engine,excepted_endpoints,3080
prs_engine,exceptions,15
prs_engine,hold_slack_ns,0.006088
prs_engine,max_delays_ns,2.8888
prs_engine,period_ns,0.8888
prs_engine,power_mw,31.0961
prs_engine,setup_slack_ns,0.02871
prs_engine,synth_cells,36889
prs_engine,timed_endpoints,38708
prs_engine,wire_length_um,228500
