name,figure,value
prx,bench_burst_cycles,64213
prx,bench_cycles,307193
prx,cell_area_um2,676047
prx,core_area_um2,6.65869e+06
prx,die_area_um2,6.71209e+06
prx,excepted_endpoints,512
prx,exceptions,14
prx,hold_slack_ns,0.038328
prx,max_delays_ns,52.5
prx,period_ns,12.5
prx,power_mw,131.591
prx,setup_slack_ns,0.460953
prx,synth_cells,44538
prx,timed_endpoints,47872
prx,wire_length_um,2.85049e+06
prx_compact,bench_burst_cycles,64213
prx_compact,bench_cycles,307193
prx_compact,cell_area_um2,694330
prx_compact,core_area_um2,5.0575e+06
prx_compact,die_area_um2,5.10405e+06
prx_compact,excepted_endpoints,512
prx_compact,exceptions,14
prx_compact,hold_slack_ns,0.089231
prx_compact,max_delays_ns,52.5
prx_compact,period_ns,12.5
prx_compact,power_mw,105.136
prx_compact,setup_slack_ns,0.366478
prx_compact,synth_cells,44601
prx_compact,timed_endpoints,47984
prx_compact,wire_length_um,2.86511e+06
prx_compact_east,bench_burst_cycles,64213
prx_compact_east,bench_cycles,307193
prx_compact_east,cell_area_um2,697941
prx_compact_east,changed_cells_share,0.00864252
prx_compact_east,core_area_um2,5.0575e+06
prx_compact_east,die_area_um2,5.10405e+06
prx_compact_east,excepted_endpoints,512
prx_compact_east,exceptions,14
prx_compact_east,hold_slack_ns,0.089231
prx_compact_east,max_delays_ns,52.5
prx_compact_east,period_ns,12.5
prx_compact_east,power_mw,105.159
prx_compact_east,setup_slack_ns,0.362616
prx_compact_east,synth_cells,44601
prx_compact_east,timed_endpoints,47984
prx_compact_east,wire_length_um,2.97674e+06
prx_eco,bench_burst_cycles,64213
prx_eco,bench_cycles,307193
prx_eco,cell_area_um2,677805
prx_eco,changed_cells_share,0.0071533
prx_eco,core_area_um2,6.65869e+06
prx_eco,die_area_um2,6.71209e+06
prx_eco,excepted_endpoints,512
prx_eco,exceptions,14
prx_eco,hold_slack_ns,0.038328
prx_eco,max_delays_ns,52.5
prx_eco,period_ns,12.5
prx_eco,power_mw,131.6
prx_eco,setup_slack_ns,0.460953
prx_eco,synth_cells,44538
prx_eco,timed_endpoints,47872
prx_eco,wire_length_um,2.94168e+06
prx_eco_m1,bench_burst_cycles,64213
prx_eco_m1,bench_cycles,307193
prx_eco_m1,cell_area_um2,679847
prx_eco_m1,changed_cells_share,0.00892246
prx_eco_m1,core_area_um2,6.65869e+06
prx_eco_m1,die_area_um2,6.71209e+06
prx_eco_m1,excepted_endpoints,512
prx_eco_m1,exceptions,14
prx_eco_m1,hold_slack_ns,0.073032
prx_eco_m1,max_delays_ns,52.5
prx_eco_m1,period_ns,12.5
prx_eco_m1,power_mw,132.679
prx_eco_m1,setup_slack_ns,0.038108
prx_eco_m1,synth_cells,44761
prx_eco_m1,timed_endpoints,47886
prx_eco_m1,wire_length_um,2.94653e+06
prx_fast,bench_burst_cycles,64213
prx_fast,bench_cycles,307229
prx_fast,cell_area_um2,713878
prx_fast,core_area_um2,6.65869e+06
prx_fast,die_area_um2,6.71209e+06
prx_fast,excepted_endpoints,512
prx_fast,exceptions,14
prx_fast,hold_slack_ns,0.079593
prx_fast,max_delays_ns,50
prx_fast,period_ns,10
prx_fast,power_mw,116.439
prx_fast,setup_slack_ns,0.342521
prx_fast,synth_cells,47537
prx_fast,timed_endpoints,47976
prx_fast,wire_length_um,3.03244e+06
prx_fast_east,bench_burst_cycles,64213
prx_fast_east,bench_cycles,307229
prx_fast_east,cell_area_um2,712555
prx_fast_east,changed_cells_share,0.01046
prx_fast_east,core_area_um2,6.65869e+06
prx_fast_east,die_area_um2,6.71209e+06
prx_fast_east,excepted_endpoints,512
prx_fast_east,exceptions,14
prx_fast_east,hold_slack_ns,0.079549
prx_fast_east,max_delays_ns,50
prx_fast_east,period_ns,10
prx_fast_east,power_mw,116.417
prx_fast_east,setup_slack_ns,0.236359
prx_fast_east,synth_cells,47537
prx_fast_east,timed_endpoints,47976
prx_fast_east,wire_length_um,2.99028e+06
prx_m1,bench_burst_cycles,64213
prx_m1,bench_cycles,307193
prx_m1,cell_area_um2,677363
prx_m1,core_area_um2,6.65869e+06
prx_m1,die_area_um2,6.71209e+06
prx_m1,excepted_endpoints,512
prx_m1,exceptions,14
prx_m1,hold_slack_ns,0.073086
prx_m1,max_delays_ns,52.5
prx_m1,period_ns,12.5
prx_m1,power_mw,132.673
prx_m1,setup_slack_ns,0.328214
prx_m1,synth_cells,44761
prx_m1,timed_endpoints,47886
prx_m1,wire_length_um,2.85314e+06
