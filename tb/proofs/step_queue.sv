// Step queue of the input buffer

module step_queue_check
  import swr_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 step_pending,
  input logic [PORT_BITS-1:0] step_queue,
  input logic [PORT_BITS-1:0] read_queue
);

  // Assert reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  // Load step_queue again without its reset. The copy must follow the RTL's load of step_queue, or the check fails.
  logic [PORT_BITS-1:0] step_queue_unreset;
  always_ff @(posedge clk) step_queue_unreset <= read_queue;

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) assert (!step_pending || step_queue == step_queue_unreset);
  end

endmodule

bind swr_input_buffer step_queue_check u_step_queue_check (.clk, .rst_n, .step_pending, .step_queue, .read_queue);
