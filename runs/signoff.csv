name,figure,value
swr_port_group,bench_header_latency_max,15
swr_port_group,bench_link_mbps_min,200
swr_port_group,bench_reset_fall_okay_hclk,0
swr_port_group,bench_reset_fall_okay_response_hclk,3
swr_port_group,bench_reset_rise_error_hclk,5
swr_port_group,bench_reset_rise_error_response_hclk,7
swr_port_group,bench_workload_end_ns,26100
swr_port_group,bench_workload_start_ns,6000
swr_port_group,cell_area_um2,668891
swr_port_group,core_area_um2,1.5248e+06
swr_port_group,die_area_um2,1.57816e+06
swr_port_group,excepted_endpoints,0
swr_port_group,exceptions,4
swr_port_group,hold_slack_ns,0.032296
swr_port_group,period_ns,7.5
swr_port_group,power_mw,32.773
swr_port_group,setup_slack_ns,0.126624
swr_port_group,synth_cells,29402
swr_port_group,timed_endpoints,31342
swr_port_group,wire_length_um,2.03682e+06
swr_top,bench_header_latency_max,15
swr_top,bench_link_mbps_min,200
swr_top,bench_reset_fall_okay_hclk,0
swr_top,bench_reset_fall_okay_response_hclk,3
swr_top,bench_reset_rise_error_hclk,5
swr_top,bench_reset_rise_error_response_hclk,7
swr_top,bench_workload_end_ns,26100
swr_top,bench_workload_start_ns,6000
swr_top,cell_area_um2,608822
swr_top,core_area_um2,8.27715e+06
swr_top,die_area_um2,1.14553e+07
swr_top,excepted_endpoints,5590
swr_top,exceptions,20
swr_top,hold_slack_ns,0.044828
swr_top,max_delays_ns,67.5
swr_top,period_ns,7.5
swr_top,power_mw,158.292
swr_top,setup_slack_ns,-0.230413
swr_top,synth_cells,33441
swr_top,timed_endpoints,11014
swr_top,wire_length_um,5.2585e+06
