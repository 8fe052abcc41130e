name,figure,value
naartjie_ifu,bench_ccf_stages,2
naartjie_ifu,bench_cycles,6179
naartjie_ifu,bench_hit_ops_per_cycle,2
naartjie_ifu,bench_redirect_latency_cycles,6
naartjie_ifu,bench_refill_cycles_per_line,7.042
naartjie_ifu,bench_sched_latency_cycles,3
naartjie_ifu,cell_area_um2,6783.29
naartjie_ifu,core_area_um2,26458.6
naartjie_ifu,die_area_um2,27209.8
naartjie_ifu,excepted_endpoints,960
naartjie_ifu,exceptions,2
naartjie_ifu,hold_slack_ns,-0.062447
naartjie_ifu,max_delays_ns,1
naartjie_ifu,period_ns,1.25
naartjie_ifu,power_mw,89.1559
naartjie_ifu,setup_slack_ns,-0.049632
naartjie_ifu,synth_cells,38603
naartjie_ifu,timed_endpoints,39217
naartjie_ifu,wire_length_um,537292
