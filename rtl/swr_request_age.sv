// Request age counter

module swr_request_age
  import swr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 request_valid,
  input  logic [PORT_BITS-1:0] request_output,
  input  logic [PORTS-1:0]     output_decision,
  input  logic                 granted,
  output logic                 aged
);

  logic [AGE_BITS-1:0] age;
  logic                counted;

  assign aged = age == AGE_BITS'(AGE_LIMIT);

  // The winner also counts its own decision here. Its grant clears the count one cycle later, while its output is
  // locked, so the extra count is never used.
  assign counted = request_valid && output_decision[request_output] && !aged;

  // Count lost decisions while waiting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else if (!request_valid || granted) begin
      age <= '0;
    end else if (counted) begin
      age <= age + 1'b1;
    end
  end

endmodule
