name,figure,value
counter_engine,bench_cycles,108674
counter_engine,bench_fill_resp_ready_percent,100
counter_engine,bench_fills_per_1000_cycles,231
counter_engine,bench_miss_rate_percent,10
counter_engine,bench_sustained_increments_per_1000_cycles,2429
counter_engine,cell_area_um2,12266.4
counter_engine,core_area_um2,239304
counter_engine,die_area_um2,241466
counter_engine,excepted_endpoints,390
counter_engine,exceptions,9
counter_engine,hold_slack_ns,0.006919
counter_engine,max_delays_ns,6
counter_engine,period_ns,1
counter_engine,power_mw,362.731
counter_engine,setup_slack_ns,0.047351
counter_engine,synth_cells,35043
counter_engine,timed_endpoints,77976
counter_engine,wire_length_um,2.04704e+06
counter_engine-eco,bench_cycles,108674
counter_engine-eco,bench_fill_resp_ready_percent,100
counter_engine-eco,bench_fills_per_1000_cycles,231
counter_engine-eco,bench_miss_rate_percent,10
counter_engine-eco,bench_sustained_increments_per_1000_cycles,2429
counter_engine-eco,cell_area_um2,12266.4
counter_engine-eco,core_area_um2,239304
counter_engine-eco,die_area_um2,241466
counter_engine-eco,excepted_endpoints,390
counter_engine-eco,exceptions,9
counter_engine-eco,hold_slack_ns,0.006919
counter_engine-eco,max_delays_ns,6
counter_engine-eco,period_ns,1
counter_engine-eco,power_mw,362.879
counter_engine-eco,setup_slack_ns,0.047256
counter_engine-eco,synth_cells,35043
counter_engine-eco,timed_endpoints,77976
counter_engine-eco,wire_length_um,2.04704e+06
counter_slice,bench_cycles,108674
counter_slice,bench_fill_resp_ready_percent,100
counter_slice,bench_fills_per_1000_cycles,231
counter_slice,bench_miss_rate_percent,10
counter_slice,bench_sustained_increments_per_1000_cycles,2429
counter_slice,cell_area_um2,5320.43
counter_slice,core_area_um2,21349.8
counter_slice,die_area_um2,22358.5
counter_slice,excepted_endpoints,0
counter_slice,exceptions,2
counter_slice,hold_slack_ns,0.019715
counter_slice,period_ns,1
counter_slice,power_mw,44.4976
counter_slice,setup_slack_ns,0.035561
counter_slice,synth_cells,27413
counter_slice,timed_endpoints,31084
counter_slice,wire_length_um,299216
counter_slice-eco,bench_cycles,108674
counter_slice-eco,bench_fill_resp_ready_percent,100
counter_slice-eco,bench_fills_per_1000_cycles,231
counter_slice-eco,bench_miss_rate_percent,10
counter_slice-eco,bench_sustained_increments_per_1000_cycles,2429
counter_slice-eco,cell_area_um2,5402.71
counter_slice-eco,core_area_um2,21349.8
counter_slice-eco,die_area_um2,22358.5
counter_slice-eco,excepted_endpoints,0
counter_slice-eco,exceptions,2
counter_slice-eco,hold_slack_ns,0.01918
counter_slice-eco,period_ns,1
counter_slice-eco,power_mw,44.5159
counter_slice-eco,setup_slack_ns,0.017325
counter_slice-eco,synth_cells,27299
counter_slice-eco,timed_endpoints,31092
counter_slice-eco,wire_length_um,302763
