// Port enable of the port group

module port_enable_check
  import swr_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [GROUP_PORTS-1:0] cfg_port_enable,
  input logic [GROUP_PORTS-1:0] running,
  input logic [GROUP_PORTS-1:0] link_up
);

  // Assert reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  // Load port_enable again without its reset
  logic [GROUP_PORTS-1:0] port_enable_unreset;
  always_ff @(posedge clk) port_enable_unreset <= cfg_port_enable;

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) assert (link_up == (running & port_enable_unreset));
  end

endmodule

bind swr_port_group port_enable_check u_port_enable_check (.clk, .rst_n, .cfg_port_enable, .running, .link_up);
