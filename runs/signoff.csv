name,figure,value
tce,bench_latency_cycles,5
tce,bench_pixels_per_cycle,4
tce,cell_area_um2,9226.54
tce,core_area_um2,27272
tce,die_area_um2,28122.6
tce,excepted_endpoints,8
tce,exceptions,10
tce,hold_slack_ns,0.004513
tce,max_delays_ns,5.284
tce,period_ns,0.952
tce,pixel_rate_gpix_s,4.20168
tce,power_mw,75.2912
tce,setup_slack_ns,0.020154
tce,synth_cells,60628
tce,timed_endpoints,33726
tce,wire_length_um,334866
