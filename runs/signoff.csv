name,figure,value
gorai_engine,bench_full_issue_end_ns,39178.1
gorai_engine,bench_full_issue_start_ns,38718.1
gorai_engine,bench_lanes,2
gorai_engine,bench_transform_cycles,1505
gorai_engine,cell_area_um2,4292.19
gorai_engine,core_area_um2,9920.76
gorai_engine,die_area_um2,10355.7
gorai_engine,excepted_endpoints,0
gorai_engine,exceptions,2
gorai_engine,hold_slack_ns,0.004542
gorai_engine,period_ns,1.176
gorai_engine,power_mw,19.8198
gorai_engine,setup_slack_ns,0.024818
gorai_engine,synth_cells,19675
gorai_engine,timed_endpoints,25722
gorai_engine,wire_length_um,167035
gorai_fftc,bench_full_issue_end_ns,39178.1
gorai_fftc,bench_full_issue_start_ns,38718.1
gorai_fftc,bench_lanes,2
gorai_fftc,bench_transform_cycles,1505
gorai_fftc,cell_area_um2,6750.28
gorai_fftc,core_area_um2,114316
gorai_fftc,die_area_um2,120413
gorai_fftc,excepted_endpoints,2980
gorai_fftc,exceptions,11
gorai_fftc,hold_slack_ns,0.008609
gorai_fftc,max_delays_ns,1.176
gorai_fftc,period_ns,1.176
gorai_fftc,power_mw,173.247
gorai_fftc,setup_slack_ns,0.148824
gorai_fftc,synth_cells,33065
gorai_fftc,timed_endpoints,66847
gorai_fftc,transform_lane_cycles,3010
gorai_fftc,wire_length_um,665570
