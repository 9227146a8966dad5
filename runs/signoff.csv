name,figure,value
pimc,bench_latency_cycles,14
pimc,bench_sample_interval_cycles,8
pimc,bench_update_cycles,95
pimc,bench_update_interval_samples,12
pimc,bench_workload_end_ns,197542
pimc,bench_workload_start_ns,130.2
