name,figure,value
dmap_ihp,bench_cycles_per_symbol_16apsk,2
dmap_ihp,bench_cycles_per_symbol_32apsk,4
dmap_ihp,bench_latency_cycles_16apsk,22
dmap_ihp,bench_latency_cycles_32apsk,24
dmap_ihp,cell_area_um2,1.02706e+06
dmap_ihp,core_area_um2,1.41024e+06
dmap_ihp,die_area_um2,1.49659e+06
dmap_ihp,excepted_endpoints,18352
dmap_ihp,exceptions,17
dmap_ihp,hold_slack_ns,0.067753
dmap_ihp,max_delays_ns,65.464
dmap_ihp,period_ns,5.464
dmap_ihp,power_mw,107.253
dmap_ihp,setup_slack_ns,0.047048
dmap_ihp,synth_cells,63166
dmap_ihp,timed_endpoints,27586
dmap_ihp,wire_length_um,2.58501e+06
