name,figure,value
rbu_slice,bench_crowded_close_age,262
rbu_slice,bench_crowded_close_evict,710
rbu_slice,bench_crowded_close_full,0
rbu_slice,bench_crowded_end_ns,6182.2
rbu_slice,bench_crowded_input_stall_cycles,3248
rbu_slice,bench_crowded_lane_header_cycles,516
rbu_slice,bench_crowded_lane_idle_empty_cycles,18
rbu_slice,bench_crowded_lane_idle_waiting_cycles,2686
rbu_slice,bench_crowded_lane_ray_cycles,778
rbu_slice,bench_crowded_lane_stalled_cycles,0
rbu_slice,bench_crowded_offered_per_cycle,0.376
rbu_slice,bench_crowded_rays_in_per_cycle,0.375
rbu_slice,bench_crowded_rays_per_cycle,0.389
rbu_slice,bench_crowded_sram_enable_fraction,0.096
rbu_slice,bench_crowded_sram_enable_fraction_max,0.115
rbu_slice,bench_crowded_start_ns,4404.4
rbu_slice,bench_cycles,51394
rbu_slice,bench_full_close_age,378
rbu_slice,bench_full_close_evict,326
rbu_slice,bench_full_close_full,4516
rbu_slice,bench_full_end_ns,44844
rbu_slice,bench_full_held_change,167
rbu_slice,bench_full_input_stall_cycles,18250
rbu_slice,bench_full_lane_header_cycles,8265
rbu_slice,bench_full_lane_idle_empty_cycles,0
rbu_slice,bench_full_lane_idle_waiting_cycles,10152
rbu_slice,bench_full_lane_ray_cycles,61581
rbu_slice,bench_full_lane_stalled_cycles,0
rbu_slice,bench_full_offered_per_cycle,1.544
rbu_slice,bench_full_rays_in_per_cycle,1.544
rbu_slice,bench_full_rays_per_cycle,1.54
rbu_slice,bench_full_sram_enable_fraction,0.385
rbu_slice,bench_full_sram_enable_fraction_max,0.389
rbu_slice,bench_full_start_ns,9288.8
rbu_slice,bench_header_deadlines,551
rbu_slice,bench_header_latency_max,7
rbu_slice,bench_idle_end_ns,2070.2
rbu_slice,bench_idle_input_stall_cycles,0
rbu_slice,bench_idle_lane_header_cycles,0
rbu_slice,bench_idle_lane_idle_empty_cycles,3998
rbu_slice,bench_idle_lane_idle_waiting_cycles,0
rbu_slice,bench_idle_lane_ray_cycles,0
rbu_slice,bench_idle_lane_stalled_cycles,0
rbu_slice,bench_idle_offered_per_cycle,0
rbu_slice,bench_idle_rays_in_per_cycle,0
rbu_slice,bench_idle_rays_per_cycle,0
rbu_slice,bench_idle_sram_enable_fraction,0
rbu_slice,bench_idle_sram_enable_fraction_max,0
rbu_slice,bench_idle_start_ns,292.4
rbu_slice,bench_quarter_close_age,769
rbu_slice,bench_quarter_close_evict,0
rbu_slice,bench_quarter_close_full,2
rbu_slice,bench_quarter_end_ns,57563
rbu_slice,bench_quarter_input_stall_cycles,0
rbu_slice,bench_quarter_lane_header_cycles,910
rbu_slice,bench_quarter_lane_idle_empty_cycles,1889
rbu_slice,bench_quarter_lane_idle_waiting_cycles,10137
rbu_slice,bench_quarter_lane_ray_cycles,3062
rbu_slice,bench_quarter_lane_stalled_cycles,0
rbu_slice,bench_quarter_offered_per_cycle,0.385
rbu_slice,bench_quarter_rays_in_per_cycle,0.385
rbu_slice,bench_quarter_rays_per_cycle,0.383
rbu_slice,bench_quarter_share_of_full,0.249
rbu_slice,bench_quarter_sram_enable_fraction,0.096
rbu_slice,bench_quarter_sram_enable_fraction_max,0.105
rbu_slice,bench_quarter_start_ns,50451.9
rbu_slice,bench_rays_per_cycle,1.54
rbu_slice,bench_tracker_most_outstanding,32
rbu_slice,bench_workload_close_age,378
rbu_slice,bench_workload_close_evict,326
rbu_slice,bench_workload_close_full,4516
rbu_slice,bench_workload_end_ns,44844
rbu_slice,bench_workload_held_change,167
rbu_slice,bench_workload_input_stall_cycles,18250
rbu_slice,bench_workload_lane_header_cycles,8265
rbu_slice,bench_workload_lane_idle_empty_cycles,0
rbu_slice,bench_workload_lane_idle_waiting_cycles,10152
rbu_slice,bench_workload_lane_ray_cycles,61581
rbu_slice,bench_workload_lane_stalled_cycles,0
rbu_slice,bench_workload_offered_per_cycle,1.544
rbu_slice,bench_workload_rays_in_per_cycle,1.544
rbu_slice,bench_workload_sram_enable_fraction,0.385
rbu_slice,bench_workload_sram_enable_fraction_max,0.389
rbu_slice,bench_workload_start_ns,9288.8
rbu_slice,cell_area_um2,3936.19
rbu_slice,core_area_um2,12855.6
rbu_slice,die_area_um2,13103.8
rbu_slice,excepted_endpoints,0
rbu_slice,exceptions,4
rbu_slice,hold_slack_ns,0.003774
rbu_slice,period_ns,0.88888
rbu_slice,power_mw,18.4096
rbu_slice,setup_slack_ns,0.013001
rbu_slice,synth_cells,19901
rbu_slice,timed_endpoints,22982
rbu_slice,wire_length_um,177672
rbu_top,bench_crowded_close_age,262
rbu_top,bench_crowded_close_evict,710
rbu_top,bench_crowded_close_full,0
rbu_top,bench_crowded_end_ns,6182.2
rbu_top,bench_crowded_input_stall_cycles,3248
rbu_top,bench_crowded_lane_header_cycles,516
rbu_top,bench_crowded_lane_idle_empty_cycles,18
rbu_top,bench_crowded_lane_idle_waiting_cycles,2686
rbu_top,bench_crowded_lane_ray_cycles,778
rbu_top,bench_crowded_lane_stalled_cycles,0
rbu_top,bench_crowded_offered_per_cycle,0.376
rbu_top,bench_crowded_rays_in_per_cycle,0.375
rbu_top,bench_crowded_rays_per_cycle,0.389
rbu_top,bench_crowded_sram_enable_fraction,0.096
rbu_top,bench_crowded_sram_enable_fraction_max,0.115
rbu_top,bench_crowded_start_ns,4404.4
rbu_top,bench_cycles,51394
rbu_top,bench_full_close_age,378
rbu_top,bench_full_close_evict,326
rbu_top,bench_full_close_full,4516
rbu_top,bench_full_end_ns,44844
rbu_top,bench_full_held_change,167
rbu_top,bench_full_input_stall_cycles,18250
rbu_top,bench_full_lane_header_cycles,8265
rbu_top,bench_full_lane_idle_empty_cycles,0
rbu_top,bench_full_lane_idle_waiting_cycles,10152
rbu_top,bench_full_lane_ray_cycles,61581
rbu_top,bench_full_lane_stalled_cycles,0
rbu_top,bench_full_offered_per_cycle,1.544
rbu_top,bench_full_rays_in_per_cycle,1.544
rbu_top,bench_full_rays_per_cycle,1.54
rbu_top,bench_full_sram_enable_fraction,0.385
rbu_top,bench_full_sram_enable_fraction_max,0.389
rbu_top,bench_full_start_ns,9288.8
rbu_top,bench_header_deadlines,551
rbu_top,bench_header_latency_max,7
rbu_top,bench_idle_end_ns,2070.2
rbu_top,bench_idle_input_stall_cycles,0
rbu_top,bench_idle_lane_header_cycles,0
rbu_top,bench_idle_lane_idle_empty_cycles,3998
rbu_top,bench_idle_lane_idle_waiting_cycles,0
rbu_top,bench_idle_lane_ray_cycles,0
rbu_top,bench_idle_lane_stalled_cycles,0
rbu_top,bench_idle_offered_per_cycle,0
rbu_top,bench_idle_rays_in_per_cycle,0
rbu_top,bench_idle_rays_per_cycle,0
rbu_top,bench_idle_sram_enable_fraction,0
rbu_top,bench_idle_sram_enable_fraction_max,0
rbu_top,bench_idle_start_ns,292.4
rbu_top,bench_quarter_close_age,769
rbu_top,bench_quarter_close_evict,0
rbu_top,bench_quarter_close_full,2
rbu_top,bench_quarter_end_ns,57563
rbu_top,bench_quarter_input_stall_cycles,0
rbu_top,bench_quarter_lane_header_cycles,910
rbu_top,bench_quarter_lane_idle_empty_cycles,1889
rbu_top,bench_quarter_lane_idle_waiting_cycles,10137
rbu_top,bench_quarter_lane_ray_cycles,3062
rbu_top,bench_quarter_lane_stalled_cycles,0
rbu_top,bench_quarter_offered_per_cycle,0.385
rbu_top,bench_quarter_rays_in_per_cycle,0.385
rbu_top,bench_quarter_rays_per_cycle,0.383
rbu_top,bench_quarter_share_of_full,0.249
rbu_top,bench_quarter_sram_enable_fraction,0.096
rbu_top,bench_quarter_sram_enable_fraction_max,0.105
rbu_top,bench_quarter_start_ns,50451.9
rbu_top,bench_rays_per_cycle,1.54
rbu_top,bench_tracker_most_outstanding,32
rbu_top,bench_workload_close_age,378
rbu_top,bench_workload_close_evict,326
rbu_top,bench_workload_close_full,4516
rbu_top,bench_workload_end_ns,44844
rbu_top,bench_workload_held_change,167
rbu_top,bench_workload_input_stall_cycles,18250
rbu_top,bench_workload_lane_header_cycles,8265
rbu_top,bench_workload_lane_idle_empty_cycles,0
rbu_top,bench_workload_lane_idle_waiting_cycles,10152
rbu_top,bench_workload_lane_ray_cycles,61581
rbu_top,bench_workload_lane_stalled_cycles,0
rbu_top,bench_workload_offered_per_cycle,1.544
rbu_top,bench_workload_rays_in_per_cycle,1.544
rbu_top,bench_workload_sram_enable_fraction,0.385
rbu_top,bench_workload_sram_enable_fraction_max,0.389
rbu_top,bench_workload_start_ns,9288.8
rbu_top,cell_area_um2,8533.31
rbu_top,core_area_um2,154542
rbu_top,die_area_um2,158168
rbu_top,excepted_endpoints,1084
rbu_top,exceptions,14
rbu_top,hold_slack_ns,-0.007408
rbu_top,max_delays_ns,0.88888
rbu_top,period_ns,0.88888
rbu_top,power_mw,181.762
rbu_top,setup_slack_ns,0.011161
rbu_top,synth_cells,33642
rbu_top,timed_endpoints,55174
rbu_top,wire_length_um,1.47506e+06
