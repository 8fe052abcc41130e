name,figure,value
naartjie_ifu,bench_ccf_stages,2
naartjie_ifu,bench_cycles,6183
naartjie_ifu,bench_hit_ops_per_cycle,2
naartjie_ifu,bench_redirect_latency_cycles,6
naartjie_ifu,bench_refill_cycles_per_line,7.208
naartjie_ifu,bench_sched_latency_cycles,3
naartjie_ifu,cell_area_um2,6629.29
naartjie_ifu,core_area_um2,26957.8
naartjie_ifu,die_area_um2,27716
naartjie_ifu,excepted_endpoints,943
naartjie_ifu,exceptions,2
naartjie_ifu,hold_slack_ns,0.0036
naartjie_ifu,max_delays_ns,1
naartjie_ifu,period_ns,1.25
naartjie_ifu,power_mw,91.4886
naartjie_ifu,setup_slack_ns,0.006201
naartjie_ifu,synth_cells,38694
naartjie_ifu,timed_endpoints,40743
naartjie_ifu,wire_length_um,532637
