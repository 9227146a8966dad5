name,figure,value
pimc,bench_latency_cycles,14
pimc,bench_sample_interval_cycles,8
pimc,bench_update_cycles,89
pimc,bench_update_interval_samples,12
pimc,bench_workload_end_ns,197566
pimc,bench_workload_start_ns,154.6
pimc,cell_area_um2,1.79098e+06
pimc,core_area_um2,3.269e+06
pimc,die_area_um2,3.3482e+06
pimc,excepted_endpoints,260
pimc,exceptions,7
pimc,hold_slack_ns,0.049882
pimc,max_delays_ns,8.138
pimc,multicycles,3
pimc,period_ns,8.138
pimc,power_mw,96.3789
pimc,setup_slack_ns,0.021633
pimc,synth_cells,130227
pimc,timed_endpoints,37672
pimc,wire_length_um,6.72367e+06
