name,figure,value
cqm,bench_close_event_aligned_worst_cycles,21
cqm,bench_close_event_latency_cycles,6
cqm,bench_cycles,25815
cqm,bench_enqueue_per_cycle,1
cqm,bench_enqueue_rate_aligned,0.9978
cqm,bench_enqueue_rate_staggered,0.9878
cqm,bench_enqueue_rate_worst,0.5133
cqm,bench_idle_begin_ns,18149
cqm,bench_idle_end_ns,20707
cqm,bench_release_latency_cycles,7
cqm,bench_same_list_enqueue_per_cycle,1
cqm,bench_transmit_per_cycle,1
cqm,bench_workload_begin_ns,18835
cqm,bench_workload_end_ns,26543
cqm,cell_area_um2,13519.7
cqm,core_area_um2,39170
cqm,die_area_um2,40900.8
cqm,excepted_endpoints,0
cqm,exceptions,2
cqm,hold_slack_ns,0.001254
cqm,period_ns,1.0666
cqm,power_mw,69.6815
cqm,setup_slack_ns,0.035704
cqm,synth_cells,67654
cqm,timed_endpoints,73028
cqm,wire_length_um,755603
cqm_eco1,bench_close_event_aligned_worst_cycles,21
cqm_eco1,bench_close_event_latency_cycles,6
cqm_eco1,bench_cycles,25815
cqm_eco1,bench_enqueue_per_cycle,1
cqm_eco1,bench_enqueue_rate_aligned,0.9978
cqm_eco1,bench_enqueue_rate_staggered,0.9878
cqm_eco1,bench_enqueue_rate_worst,0.5133
cqm_eco1,bench_idle_begin_ns,18149
cqm_eco1,bench_idle_end_ns,20707
cqm_eco1,bench_release_latency_cycles,7
cqm_eco1,bench_same_list_enqueue_per_cycle,1
cqm_eco1,bench_transmit_per_cycle,1
cqm_eco1,bench_workload_begin_ns,18835
cqm_eco1,bench_workload_end_ns,26543
cqm_eco1,cell_area_um2,13568.7
cqm_eco1,core_area_um2,39170
cqm_eco1,die_area_um2,40900.8
cqm_eco1,eco_instances,268
cqm_eco1,excepted_endpoints,0
cqm_eco1,exceptions,2
cqm_eco1,hold_slack_ns,0.001216
cqm_eco1,period_ns,1.0666
cqm_eco1,power_mw,69.7304
cqm_eco1,setup_slack_ns,0.027086
cqm_eco1,synth_cells,68831
cqm_eco1,timed_endpoints,73292
cqm_eco1,wire_length_um,760580
cqm_revb,bench_close_event_aligned_worst_cycles,21
cqm_revb,bench_close_event_latency_cycles,6
cqm_revb,bench_cycles,25827
cqm_revb,bench_enqueue_per_cycle,1
cqm_revb,bench_enqueue_rate_aligned,0.9978
cqm_revb,bench_enqueue_rate_staggered,0.9878
cqm_revb,bench_enqueue_rate_worst,0.5133
cqm_revb,bench_idle_begin_ns,18149
cqm_revb,bench_idle_end_ns,20707
cqm_revb,bench_release_latency_cycles,7
cqm_revb,bench_same_list_enqueue_per_cycle,1
cqm_revb,bench_transmit_per_cycle,1
cqm_revb,bench_workload_begin_ns,18835
cqm_revb,bench_workload_end_ns,26543
cqm_revb,cell_area_um2,13586.4
cqm_revb,core_area_um2,39170
cqm_revb,die_area_um2,40900.8
cqm_revb,eco_cells_added_or_moved,180
cqm_revb,excepted_endpoints,0
cqm_revb,exceptions,2
cqm_revb,hold_slack_ns,0.002181
cqm_revb,period_ns,1.0666
cqm_revb,power_mw,69.7315
cqm_revb,setup_slack_ns,0.026199
cqm_revb,synth_cells,69248
cqm_revb,timed_endpoints,73316
cqm_revb,wire_length_um,767202
