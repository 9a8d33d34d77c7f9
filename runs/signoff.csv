name,figure,value
dmap_asap7,bench_cycles_per_symbol_16apsk,2
dmap_asap7,bench_cycles_per_symbol_32apsk,4
dmap_asap7,bench_latency_cycles_16apsk,30
dmap_asap7,bench_latency_cycles_32apsk,32
dmap_asap7,cell_area_um2,7455.57
dmap_asap7,core_area_um2,10534
dmap_asap7,die_area_um2,11548.8
dmap_asap7,excepted_endpoints,19680
dmap_asap7,exceptions,17
dmap_asap7,hold_slack_ns,0.003988
dmap_asap7,max_delays_ns,15.8888
dmap_asap7,period_ns,0.8888
dmap_asap7,power_mw,28.4057
dmap_asap7,setup_slack_ns,0.022041
dmap_asap7,synth_cells,45857
dmap_asap7,timed_endpoints,35931
dmap_asap7,wire_length_um,191356
dmap_asap7_eco,bench_cycles_per_symbol_16apsk,2
dmap_asap7_eco,bench_cycles_per_symbol_32apsk,4
dmap_asap7_eco,bench_latency_cycles_16apsk,30
dmap_asap7_eco,bench_latency_cycles_32apsk,32
dmap_asap7_eco,cell_area_um2,7459.43
dmap_asap7_eco,core_area_um2,10534
dmap_asap7_eco,die_area_um2,11548.8
dmap_asap7_eco,excepted_endpoints,19688
dmap_asap7_eco,exceptions,17
dmap_asap7_eco,hold_slack_ns,0.003964
dmap_asap7_eco,max_delays_ns,15.8888
dmap_asap7_eco,period_ns,0.8888
dmap_asap7_eco,power_mw,28.2558
dmap_asap7_eco,setup_slack_ns,0.022041
dmap_asap7_eco,synth_cells,45769
dmap_asap7_eco,timed_endpoints,35939
dmap_asap7_eco,wire_length_um,191850
dmap_asap7_fast,bench_cycles_per_symbol_16apsk,2
dmap_asap7_fast,bench_cycles_per_symbol_32apsk,4
dmap_asap7_fast,bench_latency_cycles_16apsk,30
dmap_asap7_fast,bench_latency_cycles_32apsk,32
dmap_asap7_fast,cell_area_um2,7698.18
dmap_asap7_fast,core_area_um2,10534
dmap_asap7_fast,die_area_um2,11548.8
dmap_asap7_fast,excepted_endpoints,19688
dmap_asap7_fast,exceptions,17
dmap_asap7_fast,hold_slack_ns,0.007231
dmap_asap7_fast,max_delays_ns,15.8
dmap_asap7_fast,period_ns,0.8
dmap_asap7_fast,power_mw,31.5137
dmap_asap7_fast,setup_slack_ns,0.024973
dmap_asap7_fast,synth_cells,47712
dmap_asap7_fast,timed_endpoints,35939
dmap_asap7_fast,wire_length_um,196562
dmap_asap7_metal,bench_cycles_per_symbol_16apsk,2
dmap_asap7_metal,bench_cycles_per_symbol_32apsk,4
dmap_asap7_metal,bench_latency_cycles_16apsk,30
dmap_asap7_metal,bench_latency_cycles_32apsk,32
dmap_asap7_metal,cell_area_um2,7559.13
dmap_asap7_metal,core_area_um2,10534
dmap_asap7_metal,die_area_um2,11548.8
dmap_asap7_metal,excepted_endpoints,19688
dmap_asap7_metal,exceptions,17
dmap_asap7_metal,hold_slack_ns,0.003964
dmap_asap7_metal,max_delays_ns,15.8888
dmap_asap7_metal,period_ns,0.8888
dmap_asap7_metal,power_mw,28.2618
dmap_asap7_metal,setup_slack_ns,0.022041
dmap_asap7_metal,synth_cells,45676
dmap_asap7_metal,timed_endpoints,35939
dmap_asap7_metal,wire_length_um,192806
dmap_asap7_spare,bench_cycles_per_symbol_16apsk,2
dmap_asap7_spare,bench_cycles_per_symbol_32apsk,4
dmap_asap7_spare,bench_latency_cycles_16apsk,30
dmap_asap7_spare,bench_latency_cycles_32apsk,32
dmap_asap7_spare,cell_area_um2,7559.13
dmap_asap7_spare,core_area_um2,10534
dmap_asap7_spare,die_area_um2,11548.8
dmap_asap7_spare,excepted_endpoints,19688
dmap_asap7_spare,exceptions,17
dmap_asap7_spare,hold_slack_ns,0.003964
dmap_asap7_spare,max_delays_ns,15.8888
dmap_asap7_spare,period_ns,0.8888
dmap_asap7_spare,power_mw,28.2588
dmap_asap7_spare,setup_slack_ns,0.022041
dmap_asap7_spare,synth_cells,45769
dmap_asap7_spare,timed_endpoints,35939
dmap_asap7_spare,wire_length_um,192643
dmap_ihp,bench_cycles_per_symbol_16apsk,2
dmap_ihp,bench_cycles_per_symbol_32apsk,4
dmap_ihp,bench_latency_cycles_16apsk,22
dmap_ihp,bench_latency_cycles_32apsk,24
dmap_ihp,cell_area_um2,1.03424e+06
dmap_ihp,core_area_um2,1.41024e+06
dmap_ihp,die_area_um2,1.49659e+06
dmap_ihp,excepted_endpoints,15532
dmap_ihp,exceptions,17
dmap_ihp,hold_slack_ns,0.031024
dmap_ihp,max_delays_ns,65.464
dmap_ihp,period_ns,5.464
dmap_ihp,power_mw,107.423
dmap_ihp,setup_slack_ns,0.088193
dmap_ihp,synth_cells,63128
dmap_ihp,timed_endpoints,27611
dmap_ihp,wire_length_um,2.60968e+06
dmap_ihp_eco,bench_cycles_per_symbol_16apsk,2
dmap_ihp_eco,bench_cycles_per_symbol_32apsk,4
dmap_ihp_eco,bench_latency_cycles_16apsk,22
dmap_ihp_eco,bench_latency_cycles_32apsk,24
dmap_ihp_eco,cell_area_um2,1.03469e+06
dmap_ihp_eco,core_area_um2,1.41024e+06
dmap_ihp_eco,die_area_um2,1.49659e+06
dmap_ihp_eco,excepted_endpoints,15540
dmap_ihp_eco,exceptions,17
dmap_ihp_eco,hold_slack_ns,0.031141
dmap_ihp_eco,max_delays_ns,65.464
dmap_ihp_eco,period_ns,5.464
dmap_ihp_eco,power_mw,107.315
dmap_ihp_eco,setup_slack_ns,0.088296
dmap_ihp_eco,synth_cells,62824
dmap_ihp_eco,timed_endpoints,27619
dmap_ihp_eco,wire_length_um,2.61494e+06
dmap_ihp_fill,bench_cycles_per_symbol_16apsk,2
dmap_ihp_fill,bench_cycles_per_symbol_32apsk,4
dmap_ihp_fill,bench_latency_cycles_16apsk,22
dmap_ihp_fill,bench_latency_cycles_32apsk,24
dmap_ihp_fill,cell_area_um2,1.03469e+06
dmap_ihp_fill,core_area_um2,1.41024e+06
dmap_ihp_fill,die_area_um2,1.49659e+06
dmap_ihp_fill,excepted_endpoints,15540
dmap_ihp_fill,exceptions,17
dmap_ihp_fill,hold_slack_ns,0.031141
dmap_ihp_fill,max_delays_ns,65.464
dmap_ihp_fill,period_ns,5.464
dmap_ihp_fill,power_mw,107.315
dmap_ihp_fill,setup_slack_ns,0.088296
dmap_ihp_fill,synth_cells,62824
dmap_ihp_fill,timed_endpoints,27619
dmap_ihp_fill,wire_length_um,2.61494e+06
dmap_ihp_lp,bench_cycles_per_symbol_16apsk,2
dmap_ihp_lp,bench_cycles_per_symbol_32apsk,4
dmap_ihp_lp,bench_latency_cycles_16apsk,22
dmap_ihp_lp,bench_latency_cycles_32apsk,24
dmap_ihp_lp,cell_area_um2,1.0316e+06
dmap_ihp_lp,core_area_um2,1.41024e+06
dmap_ihp_lp,die_area_um2,1.49659e+06
dmap_ihp_lp,excepted_endpoints,15544
dmap_ihp_lp,exceptions,17
dmap_ihp_lp,hold_slack_ns,0.040012
dmap_ihp_lp,max_delays_ns,65.464
dmap_ihp_lp,period_ns,5.464
dmap_ihp_lp,power_mw,93.5164
dmap_ihp_lp,setup_slack_ns,0.187063
dmap_ihp_lp,synth_cells,61513
dmap_ihp_lp,timed_endpoints,27621
dmap_ihp_lp,wire_length_um,2.61303e+06
