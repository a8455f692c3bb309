name,figure,value
dibbler_shf,bench_cycles_per_fragment,4
dibbler_shf,bench_latency_cycles,7
dibbler_shf,cell_area_um2,6098.51
dibbler_shf,core_area_um2,162031
dibbler_shf,die_area_um2,163840
dibbler_shf,excepted_endpoints,357
dibbler_shf,exceptions,15
dibbler_shf,hold_slack_ns,0.005028
dibbler_shf,max_delays_ns,11.7
dibbler_shf,period_ns,1
dibbler_shf,power_mw,162.227
dibbler_shf,setup_slack_ns,0.029783
dibbler_shf,synth_cells,32541
dibbler_shf,timed_endpoints,37542
dibbler_shf,wire_length_um,1.14925e+06
dibbler_shf-eco,bench_cycles_per_fragment,4
dibbler_shf-eco,bench_latency_cycles,7
dibbler_shf-eco,cell_area_um2,6544.06
dibbler_shf-eco,core_area_um2,162031
dibbler_shf-eco,die_area_um2,163840
dibbler_shf-eco,excepted_endpoints,360
dibbler_shf-eco,exceptions,14
dibbler_shf-eco,hold_slack_ns,0.007144
dibbler_shf-eco,max_delays_ns,11
dibbler_shf-eco,period_ns,1
dibbler_shf-eco,power_mw,165.193
dibbler_shf-eco,setup_slack_ns,0.049512
dibbler_shf-eco,synth_cells,32600
dibbler_shf-eco,timed_endpoints,37546
dibbler_shf-eco,wire_length_um,1.16537e+06
shf_tile,bench_cycles_per_fragment,4
shf_tile,bench_latency_cycles,7
shf_tile,cell_area_um2,3094.75
shf_tile,core_area_um2,5877.26
shf_tile,die_area_um2,6055.02
shf_tile,excepted_endpoints,0
shf_tile,exceptions,4
shf_tile,hold_slack_ns,0.005123
shf_tile,period_ns,1
shf_tile,power_mw,5.35033
shf_tile,setup_slack_ns,0.101335
shf_tile,synth_cells,30817
shf_tile,timed_endpoints,4114
shf_tile,wire_length_um,249514
