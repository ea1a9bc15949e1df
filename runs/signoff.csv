name,figure,value
pru,bench_egress_beats_per_kcycle,1000
pru,bench_link_latency_cycles,15
pru,bench_workload_end_ns,17292
pru,bench_workload_start_ns,7882
pru,cell_area_um2,13633.2
pru,core_area_um2,75582.7
pru,die_area_um2,78120.8
pru,excepted_endpoints,2647
pru,exceptions,32
pru,hold_slack_ns,0.004991
pru,max_delays_ns,14.8114
pru,period_ns,0.941
pru,power_mw,149.109
pru,setup_slack_ns,0.006257
pru,synth_cells,70966
pru,timed_endpoints,85705
pru,wire_length_um,1.02927e+06
