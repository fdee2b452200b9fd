name,figure,value
ctc_slice-base,bench_four_port_gbps,128
ctc_slice-base,bench_hit_latency_cycles,9
ctc_slice-base,bench_one_port_gbps,128
ctc_slice-base,bench_slice_gbps,127.54
ctc_slice-base,cell_area_um2,4623.73
ctc_slice-base,core_area_um2,8048.16
ctc_slice-base,die_area_um2,12611.1
ctc_slice-base,excepted_endpoints,0
ctc_slice-base,exceptions,1
ctc_slice-base,hold_slack_ns,0.008164
ctc_slice-base,period_ns,1
ctc_slice-base,power_mw,37.3027
ctc_slice-base,setup_slack_ns,0.059538
ctc_slice-base,synth_cells,24943
ctc_slice-base,timed_endpoints,25860
ctc_slice-base,wire_length_um,235619
ctc_top-base,bench_four_port_gbps,128
ctc_top-base,bench_hit_latency_cycles,9
ctc_top-base,bench_one_port_gbps,128
ctc_top-base,bench_slice_gbps,127.54
ctc_top-base,cell_area_um2,5425.55
ctc_top-base,core_area_um2,132694
ctc_top-base,die_area_um2,134369
ctc_top-base,excepted_endpoints,1428
ctc_top-base,exceptions,9
ctc_top-base,hold_slack_ns,0.01081
ctc_top-base,max_delays_ns,1
ctc_top-base,period_ns,1
ctc_top-base,power_mw,185.812
ctc_top-base,setup_slack_ns,0.022199
ctc_top-base,synth_cells,25209
ctc_top-base,timed_endpoints,33958
ctc_top-base,wire_length_um,359758
