name,figure,value
prx,bench_burst_cycles,64213
prx,bench_cycles,307171
prx,cell_area_um2,665676
prx,core_area_um2,6.65869e+06
prx,die_area_um2,6.71209e+06
prx,excepted_endpoints,646
prx,exceptions,14
prx,hold_slack_ns,0.067583
prx,max_delays_ns,52.5
prx,period_ns,12.5
prx,power_mw,132.541
prx,setup_slack_ns,0.513826
prx,synth_cells,44401
prx,timed_endpoints,47856
prx,wire_length_um,2.76355e+06
