name,figure,value
prs_engine,bench_peak_end_ns,13107.6
prs_engine,bench_peak_start_ns,11769.9
prs_engine,bench_report_cycles,10887
prs_engine,cell_area_um2,6212.86
prs_engine,core_area_um2,16352.2
prs_engine,die_area_um2,16922.1
prs_engine,excepted_endpoints,3080
prs_engine,exceptions,15
prs_engine,hold_slack_ns,0.01421
prs_engine,max_delays_ns,2.8888
prs_engine,period_ns,0.8888
prs_engine,power_mw,31.1454
prs_engine,setup_slack_ns,0.022774
prs_engine,synth_cells,36889
prs_engine,timed_endpoints,38708
prs_engine,wire_length_um,229924
