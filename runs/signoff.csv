name,figure,value
prx,bench_burst_cycles,64213
prx,bench_cycles,307171
prx,cell_area_um2,677315
prx,core_area_um2,6.65869e+06
prx,die_area_um2,6.71209e+06
prx,excepted_endpoints,648
prx,exceptions,14
prx,hold_slack_ns,0.068297
prx,max_delays_ns,52.5
prx,period_ns,12.5
prx,power_mw,131.975
prx,setup_slack_ns,0.598269
prx,synth_cells,44489
prx,timed_endpoints,48027
prx,wire_length_um,2.84384e+06
prx_compact,bench_burst_cycles,64213
prx_compact,bench_cycles,307171
prx_compact,cell_area_um2,694582
prx_compact,core_area_um2,5.0575e+06
prx_compact,die_area_um2,5.10405e+06
prx_compact,excepted_endpoints,646
prx_compact,exceptions,14
prx_compact,hold_slack_ns,0.08673
prx_compact,max_delays_ns,52.5
prx_compact,period_ns,12.5
prx_compact,power_mw,104.92
prx_compact,setup_slack_ns,0.249829
prx_compact,synth_cells,44566
prx_compact,timed_endpoints,48164
prx_compact,wire_length_um,2.81913e+06
prx_compact_east,bench_burst_cycles,64213
prx_compact_east,bench_cycles,307171
prx_compact_east,cell_area_um2,697075
prx_compact_east,changed_cells_share,0.00751252
prx_compact_east,core_area_um2,5.0575e+06
prx_compact_east,die_area_um2,5.10405e+06
prx_compact_east,excepted_endpoints,646
prx_compact_east,exceptions,14
prx_compact_east,hold_slack_ns,0.087094
prx_compact_east,max_delays_ns,52.5
prx_compact_east,period_ns,12.5
prx_compact_east,power_mw,104.941
prx_compact_east,setup_slack_ns,0.249776
prx_compact_east,synth_cells,44566
prx_compact_east,timed_endpoints,48164
prx_compact_east,wire_length_um,2.91544e+06
prx_eco,bench_burst_cycles,64213
prx_eco,bench_cycles,307171
prx_eco,cell_area_um2,679639
prx_eco,changed_cells_share,0.00885011
prx_eco,core_area_um2,6.65869e+06
prx_eco,die_area_um2,6.71209e+06
prx_eco,excepted_endpoints,648
prx_eco,exceptions,14
prx_eco,hold_slack_ns,0.068559
prx_eco,max_delays_ns,52.5
prx_eco,period_ns,12.5
prx_eco,power_mw,131.986
prx_eco,setup_slack_ns,0.598562
prx_eco,synth_cells,44489
prx_eco,timed_endpoints,48027
prx_eco,wire_length_um,2.9521e+06
prx_eco_m1,bench_burst_cycles,64213
prx_eco_m1,bench_cycles,307171
prx_eco_m1,cell_area_um2,679639
prx_eco_m1,changed_cells_share,0
prx_eco_m1,core_area_um2,6.65869e+06
prx_eco_m1,die_area_um2,6.71209e+06
prx_eco_m1,excepted_endpoints,648
prx_eco_m1,exceptions,14
prx_eco_m1,hold_slack_ns,0.068739
prx_eco_m1,max_delays_ns,52.5
prx_eco_m1,period_ns,12.5
prx_eco_m1,power_mw,131.999
prx_eco_m1,setup_slack_ns,0.59856
prx_eco_m1,synth_cells,44305
prx_eco_m1,timed_endpoints,48039
prx_eco_m1,wire_length_um,2.95433e+06
prx_fast,bench_burst_cycles,64213
prx_fast,bench_cycles,307201
prx_fast,cell_area_um2,716097
prx_fast,core_area_um2,6.65869e+06
prx_fast,die_area_um2,6.71209e+06
prx_fast,excepted_endpoints,646
prx_fast,exceptions,14
prx_fast,hold_slack_ns,0.107066
prx_fast,max_delays_ns,50
prx_fast,period_ns,10
prx_fast,power_mw,118.116
prx_fast,setup_slack_ns,0.328765
prx_fast,synth_cells,47647
prx_fast,timed_endpoints,48094
prx_fast,wire_length_um,3.10316e+06
prx_fast_east,bench_burst_cycles,64213
prx_fast_east,bench_cycles,307201
prx_fast_east,cell_area_um2,714957
prx_fast_east,changed_cells_share,0.0109904
prx_fast_east,core_area_um2,6.65869e+06
prx_fast_east,die_area_um2,6.71209e+06
prx_fast_east,excepted_endpoints,646
prx_fast_east,exceptions,14
prx_fast_east,hold_slack_ns,0.106946
prx_fast_east,max_delays_ns,50
prx_fast_east,period_ns,10
prx_fast_east,power_mw,118.115
prx_fast_east,setup_slack_ns,0.237727
prx_fast_east,synth_cells,47647
prx_fast_east,timed_endpoints,48094
prx_fast_east,wire_length_um,3.04129e+06
prx_m1,bench_burst_cycles,64213
prx_m1,bench_cycles,307171
prx_m1,cell_area_um2,677315
prx_m1,core_area_um2,6.65869e+06
prx_m1,die_area_um2,6.71209e+06
prx_m1,excepted_endpoints,648
prx_m1,exceptions,14
prx_m1,hold_slack_ns,0.068472
prx_m1,max_delays_ns,52.5
prx_m1,period_ns,12.5
prx_m1,power_mw,131.988
prx_m1,setup_slack_ns,0.598269
prx_m1,synth_cells,44305
prx_m1,timed_endpoints,48039
prx_m1,wire_length_um,2.84608e+06
