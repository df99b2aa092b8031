name,figure,value
d2d_extender,bench_cycles,4064
d2d_extender,bench_rx_latency_cycles,12
d2d_extender,bench_rx_payload_bits_per_cycle,128
d2d_extender,bench_steady_end_ns,2887
d2d_extender,bench_steady_start_ns,2405
d2d_extender,bench_tx_latency_cycles,3
d2d_extender,bench_tx_payload_bits_per_cycle,128
d2d_extender,cell_area_um2,3079.78
d2d_extender,core_area_um2,138316
d2d_extender,die_area_um2,141134
d2d_extender,excepted_endpoints,40
d2d_extender,exceptions,6
d2d_extender,hold_slack_ns,0.010135
d2d_extender,max_delays_ns,0.943
d2d_extender,period_ns,0.943
d2d_extender,power_mw,303.728
d2d_extender,setup_slack_ns,0.100246
d2d_extender,synth_cells,12132
d2d_extender,timed_endpoints,23385
d2d_extender,wire_length_um,369859
d2d_extender_1150,bench_cycles,4064
d2d_extender_1150,bench_rx_latency_cycles,12
d2d_extender_1150,bench_rx_payload_bits_per_cycle,128
d2d_extender_1150,bench_steady_end_ns,2661
d2d_extender_1150,bench_steady_start_ns,2216
d2d_extender_1150,bench_tx_latency_cycles,3
d2d_extender_1150,bench_tx_payload_bits_per_cycle,128
d2d_extender_1150,cell_area_um2,3079.78
d2d_extender_1150,core_area_um2,138316
d2d_extender_1150,die_area_um2,141134
d2d_extender_1150,excepted_endpoints,40
d2d_extender_1150,exceptions,6
d2d_extender_1150,hold_slack_ns,0.010135
d2d_extender_1150,max_delays_ns,0.869
d2d_extender_1150,period_ns,0.869
d2d_extender_1150,power_mw,326.865
d2d_extender_1150,setup_slack_ns,0.026246
d2d_extender_1150,synth_cells,12132
d2d_extender_1150,timed_endpoints,23385
d2d_extender_1150,wire_length_um,369859
d2d_extender_eco,bench_cycles,4064
d2d_extender_eco,bench_rx_latency_cycles,12
d2d_extender_eco,bench_rx_payload_bits_per_cycle,128
d2d_extender_eco,bench_steady_end_ns,2887
d2d_extender_eco,bench_steady_start_ns,2405
d2d_extender_eco,bench_tx_latency_cycles,3
d2d_extender_eco,bench_tx_payload_bits_per_cycle,128
d2d_extender_eco,cell_area_um2,3079.78
d2d_extender_eco,core_area_um2,138316
d2d_extender_eco,die_area_um2,141134
d2d_extender_eco,excepted_endpoints,40
d2d_extender_eco,exceptions,6
d2d_extender_eco,hold_slack_ns,0.010135
d2d_extender_eco,max_delays_ns,0.943
d2d_extender_eco,period_ns,0.943
d2d_extender_eco,power_mw,303.94
d2d_extender_eco,setup_slack_ns,0.098879
d2d_extender_eco,synth_cells,12132
d2d_extender_eco,timed_endpoints,23385
d2d_extender_eco,wire_length_um,369859
d2d_extender_eco_1150,bench_cycles,4064
d2d_extender_eco_1150,bench_rx_latency_cycles,12
d2d_extender_eco_1150,bench_rx_payload_bits_per_cycle,128
d2d_extender_eco_1150,bench_steady_end_ns,2661
d2d_extender_eco_1150,bench_steady_start_ns,2216
d2d_extender_eco_1150,bench_tx_latency_cycles,3
d2d_extender_eco_1150,bench_tx_payload_bits_per_cycle,128
d2d_extender_eco_1150,cell_area_um2,3079.78
d2d_extender_eco_1150,core_area_um2,138316
d2d_extender_eco_1150,die_area_um2,141134
d2d_extender_eco_1150,excepted_endpoints,40
d2d_extender_eco_1150,exceptions,6
d2d_extender_eco_1150,hold_slack_ns,0.010135
d2d_extender_eco_1150,max_delays_ns,0.869
d2d_extender_eco_1150,period_ns,0.869
d2d_extender_eco_1150,power_mw,327.094
d2d_extender_eco_1150,setup_slack_ns,0.024879
d2d_extender_eco_1150,synth_cells,12132
d2d_extender_eco_1150,timed_endpoints,23385
d2d_extender_eco_1150,wire_length_um,369859
d2d_lane_group,bench_cycles,4064
d2d_lane_group,bench_rx_latency_cycles,12
d2d_lane_group,bench_rx_payload_bits_per_cycle,128
d2d_lane_group,bench_steady_end_ns,2887
d2d_lane_group,bench_steady_start_ns,2405
d2d_lane_group,bench_tx_latency_cycles,3
d2d_lane_group,bench_tx_payload_bits_per_cycle,128
d2d_lane_group,cell_area_um2,4079.29
d2d_lane_group,core_area_um2,8661.22
d2d_lane_group,die_area_um2,9069.93
d2d_lane_group,excepted_endpoints,1132
d2d_lane_group,exceptions,14
d2d_lane_group,hold_slack_ns,0.010167
d2d_lane_group,max_delays_ns,0.943
d2d_lane_group,period_ns,0.943
d2d_lane_group,power_mw,36.9803
d2d_lane_group,setup_slack_ns,0.079781
d2d_lane_group,synth_cells,20352
d2d_lane_group,timed_endpoints,28419
d2d_lane_group,wire_length_um,120881
d2d_lane_group_1150,bench_cycles,4064
d2d_lane_group_1150,bench_rx_latency_cycles,12
d2d_lane_group_1150,bench_rx_payload_bits_per_cycle,128
d2d_lane_group_1150,bench_steady_end_ns,2661
d2d_lane_group_1150,bench_steady_start_ns,2216
d2d_lane_group_1150,bench_tx_latency_cycles,3
d2d_lane_group_1150,bench_tx_payload_bits_per_cycle,128
d2d_lane_group_1150,cell_area_um2,4079.29
d2d_lane_group_1150,core_area_um2,8661.22
d2d_lane_group_1150,die_area_um2,9069.93
d2d_lane_group_1150,excepted_endpoints,1132
d2d_lane_group_1150,exceptions,14
d2d_lane_group_1150,hold_slack_ns,0.010167
d2d_lane_group_1150,max_delays_ns,0.869
d2d_lane_group_1150,period_ns,0.869
d2d_lane_group_1150,power_mw,39.7894
d2d_lane_group_1150,setup_slack_ns,0.005781
d2d_lane_group_1150,synth_cells,20352
d2d_lane_group_1150,timed_endpoints,28419
d2d_lane_group_1150,wire_length_um,120881
d2d_lane_group_eco,bench_cycles,4064
d2d_lane_group_eco,bench_rx_latency_cycles,12
d2d_lane_group_eco,bench_rx_payload_bits_per_cycle,128
d2d_lane_group_eco,bench_steady_end_ns,2887
d2d_lane_group_eco,bench_steady_start_ns,2405
d2d_lane_group_eco,bench_tx_latency_cycles,3
d2d_lane_group_eco,bench_tx_payload_bits_per_cycle,128
d2d_lane_group_eco,cell_area_um2,4094.46
d2d_lane_group_eco,core_area_um2,8661.22
d2d_lane_group_eco,die_area_um2,9069.93
d2d_lane_group_eco,excepted_endpoints,1132
d2d_lane_group_eco,exceptions,14
d2d_lane_group_eco,hold_slack_ns,0.010223
d2d_lane_group_eco,max_delays_ns,0.943
d2d_lane_group_eco,period_ns,0.943
d2d_lane_group_eco,power_mw,37.0067
d2d_lane_group_eco,setup_slack_ns,0.078992
d2d_lane_group_eco,synth_cells,20437
d2d_lane_group_eco,timed_endpoints,28427
d2d_lane_group_eco,wire_length_um,122876
d2d_lane_group_eco_1150,bench_cycles,4064
d2d_lane_group_eco_1150,bench_rx_latency_cycles,12
d2d_lane_group_eco_1150,bench_rx_payload_bits_per_cycle,128
d2d_lane_group_eco_1150,bench_steady_end_ns,2661
d2d_lane_group_eco_1150,bench_steady_start_ns,2216
d2d_lane_group_eco_1150,bench_tx_latency_cycles,3
d2d_lane_group_eco_1150,bench_tx_payload_bits_per_cycle,128
d2d_lane_group_eco_1150,cell_area_um2,4094.46
d2d_lane_group_eco_1150,core_area_um2,8661.22
d2d_lane_group_eco_1150,die_area_um2,9069.93
d2d_lane_group_eco_1150,excepted_endpoints,1132
d2d_lane_group_eco_1150,exceptions,14
d2d_lane_group_eco_1150,hold_slack_ns,0.010223
d2d_lane_group_eco_1150,max_delays_ns,0.869
d2d_lane_group_eco_1150,period_ns,0.869
d2d_lane_group_eco_1150,power_mw,39.818
d2d_lane_group_eco_1150,setup_slack_ns,0.004992
d2d_lane_group_eco_1150,synth_cells,20437
d2d_lane_group_eco_1150,timed_endpoints,28427
d2d_lane_group_eco_1150,wire_length_um,122876
