name,figure,value
rxa_partition,bench_busy_end_ns,7859.5
rxa_partition,bench_busy_start_ns,5379.5
rxa_partition,bench_cycles,11512
rxa_partition,bench_stall_pct,16.662
rxa_partition,bench_trials_per_cycle,128
rxa_partition,cell_area_um2,4060.82
rxa_partition,core_area_um2,10136
rxa_partition,die_area_um2,10637.6
rxa_partition,excepted_endpoints,12
rxa_partition,exceptions,6
rxa_partition,hold_slack_ns,0.012099
rxa_partition,period_ns,0.937
rxa_partition,power_mw,79.432
rxa_partition,setup_slack_ns,-0.005011
rxa_partition,synth_cells,22877
rxa_partition,timed_endpoints,18158
rxa_partition,wire_length_um,250042
rxa_tile,bench_busy_end_ns,7859.5
rxa_tile,bench_busy_start_ns,5379.5
rxa_tile,bench_cycles,11512
rxa_tile,bench_stall_pct,16.662
rxa_tile,bench_trials_per_cycle,128
rxa_tile,cell_area_um2,7788.93
rxa_tile,core_area_um2,83440.2
rxa_tile,die_area_um2,83828.2
rxa_tile,excepted_endpoints,372
rxa_tile,exceptions,20
rxa_tile,hold_slack_ns,0.005633
rxa_tile,max_delays_ns,13.437
rxa_tile,period_ns,0.937
rxa_tile,power_mw,418.665
rxa_tile,setup_slack_ns,-0.017884
rxa_tile,synth_cells,41438
rxa_tile,timed_endpoints,33507
rxa_tile,wire_length_um,1.00895e+06
