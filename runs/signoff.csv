name,figure,value
vrd_cluster,bench_ack_after_set,379
vrd_cluster,bench_ack_before_set,10
vrd_cluster,bench_ack_order_open,10
vrd_cluster,bench_ack_to_offer_cycles,7
vrd_cluster,bench_axi_error_pair_cycles,12
vrd_cluster,bench_axi_errors,56
vrd_cluster,bench_core_event_interval,4
vrd_cluster,bench_event_rate_pct,100
vrd_cluster,bench_idle_end_ns,6306
vrd_cluster,bench_idle_start_ns,4973
vrd_cluster,bench_nonresident_rate_pct,20
vrd_cluster,bench_release_to_offer_cycles,4
vrd_cluster,bench_resident_rate_pct,100
vrd_cluster,bench_switch_cycles,80
vrd_cluster,bench_workload_end_ns,13890
vrd_cluster,bench_workload_start_ns,6668
vrd_cluster,cell_area_um2,2026.2
vrd_cluster,core_area_um2,170010
vrd_cluster,die_area_um2,170667
vrd_cluster,excepted_endpoints,388
vrd_cluster,exceptions,12
vrd_cluster,hold_slack_ns,0.0029
vrd_cluster,max_delays_ns,1
vrd_cluster,period_ns,1.111
vrd_cluster,power_mw,52.2857
vrd_cluster,setup_slack_ns,0.006782
vrd_cluster,synth_cells,9861
vrd_cluster,timed_endpoints,15830
vrd_cluster,wire_length_um,197902
vrd_engine,bench_ack_after_set,379
vrd_engine,bench_ack_before_set,10
vrd_engine,bench_ack_order_open,10
vrd_engine,bench_ack_to_offer_cycles,7
vrd_engine,bench_axi_error_pair_cycles,12
vrd_engine,bench_axi_errors,56
vrd_engine,bench_core_event_interval,4
vrd_engine,bench_event_rate_pct,100
vrd_engine,bench_idle_end_ns,6306
vrd_engine,bench_idle_start_ns,4973
vrd_engine,bench_nonresident_rate_pct,20
vrd_engine,bench_release_to_offer_cycles,4
vrd_engine,bench_resident_rate_pct,100
vrd_engine,bench_switch_cycles,80
vrd_engine,bench_workload_end_ns,13890
vrd_engine,bench_workload_start_ns,6668
vrd_engine,cell_area_um2,5746.49
vrd_engine,core_area_um2,14472.7
vrd_engine,die_area_um2,14644.4
vrd_engine,excepted_endpoints,0
vrd_engine,exceptions,2
vrd_engine,hold_slack_ns,0.005145
vrd_engine,period_ns,1.111
vrd_engine,power_mw,7.71611
vrd_engine,setup_slack_ns,0.013486
vrd_engine,synth_cells,38033
vrd_engine,timed_endpoints,26440
vrd_engine,wire_length_um,409312
vrd_engine-final,bench_ack_after_set,382
vrd_engine-final,bench_ack_before_set,10
vrd_engine-final,bench_ack_order_open,10
vrd_engine-final,bench_ack_to_offer_cycles,6
vrd_engine-final,bench_axi_error_pair_cycles,13
vrd_engine-final,bench_axi_errors,58
vrd_engine-final,bench_core_event_interval,4
vrd_engine-final,bench_event_rate_pct,100
vrd_engine-final,bench_idle_end_ns,6326
vrd_engine-final,bench_idle_start_ns,4993
vrd_engine-final,bench_nonresident_rate_pct,20
vrd_engine-final,bench_release_to_offer_cycles,7
vrd_engine-final,bench_resident_rate_pct,100
vrd_engine-final,bench_sgi_ack_to_offer_cycles,6
vrd_engine-final,bench_sgi_core_event_interval,4
vrd_engine-final,bench_sgi_event_rate_pct,100
vrd_engine-final,bench_sgi_event_to_offer_cycles,7
vrd_engine-final,bench_switch_cycles,81
vrd_engine-final,bench_workload_end_ns,17959
vrd_engine-final,bench_workload_start_ns,10738
vrd_engine-final,cell_area_um2,7334.37
vrd_engine-final,core_area_um2,14472.7
vrd_engine-final,die_area_um2,14644.4
vrd_engine-final,excepted_endpoints,0
vrd_engine-final,exceptions,2
vrd_engine-final,hold_slack_ns,0.005987
vrd_engine-final,period_ns,1.111
vrd_engine-final,power_mw,7.47539
vrd_engine-final,setup_slack_ns,0.00409
vrd_engine-final,synth_cells,49675
vrd_engine-final,timed_endpoints,30490
vrd_engine-final,wire_length_um,485175
vrd_quad,bench_ack_after_set,379
vrd_quad,bench_ack_before_set,10
vrd_quad,bench_ack_order_open,10
vrd_quad,bench_ack_to_offer_cycles,7
vrd_quad,bench_axi_error_pair_cycles,12
vrd_quad,bench_axi_errors,56
vrd_quad,bench_core_event_interval,4
vrd_quad,bench_event_rate_pct,100
vrd_quad,bench_idle_end_ns,6306
vrd_quad,bench_idle_start_ns,4973
vrd_quad,bench_nonresident_rate_pct,21
vrd_quad,bench_release_to_offer_cycles,6
vrd_quad,bench_resident_rate_pct,100
vrd_quad,bench_switch_cycles,79
vrd_quad,bench_workload_end_ns,13890
vrd_quad,bench_workload_start_ns,6668
vrd_quad,cell_area_um2,8290.92
vrd_quad,core_area_um2,29047.8
vrd_quad,die_area_um2,29281.3
vrd_quad,excepted_endpoints,0
vrd_quad,exceptions,2
vrd_quad,hold_slack_ns,0.003356
vrd_quad,period_ns,1.111
vrd_quad,power_mw,10.686
vrd_quad,setup_slack_ns,0.002806
vrd_quad,synth_cells,55346
vrd_quad,timed_endpoints,29514
vrd_quad,wire_length_um,683503
vrd_quad-final,bench_ack_after_set,382
vrd_quad-final,bench_ack_before_set,10
vrd_quad-final,bench_ack_order_open,10
vrd_quad-final,bench_ack_to_offer_cycles,6
vrd_quad-final,bench_axi_error_pair_cycles,13
vrd_quad-final,bench_axi_errors,58
vrd_quad-final,bench_core_event_interval,4
vrd_quad-final,bench_event_rate_pct,100
vrd_quad-final,bench_idle_end_ns,6326
vrd_quad-final,bench_idle_start_ns,4993
vrd_quad-final,bench_nonresident_rate_pct,20
vrd_quad-final,bench_release_to_offer_cycles,3
vrd_quad-final,bench_resident_rate_pct,100
vrd_quad-final,bench_sgi_ack_to_offer_cycles,6
vrd_quad-final,bench_sgi_core_event_interval,4
vrd_quad-final,bench_sgi_event_rate_pct,100
vrd_quad-final,bench_sgi_event_to_offer_cycles,7
vrd_quad-final,bench_switch_cycles,84
vrd_quad-final,bench_workload_end_ns,17959
vrd_quad-final,bench_workload_start_ns,10738
vrd_quad-final,cell_area_um2,9389.11
vrd_quad-final,core_area_um2,29047.8
vrd_quad-final,die_area_um2,29281.3
vrd_quad-final,excepted_endpoints,0
vrd_quad-final,exceptions,2
vrd_quad-final,hold_slack_ns,-0.001638
vrd_quad-final,period_ns,1.111
vrd_quad-final,power_mw,10.6666
vrd_quad-final,setup_slack_ns,-0.018518
vrd_quad-final,synth_cells,65008
vrd_quad-final,timed_endpoints,32564
vrd_quad-final,wire_length_um,767188
