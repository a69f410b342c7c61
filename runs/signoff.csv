name,figure,value
gorai_engine,bench_full_issue_end_ns,39178.1
gorai_engine,bench_full_issue_start_ns,38718.1
gorai_engine,bench_lanes,2
gorai_engine,bench_transform_cycles,1505
gorai_engine,cell_area_um2,4230.26
gorai_engine,core_area_um2,9920.76
gorai_engine,die_area_um2,10355.7
gorai_engine,excepted_endpoints,0
gorai_engine,exceptions,2
gorai_engine,hold_slack_ns,-0.000496
gorai_engine,period_ns,1.176
gorai_engine,power_mw,19.965
gorai_engine,setup_slack_ns,0.014021
gorai_engine,synth_cells,19730
gorai_engine,timed_endpoints,25716
gorai_engine,wire_length_um,167767
