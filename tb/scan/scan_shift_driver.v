// Scan shift driver

`timescale 1ns/10ps

module scan_shift_driver #(
  parameter CHAINS = 2
) (
  output reg              clk,
  output reg [CHAINS-1:0] scan_in,
  input      [CHAINS-1:0] scan_out
);

  integer            preload;
  integer            pattern;
  integer            cycle;
  reg                bit_in;
  reg   [CHAINS-1:0] drive;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("preload=%d", preload) || !$value$plusargs("pattern=%d", pattern)) begin
      $display("SHIFT ERROR +preload and +pattern are needed");
      $finish;
    end
    if (!$value$plusargs("drive=%b", drive))
      drive = {CHAINS{1'b1}};
    $display("shift chains %b: %0d cycles of ones, then 0011 for %0d cycles", drive, preload, pattern);
    clk = 1'b0;
    scan_in = drive;

    // Sample scan_out half a period after each rising edge, then drive the next bit
    for (cycle = 1; cycle <= preload + pattern; cycle = cycle + 1) begin
      $display("OUT %0d %b", cycle, scan_out);
      if (cycle <= preload)
        bit_in = 1'b1;
      else
        bit_in = ((cycle - preload - 1) % 4) >= 2;
      scan_in = drive & {CHAINS{bit_in}};
      if (cycle % 1000 == 0)
        $display("shift cycle %0d of %0d at %0t", cycle, preload + pattern, $time);
      #20 clk = 1'b1;
      #20 clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
