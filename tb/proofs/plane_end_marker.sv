// End marker at the crossbar plane outputs

module plane_end_marker_check
  import swr_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic [PORTS*CHAR_BITS-1:0] out_data,
  input logic [PORTS-1:0]           out_valid
);

  // Assert reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    for (int o = 0; o < PORTS; o++) begin
      if (started) assert (out_valid[o] || !out_data[o*CHAR_BITS + CHAR_BITS - 1]);
    end
  end

endmodule

bind swr_crossbar_plane plane_end_marker_check u_plane_end_marker_check (.clk, .rst_n, .out_data, .out_valid);
