// Routing table

module swr_routing_table
  import swr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Broadcast writes and reads from the top
  input  logic                     rt_valid,
  input  logic                     rt_write,
  input  logic [7:0]               rt_address,
  input  logic [31:0]              rt_wdata,
  output logic                     rt_ack,
  output logic [31:0]              rt_rdata,
  output logic                     rt_ready,

  // Header lookups
  input  logic [GROUP_PORTS-1:0]   lookup_request,
  input  logic [GROUP_PORTS*8-1:0] lookup_address,
  output logic [GROUP_PORTS-1:0]   lookup_grant,
  output logic [31:0]              table_data
);

  localparam int PORT_INDEX_BITS = $clog2(GROUP_PORTS);

  // Clear every entry after reset
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      rt_ready <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
        rt_ready <= 1'b1;
      end
    end
  end

  // Hold a bus request until the table port is free
  logic        pending_valid;
  logic        pending_write;
  logic [7:0]  pending_address;
  logic [31:0] pending_wdata;
  logic        pending_clk;

  swr_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (rt_valid),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
      pending_address <= '0;
      pending_wdata <= '0;
    end else begin
      pending_write <= rt_write;
      pending_address <= rt_address;
      pending_wdata <= rt_wdata;
    end
  end

  // Serve lookups in rotation after the port served last
  logic [PORT_INDEX_BITS-1:0] last_port;
  logic [PORT_INDEX_BITS-1:0] grant_port;
  logic                       lookup_any;

  always_comb begin
    grant_port = last_port;
    for (int i = GROUP_PORTS; i >= 1; i--) begin
      if (lookup_request[PORT_INDEX_BITS'(last_port + PORT_INDEX_BITS'(i))]) begin
        grant_port = last_port + PORT_INDEX_BITS'(i);
      end
    end
  end

  assign lookup_any = |lookup_request && !clearing;

  always_comb begin
    lookup_grant = '0;
    if (lookup_any) begin
      lookup_grant[grant_port] = 1'b1;
    end
  end

  // Table port
  logic        bus_serve;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;

  assign bus_serve = pending_valid && !clearing && !lookup_any;
  assign sram_enable = clearing || lookup_any || bus_serve;
  assign sram_write = clearing || (bus_serve && pending_write);
  assign sram_write_data = clearing ? 32'h0 : pending_wdata;

  always_comb begin
    if (clearing) begin
      sram_address = clear_address;
    end else if (lookup_any) begin
      sram_address = lookup_address[grant_port*8 +: 8];
    end else begin
      sram_address = pending_address;
    end
  end

  swr_sram_1p u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Register read data beside the macro
  logic read_pending;
  logic bus_read_pending;
  logic bus_read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      last_port <= '0;
      read_pending <= 1'b0;
      bus_read_pending <= 1'b0;
      bus_read_done <= 1'b0;
      table_data <= '0;
      rt_ack <= 1'b0;
    end else begin
      if (rt_valid) begin
        pending_valid <= 1'b1;
      end else if (bus_serve) begin
        pending_valid <= 1'b0;
      end
      if (lookup_any) begin
        last_port <= grant_port;
      end
      read_pending <= sram_enable && !sram_write;
      bus_read_pending <= bus_serve && !pending_write;
      bus_read_done <= bus_read_pending;
      if (read_pending) begin
        table_data <= sram_read_data;
      end
      rt_ack <= (bus_serve && pending_write) || bus_read_done;
    end
  end

  // Return read data
  logic rdata_clk;

  swr_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (bus_read_done),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_rdata <= '0;
    end else begin
      rt_rdata <= table_data;
    end
  end

endmodule
