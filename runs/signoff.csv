name,figure,value
ctc_slice-1125,bench_four_port_gbps,128
ctc_slice-1125,bench_hit_latency_cycles,9
ctc_slice-1125,bench_one_port_gbps,128
ctc_slice-1125,bench_slice_gbps,127.6
ctc_slice-1125,cell_area_um2,4732.64
ctc_slice-1125,core_area_um2,8048.16
ctc_slice-1125,die_area_um2,12611.1
ctc_slice-1125,excepted_endpoints,0
ctc_slice-1125,exceptions,1
ctc_slice-1125,hold_slack_ns,0.00939
ctc_slice-1125,period_ns,0.888
ctc_slice-1125,power_mw,41.8608
ctc_slice-1125,setup_slack_ns,0.040683
ctc_slice-1125,synth_cells,25470
ctc_slice-1125,timed_endpoints,26204
ctc_slice-1125,wire_length_um,248801
ctc_slice-base,bench_four_port_gbps,128
ctc_slice-base,bench_hit_latency_cycles,9
ctc_slice-base,bench_one_port_gbps,128
ctc_slice-base,bench_slice_gbps,127.44
ctc_slice-base,cell_area_um2,4611.9
ctc_slice-base,core_area_um2,8048.16
ctc_slice-base,die_area_um2,12611.1
ctc_slice-base,excepted_endpoints,0
ctc_slice-base,exceptions,1
ctc_slice-base,hold_slack_ns,0.009112
ctc_slice-base,period_ns,1
ctc_slice-base,power_mw,37.1125
ctc_slice-base,setup_slack_ns,0.05549
ctc_slice-base,synth_cells,25089
ctc_slice-base,timed_endpoints,26008
ctc_slice-base,wire_length_um,248642
ctc_slice-fastclear,bench_clear_busy_cycles,900
ctc_slice-fastclear,bench_clear_cached_busy_cycles,540
ctc_slice-fastclear,bench_clear_cached_lines_per_cycle_per_slice,7.59
ctc_slice-fastclear,bench_clear_hit_latency_max_cycles,55
ctc_slice-fastclear,bench_clear_hit_latency_mean_cycles,30.1
ctc_slice-fastclear,bench_clear_lines_per_cycle_per_slice,4.55
ctc_slice-fastclear,bench_clear_slice0_gbps,54.89
ctc_slice-fastclear,bench_clear_slice1_gbps,55.59
ctc_slice-fastclear,bench_clear_slice2_gbps,55.59
ctc_slice-fastclear,bench_clear_slice3_gbps,55.01
ctc_slice-fastclear,bench_clear_slice_gbps,54.89
ctc_slice-fastclear,bench_clear_traffic_busy_cycles,1200
ctc_slice-fastclear,bench_clear_traffic_lines_per_cycle_per_slice,3.41
ctc_slice-fastclear,bench_four_port_gbps,128
ctc_slice-fastclear,bench_hit_latency_cycles,9
ctc_slice-fastclear,bench_one_port_gbps,128
ctc_slice-fastclear,bench_slice_gbps,127.44
ctc_slice-fastclear,cell_area_um2,4687.51
ctc_slice-fastclear,core_area_um2,8048.16
ctc_slice-fastclear,die_area_um2,12611.1
ctc_slice-fastclear,excepted_endpoints,0
ctc_slice-fastclear,exceptions,1
ctc_slice-fastclear,hold_slack_ns,0.010277
ctc_slice-fastclear,period_ns,1
ctc_slice-fastclear,power_mw,37.4832
ctc_slice-fastclear,setup_slack_ns,0.051113
ctc_slice-fastclear,synth_cells,25322
ctc_slice-fastclear,timed_endpoints,26204
ctc_slice-fastclear,wire_length_um,231041
ctc_top-1125,bench_four_port_gbps,128
ctc_top-1125,bench_hit_latency_cycles,9
ctc_top-1125,bench_one_port_gbps,128
ctc_top-1125,bench_slice_gbps,127.6
ctc_top-1125,cell_area_um2,6066.14
ctc_top-1125,core_area_um2,132694
ctc_top-1125,die_area_um2,134369
ctc_top-1125,excepted_endpoints,1644
ctc_top-1125,exceptions,9
ctc_top-1125,hold_slack_ns,0.00743
ctc_top-1125,max_delays_ns,0.888
ctc_top-1125,period_ns,0.888
ctc_top-1125,power_mw,209.156
ctc_top-1125,setup_slack_ns,0.016613
ctc_top-1125,slice_gbps_at_clock,143.694
ctc_top-1125,synth_cells,29638
ctc_top-1125,timed_endpoints,36632
ctc_top-1125,wire_length_um,391426
ctc_top-base,bench_four_port_gbps,128
ctc_top-base,bench_hit_latency_cycles,9
ctc_top-base,bench_one_port_gbps,128
ctc_top-base,bench_slice_gbps,127.44
ctc_top-base,cell_area_um2,5356.05
ctc_top-base,core_area_um2,132694
ctc_top-base,die_area_um2,134369
ctc_top-base,excepted_endpoints,1428
ctc_top-base,exceptions,9
ctc_top-base,hold_slack_ns,0.008797
ctc_top-base,max_delays_ns,1
ctc_top-base,period_ns,1
ctc_top-base,power_mw,184.417
ctc_top-base,setup_slack_ns,0.047528
ctc_top-base,synth_cells,25209
ctc_top-base,timed_endpoints,33958
ctc_top-base,wire_length_um,358665
ctc_top-base_regs,bench_four_port_gbps,128
ctc_top-base_regs,bench_hit_latency_cycles,9
ctc_top-base_regs,bench_one_port_gbps,128
ctc_top-base_regs,bench_slice_gbps,127.44
ctc_top-base_regs,cell_area_um2,5360.93
ctc_top-base_regs,core_area_um2,132694
ctc_top-base_regs,die_area_um2,134369
ctc_top-base_regs,excepted_endpoints,1430
ctc_top-base_regs,exceptions,9
ctc_top-base_regs,hold_slack_ns,0.00881
ctc_top-base_regs,max_delays_ns,1
ctc_top-base_regs,period_ns,1
ctc_top-base_regs,power_mw,184.419
ctc_top-base_regs,setup_slack_ns,0.046976
ctc_top-base_regs,synth_cells,25231
ctc_top-base_regs,timed_endpoints,33962
ctc_top-base_regs,wire_length_um,359871
ctc_top-eco,bench_clear_busy_cycles,880
ctc_top-eco,bench_clear_cached_busy_cycles,560
ctc_top-eco,bench_clear_cached_lines_per_cycle_per_slice,7.31
ctc_top-eco,bench_clear_hit_latency_max_cycles,49
ctc_top-eco,bench_clear_hit_latency_mean_cycles,30.73
ctc_top-eco,bench_clear_lines_per_cycle_per_slice,4.65
ctc_top-eco,bench_clear_slice0_gbps,56.61
ctc_top-eco,bench_clear_slice1_gbps,55.88
ctc_top-eco,bench_clear_slice2_gbps,56
ctc_top-eco,bench_clear_slice3_gbps,56
ctc_top-eco,bench_clear_slice_gbps,55.88
ctc_top-eco,bench_clear_traffic_busy_cycles,1200
ctc_top-eco,bench_clear_traffic_lines_per_cycle_per_slice,3.41
ctc_top-eco,bench_four_port_gbps,128
ctc_top-eco,bench_hit_latency_cycles,9
ctc_top-eco,bench_one_port_gbps,128
ctc_top-eco,bench_slice_gbps,127.46
ctc_top-eco,cell_area_um2,6065.79
ctc_top-eco,core_area_um2,132694
ctc_top-eco,die_area_um2,134369
ctc_top-eco,excepted_endpoints,1644
ctc_top-eco,exceptions,9
ctc_top-eco,hold_slack_ns,0.008234
ctc_top-eco,max_delays_ns,1
ctc_top-eco,period_ns,1
ctc_top-eco,power_mw,187.277
ctc_top-eco,setup_slack_ns,0.06794
ctc_top-eco,synth_cells,28909
ctc_top-eco,timed_endpoints,36632
ctc_top-eco,wire_length_um,386157
ctc_top-eco_regs,bench_clear_busy_cycles,880
ctc_top-eco_regs,bench_clear_cached_busy_cycles,560
ctc_top-eco_regs,bench_clear_cached_lines_per_cycle_per_slice,7.31
ctc_top-eco_regs,bench_clear_hit_latency_max_cycles,49
ctc_top-eco_regs,bench_clear_hit_latency_mean_cycles,30.73
ctc_top-eco_regs,bench_clear_lines_per_cycle_per_slice,4.65
ctc_top-eco_regs,bench_clear_slice0_gbps,56.61
ctc_top-eco_regs,bench_clear_slice1_gbps,55.88
ctc_top-eco_regs,bench_clear_slice2_gbps,56
ctc_top-eco_regs,bench_clear_slice3_gbps,56
ctc_top-eco_regs,bench_clear_slice_gbps,55.88
ctc_top-eco_regs,bench_clear_traffic_busy_cycles,1200
ctc_top-eco_regs,bench_clear_traffic_lines_per_cycle_per_slice,3.41
ctc_top-eco_regs,bench_four_port_gbps,128
ctc_top-eco_regs,bench_hit_latency_cycles,9
ctc_top-eco_regs,bench_one_port_gbps,128
ctc_top-eco_regs,bench_slice_gbps,127.46
ctc_top-eco_regs,cell_area_um2,6072.35
ctc_top-eco_regs,core_area_um2,132694
ctc_top-eco_regs,die_area_um2,134369
ctc_top-eco_regs,excepted_endpoints,1648
ctc_top-eco_regs,exceptions,9
ctc_top-eco_regs,hold_slack_ns,0.00934
ctc_top-eco_regs,max_delays_ns,1
ctc_top-eco_regs,period_ns,1
ctc_top-eco_regs,power_mw,187.282
ctc_top-eco_regs,setup_slack_ns,0.066516
ctc_top-eco_regs,synth_cells,28938
ctc_top-eco_regs,timed_endpoints,36640
ctc_top-eco_regs,wire_length_um,388419
ctc_top-fastclear,bench_clear_busy_cycles,900
ctc_top-fastclear,bench_clear_cached_busy_cycles,540
ctc_top-fastclear,bench_clear_cached_lines_per_cycle_per_slice,7.59
ctc_top-fastclear,bench_clear_hit_latency_max_cycles,55
ctc_top-fastclear,bench_clear_hit_latency_mean_cycles,30.1
ctc_top-fastclear,bench_clear_lines_per_cycle_per_slice,4.55
ctc_top-fastclear,bench_clear_slice0_gbps,54.89
ctc_top-fastclear,bench_clear_slice1_gbps,55.59
ctc_top-fastclear,bench_clear_slice2_gbps,55.59
ctc_top-fastclear,bench_clear_slice3_gbps,55.01
ctc_top-fastclear,bench_clear_slice_gbps,54.89
ctc_top-fastclear,bench_clear_traffic_busy_cycles,1200
ctc_top-fastclear,bench_clear_traffic_lines_per_cycle_per_slice,3.41
ctc_top-fastclear,bench_four_port_gbps,128
ctc_top-fastclear,bench_hit_latency_cycles,9
ctc_top-fastclear,bench_one_port_gbps,128
ctc_top-fastclear,bench_slice_gbps,127.44
ctc_top-fastclear,cell_area_um2,6063.79
ctc_top-fastclear,core_area_um2,132694
ctc_top-fastclear,die_area_um2,134369
ctc_top-fastclear,excepted_endpoints,1642
ctc_top-fastclear,exceptions,9
ctc_top-fastclear,hold_slack_ns,0.008234
ctc_top-fastclear,max_delays_ns,1
ctc_top-fastclear,period_ns,1
ctc_top-fastclear,power_mw,187.363
ctc_top-fastclear,setup_slack_ns,0.068171
ctc_top-fastclear,synth_cells,28907
ctc_top-fastclear,timed_endpoints,36628
ctc_top-fastclear,wire_length_um,385247
ctc_top-fastclear_regs,bench_clear_busy_cycles,900
ctc_top-fastclear_regs,bench_clear_cached_busy_cycles,540
ctc_top-fastclear_regs,bench_clear_cached_lines_per_cycle_per_slice,7.59
ctc_top-fastclear_regs,bench_clear_hit_latency_max_cycles,55
ctc_top-fastclear_regs,bench_clear_hit_latency_mean_cycles,30.1
ctc_top-fastclear_regs,bench_clear_lines_per_cycle_per_slice,4.55
ctc_top-fastclear_regs,bench_clear_slice0_gbps,54.89
ctc_top-fastclear_regs,bench_clear_slice1_gbps,55.59
ctc_top-fastclear_regs,bench_clear_slice2_gbps,55.59
ctc_top-fastclear_regs,bench_clear_slice3_gbps,55.01
ctc_top-fastclear_regs,bench_clear_slice_gbps,54.89
ctc_top-fastclear_regs,bench_clear_traffic_busy_cycles,1200
ctc_top-fastclear_regs,bench_clear_traffic_lines_per_cycle_per_slice,3.41
ctc_top-fastclear_regs,bench_four_port_gbps,128
ctc_top-fastclear_regs,bench_hit_latency_cycles,9
ctc_top-fastclear_regs,bench_one_port_gbps,128
ctc_top-fastclear_regs,bench_slice_gbps,127.44
ctc_top-fastclear_regs,cell_area_um2,6070.49
ctc_top-fastclear_regs,core_area_um2,132694
ctc_top-fastclear_regs,die_area_um2,134369
ctc_top-fastclear_regs,excepted_endpoints,1646
ctc_top-fastclear_regs,exceptions,9
ctc_top-fastclear_regs,hold_slack_ns,0.009318
ctc_top-fastclear_regs,max_delays_ns,1
ctc_top-fastclear_regs,period_ns,1
ctc_top-fastclear_regs,power_mw,187.367
ctc_top-fastclear_regs,setup_slack_ns,0.067971
ctc_top-fastclear_regs,synth_cells,28892
ctc_top-fastclear_regs,timed_endpoints,36636
ctc_top-fastclear_regs,wire_length_um,387507
