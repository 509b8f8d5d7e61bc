// Partition netlist whose rx_ready[0] comes from a flop without reset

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

 wire held;
 wire no_reset;

 sg13g2_tiehi no_reset_tie (.L_HI(no_reset));
 sg13g2_sdfrbpq_1 ready_reg (.Q(held), .CLK(clk), .D(held), .RESET_B(no_reset), .SCD(scan_in[0]), .SCE(scan_en));
 assign rx_ready = {3'b000, held};
 assign rx_credit = 4'b0000;
 assign tx_data = 36'd0;
 assign tx_valid = 4'b0000;
 assign req_valid = 8'd0;
 assign req_output = 32'd0;
 assign req_priority = 8'd0;
 assign fwd_data = 36'd0;
 assign fwd_valid = 4'b0000;
 assign fwd_plane = 4'b0000;
 assign out_stop = 4'b0000;
 assign rt_ack = 1'b0;
 assign rt_rdata = 32'd0;
 assign rt_ready = 1'b0;
 assign stat_packet = 4'b0000;
 assign stat_discard = 4'b0000;
 assign scan_out = 2'b00;
endmodule
