name,figure,value
pru,bench_egress_beats_per_kcycle,1000
pru,bench_link_latency_cycles,15
pru,bench_workload_end_ns,17292
pru,bench_workload_start_ns,7882
pru,cell_area_um2,13643.6
pru,core_area_um2,75582.7
pru,die_area_um2,78120.8
pru,excepted_endpoints,2520
pru,exceptions,28
pru,hold_slack_ns,0.002267
pru,max_delays_ns,9.941
pru,period_ns,0.941
pru,power_mw,149.771
pru,setup_slack_ns,0.007301
pru,synth_cells,70945
pru,timed_endpoints,85722
pru,wire_length_um,1.03585e+06
