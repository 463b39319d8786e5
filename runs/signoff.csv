name,figure,value
rxa_partition,bench_busy_end_ns,7859.5
rxa_partition,bench_busy_start_ns,5379.5
rxa_partition,bench_cycles,11224
rxa_partition,bench_stall_pct,16.662
rxa_partition,bench_trials_per_cycle,128
rxa_partition,cell_area_um2,3825.5
rxa_partition,core_area_um2,9982.05
rxa_partition,die_area_um2,10478
rxa_partition,excepted_endpoints,12
rxa_partition,exceptions,6
rxa_partition,hold_slack_ns,-0.016824
rxa_partition,period_ns,0.937
rxa_partition,power_mw,78.865
rxa_partition,setup_slack_ns,-0.08925
rxa_partition,synth_cells,22254
rxa_partition,timed_endpoints,17638
rxa_partition,wire_length_um,247192
