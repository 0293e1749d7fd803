name,figure,value
cqm,bench_close_event_aligned_worst_cycles,22
cqm,bench_close_event_latency_cycles,6
cqm,bench_cycles,29765
cqm,bench_enqueue_per_cycle,1
cqm,bench_enqueue_rate_aligned,1
cqm,bench_enqueue_rate_staggered,0.9944
cqm,bench_enqueue_rate_worst,0.5133
cqm,bench_idle_begin_ns,22541
cqm,bench_idle_end_ns,25099
cqm,bench_release_latency_cycles,7
cqm,bench_same_list_enqueue_per_cycle,1
cqm,bench_transmit_per_cycle,1
cqm,bench_workload_begin_ns,22929
cqm,bench_workload_end_ns,30788
cqm,cell_area_um2,13141.4
cqm,core_area_um2,40147.7
cqm,die_area_um2,41929.5
cqm,excepted_endpoints,0
cqm,exceptions,2
cqm,hold_slack_ns,0.003244
cqm,period_ns,1.0666
cqm,power_mw,107.476
cqm,setup_slack_ns,0.033385
cqm,synth_cells,75674
cqm,timed_endpoints,69644
cqm,wire_length_um,775213
