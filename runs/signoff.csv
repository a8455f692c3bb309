name,figure,value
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
