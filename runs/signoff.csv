name,figure,value
dibbler_shf,bench_cycles_per_fragment,4
dibbler_shf,bench_latency_cycles,7
dibbler_shf,cell_area_um2,5571.97
dibbler_shf,core_area_um2,151844
dibbler_shf,die_area_um2,153600
dibbler_shf,excepted_endpoints,368
dibbler_shf,exceptions,12
dibbler_shf,hold_slack_ns,-0.105644
dibbler_shf,max_delays_ns,11
dibbler_shf,period_ns,1
dibbler_shf,power_mw,160.812
dibbler_shf,setup_slack_ns,-4.11261
dibbler_shf,synth_cells,29001
dibbler_shf,timed_endpoints,37554
dibbler_shf,wire_length_um,1.13025e+06
shf_tile,bench_cycles_per_fragment,4
shf_tile,bench_latency_cycles,7
shf_tile,cell_area_um2,3038.98
shf_tile,core_area_um2,5272.24
shf_tile,die_area_um2,5437.76
shf_tile,excepted_endpoints,0
shf_tile,exceptions,4
shf_tile,hold_slack_ns,0.003748
shf_tile,period_ns,1
shf_tile,power_mw,5.1981
shf_tile,setup_slack_ns,0.09064
shf_tile,synth_cells,30817
shf_tile,timed_endpoints,4114
shf_tile,wire_length_um,236286
