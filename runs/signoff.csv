name,figure,value
tce,bench_latency_cycles,5
tce,bench_pixels_per_cycle,4
tce,cell_area_um2,9127.68
tce,core_area_um2,27272
tce,die_area_um2,28122.6
tce,die_aspect,1.39962
tce,excepted_endpoints,8
tce,exceptions,9
tce,hold_slack_ns,0.011243
tce,max_delays_ns,5.284
tce,period_ns,0.952
tce,pixel_rate_gpix_s,4.20168
tce,power_mw,38.7272
tce,setup_slack_ns,0.033665
tce,synth_cells,63487
tce,timed_endpoints,44194
tce,wire_length_um,338697
