# Switch top level, functional mode

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]

# AHB-Lite fabric clock, asynchronous to clk
create_clock -name hclk -period 20.0 [get_ports hclk]

# Uncertainty and derates
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode off, so the reset synchronisers and clock gates work as in the field
set_case_analysis 0 [get_ports test_mode]

# Scan enable off in sign-off. The layout flow sets no SIGNOFF_MODE and leaves it free, so that timing repair also
# sees the shift paths into every scan input.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads outside the block
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]

# Link receive, transmit and state
set link_inputs [get_ports {rx_data[*] rx_valid[*] tx_ready[*] link_running[*]}]
set link_outputs [get_ports {rx_ready[*] rx_credit[*] tx_data[*] tx_valid[*]}]
set_input_delay {*}$core_outside -max 3.75 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 3.75 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# AHB-Lite slave. hresetn is released on an hclk edge, as AHB-Lite requires, and resets the slave's registers
# directly, so its release is a bus input too: its recovery and removal checks at those registers use the budget.
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -max 8.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 8.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# Scan chains 0 to 9 are clocked by clk and chain 10 by hclk. Their ports carry no data in this mode and are kept
# timed with 2 ns outside the block, which leaves the partitions their own chain budget across the spine.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 2.0 $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
set_output_delay {*}$core_outside -max 2.0 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$bus_outside -max 2.0 [get_ports {scan_in[10]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$bus_outside -max 2.0 [get_ports {scan_out[10]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[10]}]

# Bus bridge crossings. Address, data and direction are held in their registers until the other side acknowledges,
# and only the request and acknowledge levels pass through two-flop synchronisers. Every crossing path is bounded to
# one period of the faster clock, so held data has settled before the receiving side can act on the level it
# samples. Hold is not checked across the asynchronous clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asserted asynchronously and released through the core reset synchroniser, and hresetn also reaches the
# bus reset synchroniser, whose copy clears the rest of the hclk side. The paths into the two synchronisers are
# bounded to one period of the synchroniser's clock and have no hold check, because the release that the registers
# behind them see is timed from the synchroniser's second stage.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set bus_reset_stages {}
foreach cell [all_registers -cells] {
  if {[string match {u_bus_reset*} [get_full_name $cell]]} {
    lappend bus_reset_stages $cell
  }
}
if {[llength $bus_reset_stages] != 2} {
  error "expected the two stages of u_bus_reset, found [llength $bus_reset_stages] cells"
}
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn] -to $bus_reset_stages
set_false_path -hold -from [get_ports hresetn] -to $bus_reset_stages
