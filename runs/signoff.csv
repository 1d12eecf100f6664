name,figure,value
rmu,bench_accept_rate_pct,100
rmu,bench_cycles,4742
rmu,bench_functional_cfg_reset_ack_ns,77.4
rmu,bench_functional_clk_reset_ack_ns,87.4
rmu,bench_functional_first_credit_cycles,38
rmu,bench_late_read_cycles,302
rmu,bench_late_read_cycles_ready_30,1095
rmu,bench_late_run_first_cycles,107
rmu,bench_late_run_step_cycles,8
rmu,bench_late_write_cycles,307
rmu,bench_link_outstanding_peak,1005
rmu,bench_live_limit_reads_accepted,1026
rmu,bench_live_limit_writes_accepted,1026
rmu,bench_reads_beside_fenced_read_accepted_pct,99.8
rmu,bench_reissue_after_rvalid_cycles,3
rmu,bench_req_rate_pct,99.4
rmu,bench_request_latency_cycles,8
rmu,bench_response_latency_cycles,10
rmu,bench_rsp_rate_pct,99.8
rmu,bench_shuffled_burst_cycles,289
rmu,bench_single_id_accept_rate_pct,100
rmu,bench_single_id_link_outstanding_peak,999
rmu,bench_single_id_req_rate_pct,98.9
rmu,bench_single_id_rsp_rate_pct,98.7
rmu,bench_single_id_tags_peak,1022
rmu,bench_single_id_window_cycles,2000
rmu,bench_slice_burst_cycles,339
rmu,bench_tags_peak,1016
rmu,bench_test_mode_cfg_reset_ack_ns,67.4
rmu,bench_test_mode_clk_reset_ack_ns,67.4
rmu,bench_test_mode_first_credit_cycles,36
rmu,bench_window_cycles,2000
rmu,bench_window_end_ns,3677
rmu,bench_window_start_ns,1677
rmu,bench_writes_beside_atomic_accepted_pct,99.8
rmu,bench_writes_beside_fenced_write_accepted_pct,99.8
rmu,cell_area_um2,14960.7
rmu,core_area_um2,325935
rmu,die_area_um2,326540
rmu,excepted_endpoints,568
rmu,exceptions,16
rmu,hold_slack_ns,-0.007991
rmu,max_delays_ns,11
rmu,period_ns,1
rmu,power_mw,426.84
rmu,setup_slack_ns,-0.267266
rmu,synth_cells,44182
rmu,timed_endpoints,90467
rmu,wire_length_um,2.98937e+06
rmu_slice,bench_accept_rate_pct,100
rmu_slice,bench_cycles,4742
rmu_slice,bench_functional_cfg_reset_ack_ns,77.4
rmu_slice,bench_functional_clk_reset_ack_ns,87.4
rmu_slice,bench_functional_first_credit_cycles,38
rmu_slice,bench_late_read_cycles,302
rmu_slice,bench_late_read_cycles_ready_30,1095
rmu_slice,bench_late_run_first_cycles,107
rmu_slice,bench_late_run_step_cycles,8
rmu_slice,bench_late_write_cycles,307
rmu_slice,bench_link_outstanding_peak,1005
rmu_slice,bench_live_limit_reads_accepted,1026
rmu_slice,bench_live_limit_writes_accepted,1026
rmu_slice,bench_reads_beside_fenced_read_accepted_pct,99.8
rmu_slice,bench_reissue_after_rvalid_cycles,3
rmu_slice,bench_req_rate_pct,99.4
rmu_slice,bench_request_latency_cycles,8
rmu_slice,bench_response_latency_cycles,10
rmu_slice,bench_rsp_rate_pct,99.8
rmu_slice,bench_shuffled_burst_cycles,289
rmu_slice,bench_single_id_accept_rate_pct,100
rmu_slice,bench_single_id_link_outstanding_peak,999
rmu_slice,bench_single_id_req_rate_pct,98.9
rmu_slice,bench_single_id_rsp_rate_pct,98.7
rmu_slice,bench_single_id_tags_peak,1022
rmu_slice,bench_single_id_window_cycles,2000
rmu_slice,bench_slice_burst_cycles,339
rmu_slice,bench_tags_peak,1016
rmu_slice,bench_test_mode_cfg_reset_ack_ns,67.4
rmu_slice,bench_test_mode_clk_reset_ack_ns,67.4
rmu_slice,bench_test_mode_first_credit_cycles,36
rmu_slice,bench_window_cycles,2000
rmu_slice,bench_window_end_ns,3677
rmu_slice,bench_window_start_ns,1677
rmu_slice,bench_writes_beside_atomic_accepted_pct,99.8
rmu_slice,bench_writes_beside_fenced_write_accepted_pct,99.8
rmu_slice,cell_area_um2,10127
rmu_slice,core_area_um2,25270.2
rmu_slice,die_area_um2,25446.5
rmu_slice,excepted_endpoints,0
rmu_slice,exceptions,4
rmu_slice,hold_slack_ns,0.00756
rmu_slice,period_ns,1
rmu_slice,power_mw,43.9039
rmu_slice,setup_slack_ns,0.016757
rmu_slice,synth_cells,58175
rmu_slice,timed_endpoints,63172
rmu_slice,wire_length_um,586540
