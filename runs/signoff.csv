name,figure,value
check_lane,bench_context_loop_cycles,4
check_lane,bench_ingress_gbps,217.69
check_lane,bench_template_latency_cycles,9
check_lane,cell_area_um2,8830.36
check_lane,core_area_um2,19772.8
check_lane,die_area_um2,20384.9
check_lane,excepted_endpoints,0
check_lane,exceptions,2
check_lane,hold_slack_ns,0.007934
check_lane,period_ns,1.176
check_lane,power_mw,13.7269
check_lane,setup_slack_ns,0.042528
check_lane,synth_cells,39617
check_lane,timed_endpoints,53390
check_lane,wire_length_um,385290
check_lane_eco,bench_context_loop_cycles,4
check_lane_eco,bench_ingress_gbps,217.69
check_lane_eco,bench_template_latency_cycles,9
check_lane_eco,cell_area_um2,8719.2
check_lane_eco,core_area_um2,19772.8
check_lane_eco,die_area_um2,20384.9
check_lane_eco,excepted_endpoints,0
check_lane_eco,exceptions,2
check_lane_eco,hold_slack_ns,0.007878
check_lane_eco,period_ns,1.176
check_lane_eco,power_mw,13.6345
check_lane_eco,setup_slack_ns,0.040405
check_lane_eco,synth_cells,39487
check_lane_eco,timed_endpoints,53332
check_lane_eco,wire_length_um,385955
check_lane_metal_eco,bench_context_loop_cycles,4
check_lane_metal_eco,bench_ingress_gbps,217.69
check_lane_metal_eco,bench_template_latency_cycles,9
check_lane_metal_eco,cell_area_um2,8719.2
check_lane_metal_eco,core_area_um2,19772.8
check_lane_metal_eco,die_area_um2,20384.9
check_lane_metal_eco,excepted_endpoints,0
check_lane_metal_eco,exceptions,2
check_lane_metal_eco,hold_slack_ns,0.007878
check_lane_metal_eco,period_ns,1.176
check_lane_metal_eco,power_mw,13.6358
check_lane_metal_eco,setup_slack_ns,0.02869
check_lane_metal_eco,synth_cells,39941
check_lane_metal_eco,timed_endpoints,53334
check_lane_metal_eco,wire_length_um,387307
response_checker,bench_context_loop_cycles,4
response_checker,bench_ingress_gbps,217.69
response_checker,bench_template_latency_cycles,9
response_checker,cell_area_um2,3380.61
response_checker,core_area_um2,120313
response_checker,die_area_um2,205051
response_checker,excepted_endpoints,8
response_checker,exceptions,6
response_checker,hold_slack_ns,0.007446
response_checker,max_delays_ns,1.176
response_checker,period_ns,1.176
response_checker,power_mw,88.6732
response_checker,setup_slack_ns,0.05102
response_checker,synth_cells,11104
response_checker,timed_endpoints,19962
response_checker,wire_length_um,639017
response_checker_eco,bench_context_loop_cycles,4
response_checker_eco,bench_ingress_gbps,217.69
response_checker_eco,bench_template_latency_cycles,9
response_checker_eco,cell_area_um2,3227.22
response_checker_eco,core_area_um2,120313
response_checker_eco,die_area_um2,205051
response_checker_eco,excepted_endpoints,8
response_checker_eco,exceptions,6
response_checker_eco,hold_slack_ns,0.010219
response_checker_eco,max_delays_ns,1.176
response_checker_eco,period_ns,1.176
response_checker_eco,power_mw,88.3136
response_checker_eco,setup_slack_ns,0.072269
response_checker_eco,synth_cells,11104
response_checker_eco,timed_endpoints,19954
response_checker_eco,wire_length_um,636923
response_checker_metal_eco,bench_context_loop_cycles,4
response_checker_metal_eco,bench_ingress_gbps,217.69
response_checker_metal_eco,bench_template_latency_cycles,9
response_checker_metal_eco,cell_area_um2,3227.22
response_checker_metal_eco,core_area_um2,120313
response_checker_metal_eco,die_area_um2,205051
response_checker_metal_eco,excepted_endpoints,16
response_checker_metal_eco,exceptions,8
response_checker_metal_eco,hold_slack_ns,0.010219
response_checker_metal_eco,max_delays_ns,1.176
response_checker_metal_eco,multicycles,3
response_checker_metal_eco,period_ns,1.176
response_checker_metal_eco,power_mw,88.3192
response_checker_metal_eco,setup_slack_ns,0.072248
response_checker_metal_eco,synth_cells,11104
response_checker_metal_eco,timed_endpoints,19962
response_checker_metal_eco,wire_length_um,636923
script_engine,bench_context_loop_cycles,4
script_engine,bench_ingress_gbps,217.69
script_engine,bench_template_latency_cycles,9
script_engine,cell_area_um2,1928.96
script_engine,core_area_um2,19229.7
script_engine,die_area_um2,19928.6
script_engine,excepted_endpoints,0
script_engine,exceptions,2
script_engine,hold_slack_ns,0.002842
script_engine,period_ns,1.176
script_engine,power_mw,27.4365
script_engine,setup_slack_ns,0.033479
script_engine,synth_cells,8867
script_engine,timed_endpoints,14941
script_engine,wire_length_um,243663
