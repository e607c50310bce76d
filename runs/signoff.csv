name,figure,value
pni_part,bench_latency_cycles,12
pni_part,bench_samples_per_cycle,8
pni_part,cell_area_um2,4468.84
pni_part,core_area_um2,9447.84
pni_part,die_area_um2,10306.3
pni_part,excepted_endpoints,0
pni_part,exceptions,9
pni_part,hold_slack_ns,0.012784
pni_part,period_ns,1
pni_part,power_mw,23.5925
pni_part,setup_slack_ns,0.008557
pni_part,synth_cells,31276
pni_part,timed_endpoints,22884
pni_part,wire_length_um,120272
pni_top,bench_latency_cycles,12
pni_top,bench_samples_per_cycle,8
pni_top,cell_area_um2,3659.92
pni_top,core_area_um2,120736
pni_top,die_area_um2,122334
pni_top,excepted_endpoints,896
pni_top,exceptions,24
pni_top,hold_slack_ns,0.005054
pni_top,latency_spread_cycles,0
pni_top,max_delays_ns,1
pni_top,multicycles,19
pni_top,period_ns,1
pni_top,power_mw,206.897
pni_top,setup_slack_ns,0.024523
pni_top,synth_cells,16132
pni_top,timed_endpoints,39965
pni_top,wire_length_um,395338
