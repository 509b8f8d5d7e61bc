// Partition scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  parameter CHAINS = 2;

  wire              clk;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scan_shift_driver #(
    .CHAINS (CHAINS)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold shift mode with the reset released and every other input low
  swr_port_group dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rx_data           (36'd0),
    .rx_valid          (4'd0),
    .link_running      (4'd0),
    .tx_ready          (4'd0),
    .rx_ready          (),
    .rx_credit         (),
    .tx_data           (),
    .tx_valid          (),
    .req_valid         (),
    .req_output        (),
    .req_priority      (),
    .grant_valid       (8'd0),
    .fwd_data          (),
    .fwd_valid         (),
    .fwd_plane         (),
    .fwd_stop          (8'd0),
    .out_data          (36'd0),
    .out_valid         (4'd0),
    .out_stop          (),
    .rt_valid          (1'b0),
    .rt_write          (1'b0),
    .rt_address        (8'd0),
    .rt_wdata          (32'd0),
    .rt_ack            (),
    .rt_rdata          (),
    .rt_ready          (),
    .cfg_output_enable (16'd0),
    .cfg_port_enable   (4'd0),
    .stat_packet       (),
    .stat_discard      ()
  );

endmodule
