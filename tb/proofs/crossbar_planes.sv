// Crossbar planes side by side

module crossbar_planes
  import swr_pkg::*;
(
  input logic                            clk,
  input logic                            rst_n,
  input logic [PORTS-1:0]                lock_valid,
  input logic [PORTS*REQUESTER_BITS-1:0] lock_requester,
  input logic [PORTS-1:0]                grant_pulse,
  input logic [PORTS*CHAR_BITS-1:0]      fwd_data,
  input logic [PORTS-1:0]                fwd_valid,
  input logic [PORTS*PLANE_BITS-1:0]     fwd_plane,
  input logic [PORTS-1:0]                out_stop
);

  // Drive every plane from the same free inputs. Each plane's property depends on its own inputs only, so sharing
  // them restricts none of its input sequences.
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    swr_crossbar_plane #(
      .PLANE (p)
    ) u_plane (
      .clk            (clk),
      .rst_n          (rst_n),
      .lock_valid     (lock_valid),
      .lock_requester (lock_requester),
      .grant_pulse    (grant_pulse),
      .fwd_data       (fwd_data),
      .fwd_valid      (fwd_valid),
      .fwd_plane      (fwd_plane),
      .out_stop       (out_stop),
      .out_data       (),
      .out_valid      (),
      .path_grant     (),
      .path_stop      ()
    );
  end

endmodule
