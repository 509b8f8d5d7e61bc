// Spare register of the input buffer

module spare_register_check (
  input logic clk,
  input logic rst_n,
  input logic spare_valid
);

  // Assert reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) assert (!spare_valid);
  end

endmodule

bind swr_input_buffer spare_register_check u_spare_register_check (.clk, .rst_n, .spare_valid);
