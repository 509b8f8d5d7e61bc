// Partition netlist cut off inside its first instance

module swr_port_group (clk, rst_n, test_mode, scan_en, scan_in, scan_out, rx_data, rx_valid, link_running,
    tx_ready, rx_ready, rx_credit, tx_data, tx_valid, req_valid, req_output, req_priority, grant_valid, fwd_data,
    fwd_valid, fwd_plane, fwd_stop, out_data, out_valid, out_stop, rt_valid, rt_write, rt_address, rt_wdata, rt_ack,
    rt_rdata, rt_ready, cfg_output_enable, cfg_port_enable, stat_packet, stat_discard);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [35:0] rx_data;
 input [3:0] rx_valid;
 input [3:0] link_running;
 input [3:0] tx_ready;
 output [3:0] rx_ready;
 output [3:0] rx_credit;
 output [35:0] tx_data;
 output [3:0] tx_valid;
 output [7:0] req_valid;
 output [31:0] req_output;
 output [7:0] req_priority;
 input [7:0] grant_valid;
 output [35:0] fwd_data;
 output [3:0] fwd_valid;
 output [3:0] fwd_plane;
 input [7:0] fwd_stop;
 input [35:0] out_data;
 input [3:0] out_valid;
 output [3:0] out_stop;
 input rt_valid;
 input rt_write;
 input [7:0] rt_address;
 input [31:0] rt_wdata;
 output rt_ack;
 output [31:0] rt_rdata;
 output rt_ready;
 input [15:0] cfg_output_enable;
 input [3:0] cfg_port_enable;
 output [3:0] stat_packet;
 output [3:0] stat_discard;

 wire first_0;
 wire first_1;
 wire second_0;
 wire second_1;
 wire cut;

 sg13g2_sdfrbpq_1 first_0_reg (.Q(first_0), .CLK(clk), .D(rx_valid[0]), .RESET_B(rst_n), .SCD(scan_in[0]),
