// Crossbar plane

module swr_crossbar_plane
  import swr_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [PORTS-1:0]                lock_valid,
  input  logic [PORTS*REQUESTER_BITS-1:0] lock_requester,
  input  logic [PORTS-1:0]                grant_pulse,
  input  logic [PORTS*CHAR_BITS-1:0]      fwd_data,
  input  logic [PORTS-1:0]                fwd_valid,
  input  logic [PORTS*PLANE_BITS-1:0]     fwd_plane,
  input  logic [PORTS-1:0]                out_stop,
  output logic [PORTS*CHAR_BITS-1:0]      out_data,
  output logic [PORTS-1:0]                out_valid,
  output logic [PORTS-1:0]                path_grant,
  output logic [PORTS-1:0]                path_stop
);

  logic [PORTS-1:0]           on_plane;
  logic [PORTS*CHAR_BITS-1:0] plane_data;
  logic [PORTS-1:0]           steer [PORTS];
  logic [PORTS*CHAR_BITS-1:0] next_data;
  logic [PORTS-1:0]           next_valid;
  logic [PORTS-1:0]           path_go;

  // Keep only the characters sent on this plane
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      on_plane[i] = fwd_valid[i] && (fwd_plane[i*PLANE_BITS +: PLANE_BITS] == PLANE_BITS'(PLANE));
      plane_data[i*CHAR_BITS +: CHAR_BITS] = fwd_data[i*CHAR_BITS +: CHAR_BITS] & {CHAR_BITS{on_plane[i]}};
    end
  end

  // Decode the locks held on this plane
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        steer[o][i] = lock_valid[o]
                      && (lock_requester[o*REQUESTER_BITS +: REQUESTER_BITS] == REQUESTER_BITS'(i * PLANES + PLANE));
      end
    end
  end

  // Select one character for each output
  always_comb begin
    next_data = '0;
    next_valid = '0;
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        if (steer[o][i]) begin
          next_data[o*CHAR_BITS +: CHAR_BITS] = next_data[o*CHAR_BITS +: CHAR_BITS] | plane_data[i*CHAR_BITS +: CHAR_BITS];
          next_valid[o] = next_valid[o] | on_plane[i];
        end
      end
    end
  end

  // Return the grant and the go of the output that each path holds
  always_comb begin
    path_grant = '0;
    path_go = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        path_grant[i] = path_grant[i] | (steer[o][i] & grant_pulse[o]);
        path_go[i] = path_go[i] | (steer[o][i] & !out_stop[o]);
      end
    end
  end

  // Register the plane outputs and the stop. A path without a lock is held stopped, so that the first read after a
  // grant waits until the stop of its output has arrived.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= '0;
      path_stop <= '1;
    end else begin
      out_data <= next_data;
      out_valid <= next_valid;
      path_stop <= ~path_go;
    end
  end

endmodule
