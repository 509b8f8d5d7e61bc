# Port group partition, scan shift

# Core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derates on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derates on the SRAMs, stated for their own views
set sram_cells [get_lib_cells {*/RM_IHPSG13_2P_256x16_c2_bm_bist */RM_IHPSG13_1P_256x32_c2_bm_bist}]
set_timing_derate -early 0.95 -cell_delay $sram_cells
set_timing_derate -late 1.05 -cell_delay $sram_cells

# Test mode on in shift, so that every clock gate is open
set_case_analysis 1 [get_ports test_mode]

# Scan enable on in shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads of the top level
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain ports get a quarter of the shift period outside the top, and 1 ns more across the spine
set_input_delay {*}$outside -max 11.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 11.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Other ports keep their functional budgets, which the shift period covers easily
set link_inputs [get_ports {rx_data[*] rx_valid[*] tx_ready[*] link_running[*]}]
set link_outputs [get_ports {rx_ready[*] rx_credit[*] tx_data[*] tx_valid[*]}]
set_input_delay {*}$outside -max 4.0 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 4.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs
set crossbar_outputs [get_ports {req_valid[*] req_output[*] req_priority[*] fwd_data[*] fwd_valid[*] fwd_plane[*]}]
set_output_delay {*}$outside -max 5.5 $crossbar_outputs
set_output_delay {*}$outside -min 0.0 $crossbar_outputs
set spine_outputs [get_ports {out_stop[*] rt_ack rt_rdata[*] rt_ready stat_packet[*] stat_discard[*]}]
set_output_delay {*}$outside -max 4.5 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs
set spine_inputs [get_ports {grant_valid[*] fwd_stop[*] out_data[*] out_valid[*] rt_valid rt_write rt_address[*] rt_wdata[*] cfg_output_enable[*] cfg_port_enable[*]}]
set_input_delay {*}$outside -max 3.5 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs

# Reset held inactive by the tester through the shift, still timed as in functional mode
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
