name,figure,value
cqm,bench_close_event_aligned_worst_cycles,22
cqm,bench_close_event_latency_cycles,6
cqm,bench_cycles,25925
cqm,bench_enqueue_per_cycle,1
cqm,bench_enqueue_rate_aligned,0.9978
cqm,bench_enqueue_rate_staggered,0.9878
cqm,bench_enqueue_rate_worst,0.5122
cqm,bench_idle_begin_ns,18149
cqm,bench_idle_end_ns,20707
cqm,bench_release_latency_cycles,7
cqm,bench_same_list_enqueue_per_cycle,1
cqm,bench_transmit_per_cycle,1
cqm,bench_workload_begin_ns,18835
cqm,bench_workload_end_ns,26695
cqm,cell_area_um2,13482.1
cqm,core_area_um2,39161.6
cqm,die_area_um2,40887.5
cqm,excepted_endpoints,0
cqm,exceptions,2
cqm,hold_slack_ns,0.008403
cqm,period_ns,1.0666
cqm,power_mw,69.7727
cqm,setup_slack_ns,0.031286
cqm,synth_cells,67901
cqm,timed_endpoints,72892
cqm,wire_length_um,758117
cqm_eco1,bench_close_event_aligned_worst_cycles,22
cqm_eco1,bench_close_event_latency_cycles,6
cqm_eco1,bench_cycles,25925
cqm_eco1,bench_enqueue_per_cycle,1
cqm_eco1,bench_enqueue_rate_aligned,0.9978
cqm_eco1,bench_enqueue_rate_staggered,0.9878
cqm_eco1,bench_enqueue_rate_worst,0.5122
cqm_eco1,bench_idle_begin_ns,18149
cqm_eco1,bench_idle_end_ns,20707
cqm_eco1,bench_release_latency_cycles,7
cqm_eco1,bench_same_list_enqueue_per_cycle,1
cqm_eco1,bench_transmit_per_cycle,1
cqm_eco1,bench_workload_begin_ns,18835
cqm_eco1,bench_workload_end_ns,26695
cqm_eco1,cell_area_um2,13530.5
cqm_eco1,core_area_um2,39161.6
cqm_eco1,die_area_um2,40887.5
cqm_eco1,eco_instances,267
cqm_eco1,excepted_endpoints,0
cqm_eco1,exceptions,2
cqm_eco1,hold_slack_ns,0.008331
cqm_eco1,period_ns,1.0666
cqm_eco1,power_mw,69.8226
cqm_eco1,setup_slack_ns,0.028996
cqm_eco1,synth_cells,68064
cqm_eco1,timed_endpoints,73156
cqm_eco1,wire_length_um,762940
cqm_revb,bench_close_event_aligned_worst_cycles,22
cqm_revb,bench_close_event_latency_cycles,6
cqm_revb,bench_cycles,25937
cqm_revb,bench_enqueue_per_cycle,1
cqm_revb,bench_enqueue_rate_aligned,0.9978
cqm_revb,bench_enqueue_rate_staggered,0.9878
cqm_revb,bench_enqueue_rate_worst,0.5122
cqm_revb,bench_idle_begin_ns,18149
cqm_revb,bench_idle_end_ns,20707
cqm_revb,bench_release_latency_cycles,7
cqm_revb,bench_same_list_enqueue_per_cycle,1
cqm_revb,bench_transmit_per_cycle,1
cqm_revb,bench_workload_begin_ns,18835
cqm_revb,bench_workload_end_ns,26695
cqm_revb,cell_area_um2,13551
cqm_revb,core_area_um2,39161.6
cqm_revb,die_area_um2,40887.5
cqm_revb,eco_cells_added_or_moved,211
cqm_revb,excepted_endpoints,0
cqm_revb,exceptions,2
cqm_revb,hold_slack_ns,0.00814
cqm_revb,period_ns,1.0666
cqm_revb,power_mw,69.8351
cqm_revb,setup_slack_ns,0.029724
cqm_revb,synth_cells,69302
cqm_revb,timed_endpoints,73180
cqm_revb,wire_length_um,768581
