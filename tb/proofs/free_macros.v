// Macros with free outputs

module swr_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  (* anyseq *) wire free_clock;
  assign gated_clk = free_clock;
endmodule

module swr_sram_2p (
  input         clk,
  input         write_enable,
  input  [7:0]  write_address,
  input  [15:0] write_data,
  input         read_enable,
  input  [7:0]  read_address,
  output [15:0] read_data
);
  (* anyseq *) wire [15:0] free_data;
  assign read_data = free_data;
endmodule

module swr_sram_1p (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);
  (* anyseq *) wire [31:0] free_data;
  assign read_data = free_data;
endmodule
