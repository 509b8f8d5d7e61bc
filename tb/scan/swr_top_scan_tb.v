// Top-level scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  parameter CHAINS = 11;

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

  // Run both clocks together at the shift period, with the resets released and every other input low
  swr_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .rx_data      (144'd0),
    .rx_valid     (16'd0),
    .rx_ready     (),
    .rx_credit    (),
    .tx_data      (),
    .tx_valid     (),
    .tx_ready     (16'd0),
    .link_running (16'd0),
    .hclk         (clk),
    .hresetn      (1'b1),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
