name,figure,value
gorai_engine,bench_full_issue_end_ns,39178.1
gorai_engine,bench_full_issue_start_ns,38718.1
gorai_engine,bench_lanes,2
gorai_engine,bench_transform_cycles,1505
gorai_engine,cell_area_um2,4295.94
gorai_engine,core_area_um2,9920.76
gorai_engine,die_area_um2,10355.7
gorai_engine,excepted_endpoints,0
gorai_engine,exceptions,2
gorai_engine,hold_slack_ns,0.00877
gorai_engine,period_ns,1.176
gorai_engine,power_mw,19.8899
gorai_engine,setup_slack_ns,0.015517
gorai_engine,synth_cells,19694
gorai_engine,timed_endpoints,25716
gorai_engine,wire_length_um,169164
gorai_fftc,bench_full_issue_end_ns,39178.1
gorai_fftc,bench_full_issue_start_ns,38718.1
gorai_fftc,bench_lanes,2
gorai_fftc,bench_transform_cycles,1505
gorai_fftc,cell_area_um2,6627.48
gorai_fftc,core_area_um2,114316
gorai_fftc,die_area_um2,120413
gorai_fftc,excepted_endpoints,2964
gorai_fftc,exceptions,11
gorai_fftc,hold_slack_ns,0.010977
gorai_fftc,max_delays_ns,1.176
gorai_fftc,period_ns,1.176
gorai_fftc,power_mw,173.592
gorai_fftc,setup_slack_ns,0.133397
gorai_fftc,synth_cells,33224
gorai_fftc,timed_endpoints,66768
gorai_fftc,transform_lane_cycles,3010
gorai_fftc,wire_length_um,674233
gorai_fftc_eco,bench_full_issue_end_ns,39178.1
gorai_fftc_eco,bench_full_issue_start_ns,38718.1
gorai_fftc_eco,bench_lanes,2
gorai_fftc_eco,bench_transform_cycles,1505
gorai_fftc_eco,cell_area_um2,6628.01
gorai_fftc_eco,core_area_um2,114316
gorai_fftc_eco,die_area_um2,120413
gorai_fftc_eco,excepted_endpoints,2964
gorai_fftc_eco,exceptions,11
gorai_fftc_eco,hold_slack_ns,0.010977
gorai_fftc_eco,max_delays_ns,1.176
gorai_fftc_eco,period_ns,1.176
gorai_fftc_eco,power_mw,173.592
gorai_fftc_eco,setup_slack_ns,0.133397
gorai_fftc_eco,synth_cells,33224
gorai_fftc_eco,timed_endpoints,66695
gorai_fftc_eco,transform_lane_cycles,3010
gorai_fftc_eco,wire_length_um,674391
