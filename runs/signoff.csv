name,figure,value
gomphrena_rbf,bench_latency_cycles,32
gomphrena_rbf,bench_output_interval_cycles,8
gomphrena_rbf,bench_transmit_interval_cycles,9.417
gomphrena_rbf,cell_area_um2,309558
gomphrena_rbf,core_area_um2,7.64319e+06
gomphrena_rbf,die_area_um2,7.67536e+06
gomphrena_rbf,excepted_endpoints,8
gomphrena_rbf,exceptions,9
gomphrena_rbf,hold_slack_ns,0.142203
gomphrena_rbf,max_delays_ns,65.5318
gomphrena_rbf,period_ns,8.5106
gomphrena_rbf,power_mw,180.611
gomphrena_rbf,setup_slack_ns,0.630354
gomphrena_rbf,synth_cells,12697
gomphrena_rbf,timed_endpoints,12155
gomphrena_rbf,wire_length_um,1.41228e+06
gomphrena_rbf_deep,bench_latency_cycles,28
gomphrena_rbf_deep,bench_output_interval_cycles,4
gomphrena_rbf_deep,bench_transmit_interval_cycles,5.062
gomphrena_rbf_deep,cell_area_um2,317161
gomphrena_rbf_deep,core_area_um2,1.13381e+07
gomphrena_rbf_deep,die_area_um2,1.13772e+07
gomphrena_rbf_deep,excepted_endpoints,8
gomphrena_rbf_deep,exceptions,9
gomphrena_rbf_deep,hold_slack_ns,0.13916
gomphrena_rbf_deep,max_delays_ns,65.5318
gomphrena_rbf_deep,period_ns,8.5106
gomphrena_rbf_deep,power_mw,260.609
gomphrena_rbf_deep,setup_slack_ns,0.764063
gomphrena_rbf_deep,synth_cells,12831
gomphrena_rbf_deep,timed_endpoints,12259
gomphrena_rbf_deep,wire_length_um,1.4861e+06
gomphrena_rbf_floor_status,bench_latency_cycles,28
gomphrena_rbf_floor_status,bench_output_interval_cycles,4
gomphrena_rbf_floor_status,bench_transmit_interval_cycles,5.062
gomphrena_rbf_floor_status,cell_area_um2,319534
gomphrena_rbf_floor_status,core_area_um2,8.5187e+06
gomphrena_rbf_floor_status,die_area_um2,8.55255e+06
gomphrena_rbf_floor_status,excepted_endpoints,8
gomphrena_rbf_floor_status,exceptions,9
gomphrena_rbf_floor_status,hold_slack_ns,0.106186
gomphrena_rbf_floor_status,max_delays_ns,65.5318
gomphrena_rbf_floor_status,period_ns,8.5106
gomphrena_rbf_floor_status,power_mw,283.898
gomphrena_rbf_floor_status,setup_slack_ns,0.904462
gomphrena_rbf_floor_status,synth_cells,12870
gomphrena_rbf_floor_status,timed_endpoints,12259
gomphrena_rbf_floor_status,wire_length_um,1.54669e+06
gomphrena_rbf_gain_floor,bench_latency_cycles,32
gomphrena_rbf_gain_floor,bench_output_interval_cycles,8
gomphrena_rbf_gain_floor,bench_transmit_interval_cycles,9.417
gomphrena_rbf_gain_floor,cell_area_um2,313628
gomphrena_rbf_gain_floor,core_area_um2,7.64319e+06
gomphrena_rbf_gain_floor,die_area_um2,7.67536e+06
gomphrena_rbf_gain_floor,excepted_endpoints,10
gomphrena_rbf_gain_floor,exceptions,9
gomphrena_rbf_gain_floor,hold_slack_ns,0.142203
gomphrena_rbf_gain_floor,max_delays_ns,65.5318
gomphrena_rbf_gain_floor,period_ns,8.5106
gomphrena_rbf_gain_floor,power_mw,180.753
gomphrena_rbf_gain_floor,setup_slack_ns,0.323859
gomphrena_rbf_gain_floor,synth_cells,12863
gomphrena_rbf_gain_floor,timed_endpoints,12252
gomphrena_rbf_gain_floor,wire_length_um,1.43745e+06
gomphrena_rbf_lanes4,bench_latency_cycles,28
gomphrena_rbf_lanes4,bench_output_interval_cycles,4
gomphrena_rbf_lanes4,bench_transmit_interval_cycles,5.062
gomphrena_rbf_lanes4,cell_area_um2,319534
gomphrena_rbf_lanes4,core_area_um2,8.5187e+06
gomphrena_rbf_lanes4,die_area_um2,8.55255e+06
gomphrena_rbf_lanes4,excepted_endpoints,8
gomphrena_rbf_lanes4,exceptions,9
gomphrena_rbf_lanes4,hold_slack_ns,0.106255
gomphrena_rbf_lanes4,max_delays_ns,65.5318
gomphrena_rbf_lanes4,period_ns,8.5106
gomphrena_rbf_lanes4,power_mw,283.88
gomphrena_rbf_lanes4,setup_slack_ns,0.904462
gomphrena_rbf_lanes4,synth_cells,12845
gomphrena_rbf_lanes4,timed_endpoints,12251
gomphrena_rbf_lanes4,wire_length_um,1.54026e+06
gomphrena_rbf_low_power,bench_latency_cycles,28
gomphrena_rbf_low_power,bench_output_interval_cycles,4
gomphrena_rbf_low_power,bench_transmit_interval_cycles,5.062
gomphrena_rbf_low_power,cell_area_um2,315804
gomphrena_rbf_low_power,core_area_um2,8.5187e+06
gomphrena_rbf_low_power,die_area_um2,8.55255e+06
gomphrena_rbf_low_power,excepted_endpoints,8
gomphrena_rbf_low_power,exceptions,9
gomphrena_rbf_low_power,hold_slack_ns,0.13497
gomphrena_rbf_low_power,max_delays_ns,65.5318
gomphrena_rbf_low_power,period_ns,8.5106
gomphrena_rbf_low_power,power_mw,242.619
gomphrena_rbf_low_power,setup_slack_ns,0.407017
gomphrena_rbf_low_power,synth_cells,12953
gomphrena_rbf_low_power,timed_endpoints,12275
gomphrena_rbf_low_power,wire_length_um,1.5053e+06
rbf_partition,bench_latency_cycles,32
rbf_partition,bench_output_interval_cycles,8
rbf_partition,bench_transmit_interval_cycles,9.417
rbf_partition,cell_area_um2,593151
rbf_partition,core_area_um2,1.72503e+06
rbf_partition,die_area_um2,1.73921e+06
rbf_partition,excepted_endpoints,0
rbf_partition,exceptions,4
rbf_partition,hold_slack_ns,0.119064
rbf_partition,period_ns,8.5106
rbf_partition,power_mw,43.4444
rbf_partition,setup_slack_ns,0.451283
rbf_partition,synth_cells,29410
rbf_partition,timed_endpoints,18992
rbf_partition,wire_length_um,1.704e+06
rbf_partition_deep,bench_latency_cycles,28
rbf_partition_deep,bench_output_interval_cycles,4
rbf_partition_deep,bench_transmit_interval_cycles,5.062
rbf_partition_deep,cell_area_um2,731513
rbf_partition_deep,core_area_um2,2.59938e+06
rbf_partition_deep,die_area_um2,2.61679e+06
rbf_partition_deep,excepted_endpoints,0
rbf_partition_deep,exceptions,4
rbf_partition_deep,hold_slack_ns,0.106241
rbf_partition_deep,period_ns,8.5106
rbf_partition_deep,power_mw,62.6893
rbf_partition_deep,setup_slack_ns,0.538148
rbf_partition_deep,synth_cells,37092
rbf_partition_deep,timed_endpoints,22062
rbf_partition_deep,wire_length_um,2.10449e+06
rbf_partition_lanes4,bench_latency_cycles,28
rbf_partition_lanes4,bench_output_interval_cycles,4
rbf_partition_lanes4,bench_transmit_interval_cycles,5.062
rbf_partition_lanes4,cell_area_um2,712219
rbf_partition_lanes4,core_area_um2,1.92638e+06
rbf_partition_lanes4,die_area_um2,1.94137e+06
rbf_partition_lanes4,excepted_endpoints,0
rbf_partition_lanes4,exceptions,4
rbf_partition_lanes4,hold_slack_ns,0.106971
rbf_partition_lanes4,period_ns,8.5106
rbf_partition_lanes4,power_mw,68.492
rbf_partition_lanes4,setup_slack_ns,0.619212
rbf_partition_lanes4,synth_cells,36651
rbf_partition_lanes4,timed_endpoints,21206
rbf_partition_lanes4,wire_length_um,2.25142e+06
rbf_partition_low_power,bench_latency_cycles,28
rbf_partition_low_power,bench_output_interval_cycles,4
rbf_partition_low_power,bench_transmit_interval_cycles,5.062
rbf_partition_low_power,cell_area_um2,734899
rbf_partition_low_power,core_area_um2,1.92638e+06
rbf_partition_low_power,die_area_um2,1.94137e+06
rbf_partition_low_power,excepted_endpoints,0
rbf_partition_low_power,exceptions,4
rbf_partition_low_power,hold_slack_ns,0.136181
rbf_partition_low_power,period_ns,8.5106
rbf_partition_low_power,power_mw,58.3193
rbf_partition_low_power,setup_slack_ns,0.387468
rbf_partition_low_power,synth_cells,37367
rbf_partition_low_power,timed_endpoints,22286
rbf_partition_low_power,wire_length_um,2.19797e+06
