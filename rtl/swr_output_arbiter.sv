// Output arbiter

module swr_output_arbiter
  import swr_pkg::*;
#(
  parameter int OUTPUT = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [REQUESTERS-1:0]           request_valid,
  input  logic [REQUESTERS*PORT_BITS-1:0] request_output,
  input  logic [REQUESTERS-1:0]           request_priority,
  input  logic [REQUESTERS-1:0]           request_aged,
  input  logic                            path_end,
  input  logic                            output_stopped,
  output logic                            decision,
  output logic                            lock_valid,
  output logic [REQUESTER_BITS-1:0]       lock_requester,
  output logic                            grant_pulse
);

  localparam int SEARCH_BITS = $clog2(2 * REQUESTERS);
  localparam int SEARCH_WIDTH = 1 << SEARCH_BITS;

  logic [REQUESTERS-1:0]   candidates;
  logic [REQUESTERS-1:0]   aged_candidates;
  logic [REQUESTERS-1:0]   high_candidates;
  logic [REQUESTERS-1:0]   ranked;
  logic [REQUESTERS-1:0]   after_last;
  logic [SEARCH_WIDTH-1:0] found [SEARCH_BITS+1];
  logic [SEARCH_BITS-1:0]  position [SEARCH_BITS+1][SEARCH_WIDTH];
  logic [SEARCH_BITS-1:0]  first;
  logic [REQUESTER_BITS-1:0] winner_index;
  logic                    free;

  // Select requests for this output
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      candidates[r] = request_valid[r] && (request_output[r*PORT_BITS +: PORT_BITS] == PORT_BITS'(OUTPUT));
    end
  end

  // Rank aged, then high, then low priority
  assign aged_candidates = candidates & request_aged;
  assign high_candidates = candidates & request_priority;

  always_comb begin
    if (|aged_candidates) begin
      ranked = aged_candidates;
    end else if (|high_candidates) begin
      ranked = high_candidates;
    end else begin
      ranked = candidates;
    end
  end

  // Mask requesters up to the last grant
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      after_last[r] = REQUESTER_BITS'(r) > lock_requester;
    end
  end

  // Search the masked requests, then all of them, for the lowest set bit. A binary tree of pairs gives the position
  // directly in log2 steps.
  always_comb begin
    found[0] = SEARCH_WIDTH'({ranked, ranked & after_last});
    for (int n = 0; n < SEARCH_WIDTH; n++) begin
      position[0][n] = '0;
    end
    for (int level = 1; level <= SEARCH_BITS; level++) begin
      found[level] = '0;
      for (int n = 0; n < SEARCH_WIDTH; n++) begin
        position[level][n] = '0;
      end
      for (int n = 0; n < (SEARCH_WIDTH >> level); n++) begin
        found[level][n] = found[level-1][2*n] | found[level-1][2*n+1];
        if (found[level-1][2*n]) begin
          position[level][n] = position[level-1][2*n];
        end else begin
          position[level][n] = position[level-1][2*n+1] | SEARCH_BITS'(1 << (level - 1));
        end
      end
    end
  end

  // Fold the position back onto the requesters
  assign first = position[SEARCH_BITS][0];
  assign winner_index = (first >= SEARCH_BITS'(REQUESTERS)) ? REQUESTER_BITS'(first - SEARCH_BITS'(REQUESTERS))
                                                            : REQUESTER_BITS'(first);

  // Decide when the output is free or frees in this cycle. No decision is made while the output is stopped,
  // because a header is launched without waiting for the stop, and a packet that is only an end marker frees the
  // output two edges later, so a string of them would overrun the output FIFO.
  assign free = !lock_valid || path_end;
  assign decision = free && (|candidates) && !output_stopped;

  // Register the decision and hold the lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_pulse <= 1'b0;
      lock_valid <= 1'b0;
      lock_requester <= REQUESTER_BITS'(REQUESTERS - 1);
    end else begin
      grant_pulse <= decision;
      lock_valid <= decision || (lock_valid && !path_end);
      if (decision) begin
        lock_requester <= winner_index;
      end
    end
  end

endmodule
