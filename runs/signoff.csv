name,figure,value
counter_slice,bench_cycles,59667
counter_slice,bench_fill_resp_ready_percent,100
counter_slice,bench_fills_per_1000_cycles,298
counter_slice,bench_miss_rate_percent,10
counter_slice,bench_sustained_increments_per_1000_cycles,3125
counter_slice,cell_area_um2,5351.73
counter_slice,core_area_um2,21349.8
counter_slice,die_area_um2,22358.5
counter_slice,excepted_endpoints,0
counter_slice,exceptions,2
counter_slice,hold_slack_ns,0.017726
counter_slice,period_ns,1
counter_slice,power_mw,44.5429
counter_slice,setup_slack_ns,0.045016
counter_slice,synth_cells,27413
counter_slice,timed_endpoints,31084
counter_slice,wire_length_um,308490
