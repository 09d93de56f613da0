name,figure,value
gomphrena_rbf,bench_latency_cycles,32
gomphrena_rbf,bench_output_interval_cycles,8
gomphrena_rbf,bench_transmit_interval_cycles,9.417
gomphrena_rbf,cell_area_um2,309861
gomphrena_rbf,core_area_um2,7.64319e+06
gomphrena_rbf,die_area_um2,7.67536e+06
gomphrena_rbf,excepted_endpoints,8
gomphrena_rbf,exceptions,9
gomphrena_rbf,hold_slack_ns,0.125911
gomphrena_rbf,max_delays_ns,65.5318
gomphrena_rbf,period_ns,8.5106
gomphrena_rbf,power_mw,179.441
gomphrena_rbf,setup_slack_ns,0.791045
gomphrena_rbf,synth_cells,12799
gomphrena_rbf,timed_endpoints,12223
gomphrena_rbf,wire_length_um,1.4615e+06
gomphrena_rbf_deep,bench_latency_cycles,28
gomphrena_rbf_deep,bench_output_interval_cycles,4
gomphrena_rbf_deep,bench_transmit_interval_cycles,5.062
gomphrena_rbf_deep,cell_area_um2,321138
gomphrena_rbf_deep,core_area_um2,1.13381e+07
gomphrena_rbf_deep,die_area_um2,1.13772e+07
gomphrena_rbf_deep,excepted_endpoints,8
gomphrena_rbf_deep,exceptions,9
gomphrena_rbf_deep,hold_slack_ns,0.125232
gomphrena_rbf_deep,max_delays_ns,65.5318
gomphrena_rbf_deep,period_ns,8.5106
gomphrena_rbf_deep,power_mw,261.999
gomphrena_rbf_deep,setup_slack_ns,0.481196
gomphrena_rbf_deep,synth_cells,12917
gomphrena_rbf_deep,timed_endpoints,12327
gomphrena_rbf_deep,wire_length_um,1.52489e+06
gomphrena_rbf_floor_status,bench_latency_cycles,28
gomphrena_rbf_floor_status,bench_output_interval_cycles,4
gomphrena_rbf_floor_status,bench_transmit_interval_cycles,5.062
gomphrena_rbf_floor_status,cell_area_um2,322116
gomphrena_rbf_floor_status,core_area_um2,8.5187e+06
gomphrena_rbf_floor_status,die_area_um2,8.55255e+06
gomphrena_rbf_floor_status,excepted_endpoints,8
gomphrena_rbf_floor_status,exceptions,9
gomphrena_rbf_floor_status,hold_slack_ns,0.12827
gomphrena_rbf_floor_status,max_delays_ns,65.5318
gomphrena_rbf_floor_status,period_ns,8.5106
gomphrena_rbf_floor_status,power_mw,287.119
gomphrena_rbf_floor_status,setup_slack_ns,0.12455
gomphrena_rbf_floor_status,synth_cells,12946
gomphrena_rbf_floor_status,timed_endpoints,12327
gomphrena_rbf_floor_status,wire_length_um,1.56661e+06
gomphrena_rbf_gain_floor,bench_latency_cycles,32
gomphrena_rbf_gain_floor,bench_output_interval_cycles,8
gomphrena_rbf_gain_floor,bench_transmit_interval_cycles,9.417
gomphrena_rbf_gain_floor,cell_area_um2,313993
gomphrena_rbf_gain_floor,core_area_um2,7.64319e+06
gomphrena_rbf_gain_floor,die_area_um2,7.67536e+06
gomphrena_rbf_gain_floor,excepted_endpoints,8
gomphrena_rbf_gain_floor,exceptions,9
gomphrena_rbf_gain_floor,hold_slack_ns,0.152506
gomphrena_rbf_gain_floor,max_delays_ns,65.5318
gomphrena_rbf_gain_floor,period_ns,8.5106
gomphrena_rbf_gain_floor,power_mw,179.614
gomphrena_rbf_gain_floor,setup_slack_ns,0.367558
gomphrena_rbf_gain_floor,synth_cells,12924
gomphrena_rbf_gain_floor,timed_endpoints,12319
gomphrena_rbf_gain_floor,wire_length_um,1.49143e+06
gomphrena_rbf_lanes4,bench_latency_cycles,28
gomphrena_rbf_lanes4,bench_output_interval_cycles,4
gomphrena_rbf_lanes4,bench_transmit_interval_cycles,5.062
gomphrena_rbf_lanes4,cell_area_um2,322116
gomphrena_rbf_lanes4,core_area_um2,8.5187e+06
gomphrena_rbf_lanes4,die_area_um2,8.55255e+06
gomphrena_rbf_lanes4,excepted_endpoints,8
gomphrena_rbf_lanes4,exceptions,9
gomphrena_rbf_lanes4,hold_slack_ns,0.135617
gomphrena_rbf_lanes4,max_delays_ns,65.5318
gomphrena_rbf_lanes4,period_ns,8.5106
gomphrena_rbf_lanes4,power_mw,287.094
gomphrena_rbf_lanes4,setup_slack_ns,0.528654
gomphrena_rbf_lanes4,synth_cells,12858
gomphrena_rbf_lanes4,timed_endpoints,12319
gomphrena_rbf_lanes4,wire_length_um,1.55579e+06
gomphrena_rbf_low_power,bench_latency_cycles,28
gomphrena_rbf_low_power,bench_output_interval_cycles,4
gomphrena_rbf_low_power,bench_transmit_interval_cycles,5.062
gomphrena_rbf_low_power,cell_area_um2,320632
gomphrena_rbf_low_power,core_area_um2,8.5187e+06
gomphrena_rbf_low_power,die_area_um2,8.55255e+06
gomphrena_rbf_low_power,excepted_endpoints,8
gomphrena_rbf_low_power,exceptions,9
gomphrena_rbf_low_power,hold_slack_ns,0.139283
gomphrena_rbf_low_power,max_delays_ns,65.5318
gomphrena_rbf_low_power,period_ns,8.5106
gomphrena_rbf_low_power,power_mw,244.844
gomphrena_rbf_low_power,setup_slack_ns,0.375152
gomphrena_rbf_low_power,synth_cells,12999
gomphrena_rbf_low_power,timed_endpoints,12343
gomphrena_rbf_low_power,wire_length_um,1.44953e+06
rbf_partition,bench_latency_cycles,32
rbf_partition,bench_output_interval_cycles,8
rbf_partition,bench_transmit_interval_cycles,9.417
rbf_partition,cell_area_um2,592748
rbf_partition,core_area_um2,1.72503e+06
rbf_partition,die_area_um2,1.73921e+06
rbf_partition,excepted_endpoints,0
rbf_partition,exceptions,4
rbf_partition,hold_slack_ns,0.076503
rbf_partition,period_ns,8.5106
rbf_partition,power_mw,43.1352
rbf_partition,setup_slack_ns,0.45858
rbf_partition,synth_cells,29253
rbf_partition,timed_endpoints,19120
rbf_partition,wire_length_um,1.72989e+06
rbf_partition_deep,bench_latency_cycles,28
rbf_partition_deep,bench_output_interval_cycles,4
rbf_partition_deep,bench_transmit_interval_cycles,5.062
rbf_partition_deep,cell_area_um2,733816
rbf_partition_deep,core_area_um2,2.59938e+06
rbf_partition_deep,die_area_um2,2.61679e+06
rbf_partition_deep,excepted_endpoints,0
rbf_partition_deep,exceptions,4
rbf_partition_deep,hold_slack_ns,0.089823
rbf_partition_deep,period_ns,8.5106
rbf_partition_deep,power_mw,63.0067
rbf_partition_deep,setup_slack_ns,0.537375
rbf_partition_deep,synth_cells,37266
rbf_partition_deep,timed_endpoints,22190
rbf_partition_deep,wire_length_um,2.13935e+06
rbf_partition_lanes4,bench_latency_cycles,28
rbf_partition_lanes4,bench_output_interval_cycles,4
rbf_partition_lanes4,bench_transmit_interval_cycles,5.062
rbf_partition_lanes4,cell_area_um2,718860
rbf_partition_lanes4,core_area_um2,1.92638e+06
rbf_partition_lanes4,die_area_um2,1.94137e+06
rbf_partition_lanes4,excepted_endpoints,0
rbf_partition_lanes4,exceptions,4
rbf_partition_lanes4,hold_slack_ns,0.124199
rbf_partition_lanes4,period_ns,8.5106
rbf_partition_lanes4,power_mw,69.2645
rbf_partition_lanes4,setup_slack_ns,0.558041
rbf_partition_lanes4,synth_cells,37247
rbf_partition_lanes4,timed_endpoints,21334
rbf_partition_lanes4,wire_length_um,2.25784e+06
rbf_partition_low_power,bench_latency_cycles,28
rbf_partition_low_power,bench_output_interval_cycles,4
rbf_partition_low_power,bench_transmit_interval_cycles,5.062
rbf_partition_low_power,cell_area_um2,739402
rbf_partition_low_power,core_area_um2,1.92638e+06
rbf_partition_low_power,die_area_um2,1.94137e+06
rbf_partition_low_power,excepted_endpoints,0
rbf_partition_low_power,exceptions,4
rbf_partition_low_power,hold_slack_ns,0.08838
rbf_partition_low_power,period_ns,8.5106
rbf_partition_low_power,power_mw,58.8862
rbf_partition_low_power,setup_slack_ns,0.370097
rbf_partition_low_power,synth_cells,37527
rbf_partition_low_power,timed_endpoints,22414
rbf_partition_low_power,wire_length_um,2.23617e+06
