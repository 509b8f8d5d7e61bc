# Switch top level, scan shift

# Both clocks shift at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# Uncertainty and derates
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: test mode on, so the reset synchronisers pass rst_n and hresetn straight through, and scan enable on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads outside the block
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]

# Chain ports get a quarter of the shift period on each side of the block
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 10.0 $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
set_output_delay {*}$core_outside -max 10.0 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$bus_outside -max 10.0 [get_ports {scan_in[10]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$bus_outside -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[10]}]

# Link and bus ports keep their functional budgets, which the shift period covers easily
set link_inputs [get_ports {rx_data[*] rx_valid[*] tx_ready[*] link_running[*]}]
set link_outputs [get_ports {rx_ready[*] rx_credit[*] tx_data[*] tx_valid[*]}]
set_input_delay {*}$core_outside -max 3.75 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 3.75 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -max 8.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 8.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# Chains never mix the two clocks, but the functional crossings between them remain in the netlist. They keep the
# bound of the functional mode, one shift period here, and no hold check across the clocks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# With test mode on, rst_n and hresetn reach the registers' reset pins directly and are held inactive by the tester
# through the shift. Each is bounded to one shift period, with no hold check since it does not change while the
# clocks run.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
