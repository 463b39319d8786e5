name,figure,value
rxa_partition,bench_busy_end_ns,7859.5
rxa_partition,bench_busy_start_ns,5379.5
rxa_partition,bench_cycles,11512
rxa_partition,bench_stall_pct,16.662
rxa_partition,bench_trials_per_cycle,128
rxa_partition,cell_area_um2,4091.89
rxa_partition,core_area_um2,10136
rxa_partition,die_area_um2,10637.6
rxa_partition,excepted_endpoints,12
rxa_partition,exceptions,6
rxa_partition,hold_slack_ns,-0.020845
rxa_partition,period_ns,0.937
rxa_partition,power_mw,79.004
rxa_partition,setup_slack_ns,-0.000861
rxa_partition,synth_cells,22877
rxa_partition,timed_endpoints,18158
rxa_partition,wire_length_um,243062
