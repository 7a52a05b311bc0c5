name,figure,value
voq_slice,bench_alternate_egress_gbps,510.933
voq_slice,bench_bank_conflict_egress_cycles,32
voq_slice,bench_bank_conflict_ingress_pause_cycles,35
voq_slice,bench_both_backlogged_egress0_cycles,1209
voq_slice,bench_both_backlogged_egress0_idle_cycles,0
voq_slice,bench_both_backlogged_egress1_cycles,1433
voq_slice,bench_both_backlogged_egress1_idle_cycles,0
voq_slice,bench_claim_launch_cycles,300
voq_slice,bench_claim_resume_cycles,1
voq_slice,bench_core_reset_cut_packets,1
voq_slice,bench_core_reset_discarded_beats,243
voq_slice,bench_core_reset_entry_cycles,6
voq_slice,bench_core_reset_init_cycles,34
voq_slice,bench_cycles,3005
voq_slice,bench_egress_gbps,512
voq_slice,bench_full_buffer_stall_cycles,150
voq_slice,bench_idle_end_ns,2227
voq_slice,bench_idle_resume_cycles,80
voq_slice,bench_idle_start_ns,727
voq_slice,bench_ingress_gbps,512
voq_slice,bench_init_cycles,34
voq_slice,bench_port_turn_ahead_packets,7
voq_slice,bench_queue_turn_ahead_packets,20
voq_slice,bench_ring_latency_cycles,18
voq_slice,bench_same_queue_lone_latency_cycles,28
voq_slice,bench_same_queue_pair_latency_cycles,36
voq_slice,bench_same_queue_stream_latency_cycles,554
voq_slice,bench_starved_neighbour_slice0_idle_cycles,0
voq_slice,bench_starved_neighbour_slice1_idle_cycles,0
voq_slice,bench_workload_end_ns,2778.5
voq_slice,bench_workload_start_ns,778.5
voq_slice,cell_area_um2,6219.04
voq_slice,core_area_um2,37978
voq_slice,die_area_um2,38824.8
voq_slice,excepted_endpoints,1344
voq_slice,exceptions,6
voq_slice,hold_slack_ns,0.009127
voq_slice,max_delays_ns,1
voq_slice,period_ns,1
voq_slice,power_mw,67.6368
voq_slice,setup_slack_ns,0.03308
voq_slice,synth_cells,28162
voq_slice,timed_endpoints,45908
voq_slice,wire_length_um,461197
voq_top,bench_alternate_egress_gbps,510.933
voq_top,bench_bank_conflict_egress_cycles,32
voq_top,bench_bank_conflict_ingress_pause_cycles,35
voq_top,bench_both_backlogged_egress0_cycles,1209
voq_top,bench_both_backlogged_egress0_idle_cycles,0
voq_top,bench_both_backlogged_egress1_cycles,1433
voq_top,bench_both_backlogged_egress1_idle_cycles,0
voq_top,bench_claim_launch_cycles,300
voq_top,bench_claim_resume_cycles,1
voq_top,bench_core_reset_cut_packets,1
voq_top,bench_core_reset_discarded_beats,243
voq_top,bench_core_reset_entry_cycles,6
voq_top,bench_core_reset_init_cycles,34
voq_top,bench_cycles,3005
voq_top,bench_egress_gbps,512
voq_top,bench_full_buffer_stall_cycles,150
voq_top,bench_idle_end_ns,2227
voq_top,bench_idle_resume_cycles,80
voq_top,bench_idle_start_ns,727
voq_top,bench_ingress_gbps,512
voq_top,bench_init_cycles,34
voq_top,bench_port_turn_ahead_packets,7
voq_top,bench_queue_turn_ahead_packets,20
voq_top,bench_ring_latency_cycles,18
voq_top,bench_same_queue_lone_latency_cycles,28
voq_top,bench_same_queue_pair_latency_cycles,36
voq_top,bench_same_queue_stream_latency_cycles,554
voq_top,bench_starved_neighbour_slice0_idle_cycles,0
voq_top,bench_starved_neighbour_slice1_idle_cycles,0
voq_top,bench_workload_end_ns,2778.5
voq_top,bench_workload_start_ns,778.5
voq_top,cell_area_um2,5449.25
voq_top,core_area_um2,47034.5
voq_top,die_area_um2,410200
voq_top,excepted_endpoints,214
voq_top,exceptions,10
voq_top,hold_slack_ns,0.011849
voq_top,max_delays_ns,1
voq_top,period_ns,1
voq_top,power_mw,578.689
voq_top,setup_slack_ns,0.038246
voq_top,synth_cells,21519
voq_top,timed_endpoints,35366
voq_top,wire_length_um,1.30705e+06
voq_top_rev_b,bench_alternate_egress_gbps,510.933
voq_top_rev_b,bench_bank_conflict_egress_cycles,32
voq_top_rev_b,bench_bank_conflict_ingress_pause_cycles,35
voq_top_rev_b,bench_both_backlogged_egress0_cycles,1209
voq_top_rev_b,bench_both_backlogged_egress0_idle_cycles,0
voq_top_rev_b,bench_both_backlogged_egress1_cycles,1433
voq_top_rev_b,bench_both_backlogged_egress1_idle_cycles,0
voq_top_rev_b,bench_claim_launch_cycles,300
voq_top_rev_b,bench_claim_resume_cycles,1
voq_top_rev_b,bench_core_reset_cut_packets,1
voq_top_rev_b,bench_core_reset_discarded_beats,243
voq_top_rev_b,bench_core_reset_entry_cycles,6
voq_top_rev_b,bench_core_reset_init_cycles,34
voq_top_rev_b,bench_cycles,3005
voq_top_rev_b,bench_egress_gbps,512
voq_top_rev_b,bench_full_buffer_stall_cycles,150
voq_top_rev_b,bench_idle_end_ns,2227
voq_top_rev_b,bench_idle_resume_cycles,80
voq_top_rev_b,bench_idle_start_ns,727
voq_top_rev_b,bench_ingress_gbps,512
voq_top_rev_b,bench_init_cycles,34
voq_top_rev_b,bench_port_turn_ahead_packets,7
voq_top_rev_b,bench_queue_turn_ahead_packets,20
voq_top_rev_b,bench_ring_latency_cycles,18
voq_top_rev_b,bench_same_queue_lone_latency_cycles,28
voq_top_rev_b,bench_same_queue_pair_latency_cycles,36
voq_top_rev_b,bench_same_queue_stream_latency_cycles,554
voq_top_rev_b,bench_starved_neighbour_slice0_idle_cycles,0
voq_top_rev_b,bench_starved_neighbour_slice1_idle_cycles,0
voq_top_rev_b,bench_workload_end_ns,2778.5
voq_top_rev_b,bench_workload_start_ns,778.5
voq_top_rev_b,cell_area_um2,5449.25
voq_top_rev_b,core_area_um2,47034.5
voq_top_rev_b,die_area_um2,377237
voq_top_rev_b,excepted_endpoints,214
voq_top_rev_b,exceptions,10
voq_top_rev_b,hold_slack_ns,0.011849
voq_top_rev_b,max_delays_ns,1
voq_top_rev_b,period_ns,1
voq_top_rev_b,power_mw,578.689
voq_top_rev_b,setup_slack_ns,0.038246
voq_top_rev_b,synth_cells,21519
voq_top_rev_b,timed_endpoints,35366
voq_top_rev_b,wire_length_um,1.30705e+06
