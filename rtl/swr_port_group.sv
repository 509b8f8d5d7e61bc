// Port group partition

module swr_port_group
  import swr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [GROUP_CHAINS-1:0]              scan_in,
  output logic [GROUP_CHAINS-1:0]              scan_out,

  // Link side
  input  logic [GROUP_PORTS*CHAR_BITS-1:0]     rx_data,
  input  logic [GROUP_PORTS-1:0]               rx_valid,
  output logic [GROUP_PORTS-1:0]               rx_ready,
  output logic [GROUP_PORTS-1:0]               rx_credit,
  output logic [GROUP_PORTS*CHAR_BITS-1:0]     tx_data,
  output logic [GROUP_PORTS-1:0]               tx_valid,
  input  logic [GROUP_PORTS-1:0]               tx_ready,
  input  logic [GROUP_PORTS-1:0]               link_running,

  // Requests and grants
  output logic [GROUP_PORTS*PLANES-1:0]        req_valid,
  output logic [GROUP_PORTS*PLANES*PORT_BITS-1:0] req_output,
  output logic [GROUP_PORTS*PLANES-1:0]        req_priority,
  input  logic [GROUP_PORTS*PLANES-1:0]        grant_valid,

  // Characters to and from the crossbar
  output logic [GROUP_PORTS*CHAR_BITS-1:0]     fwd_data,
  output logic [GROUP_PORTS-1:0]               fwd_valid,
  output logic [GROUP_PORTS*PLANE_BITS-1:0]    fwd_plane,
  input  logic [GROUP_PORTS*PLANES-1:0]        fwd_stop,
  input  logic [GROUP_PORTS*CHAR_BITS-1:0]     out_data,
  input  logic [GROUP_PORTS-1:0]               out_valid,
  output logic [GROUP_PORTS-1:0]               out_stop,

  // Routing table access
  input  logic                                 rt_valid,
  input  logic                                 rt_write,
  input  logic [7:0]                           rt_address,
  input  logic [31:0]                          rt_wdata,
  output logic                                 rt_ack,
  output logic [31:0]                          rt_rdata,
  output logic                                 rt_ready,

  // Configuration and counters
  input  logic [PORTS-1:0]                     cfg_output_enable,
  input  logic [GROUP_PORTS-1:0]               cfg_port_enable,
  output logic [GROUP_PORTS-1:0]               stat_packet,
  output logic [GROUP_PORTS-1:0]               stat_discard
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Register configuration and link state
  logic [PORTS-1:0]       output_enable;
  logic [GROUP_PORTS-1:0] port_enable;
  logic [GROUP_PORTS-1:0] running;
  logic [GROUP_PORTS-1:0] link_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_enable <= '0;
      port_enable <= '0;
      running <= '0;
    end else begin
      output_enable <= cfg_output_enable;
      port_enable <= cfg_port_enable;
      running <= link_running;
    end
  end

  assign link_up = running & port_enable;

  // Routing table shared by the four decoders
  logic [GROUP_PORTS-1:0]   lookup_request;
  logic [GROUP_PORTS*8-1:0] lookup_address;
  logic [GROUP_PORTS-1:0]   lookup_grant;
  logic [31:0]              table_data;

  swr_routing_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .rt_valid       (rt_valid),
    .rt_write       (rt_write),
    .rt_address     (rt_address),
    .rt_wdata       (rt_wdata),
    .rt_ack         (rt_ack),
    .rt_rdata       (rt_rdata),
    .rt_ready       (rt_ready),
    .lookup_request (lookup_request),
    .lookup_address (lookup_address),
    .lookup_grant   (lookup_grant),
    .table_data     (table_data)
  );

  for (genvar p = 0; p < GROUP_PORTS; p++) begin : g_port
    logic                 store_valid;
    logic [CHAR_BITS-1:0] store_char;
    logic [PORT_BITS-1:0] store_queue;
    logic [PORTS-1:0]     store_select;
    logic                 store_first;
    logic                 store_priority;
    logic                 link_valid;
    logic [2:0]           pending_next;

    swr_rx_port u_rx (
      .clk            (clk),
      .rst_n          (rst_n),
      .rx_data        (rx_data[p*CHAR_BITS +: CHAR_BITS]),
      .rx_valid       (rx_valid[p]),
      .rx_ready       (rx_ready[p]),
      .link_up        (link_up[p]),
      .link_running   (running[p]),
      .table_ready    (rt_ready),
      .output_enable  (output_enable),
      .lookup_request (lookup_request[p]),
      .lookup_address (lookup_address[p*8 +: 8]),
      .lookup_grant   (lookup_grant[p]),
      .table_data     (table_data),
      .store_valid    (store_valid),
      .store_char     (store_char),
      .store_queue    (store_queue),
      .store_select   (store_select),
      .store_first    (store_first),
      .store_priority (store_priority),
      .link_valid     (link_valid),
      .pending_next   (pending_next),
      .stat_packet    (stat_packet[p]),
      .stat_discard   (stat_discard[p])
    );

    swr_input_buffer u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .store_valid    (store_valid),
      .store_char     (store_char),
      .store_queue    (store_queue),
      .store_select   (store_select),
      .store_first    (store_first),
      .store_priority (store_priority),
      .link_running   (running[p]),
      .link_up        (link_up[p]),
      .table_ready    (rt_ready),
      .link_valid     (link_valid),
      .pending_next   (pending_next),
      .rx_credit      (rx_credit[p]),
      .req_valid      (req_valid[p*PLANES +: PLANES]),
      .req_output     (req_output[p*PLANES*PORT_BITS +: PLANES*PORT_BITS]),
      .req_priority   (req_priority[p*PLANES +: PLANES]),
      .grant_valid    (grant_valid[p*PLANES +: PLANES]),
      .fwd_data       (fwd_data[p*CHAR_BITS +: CHAR_BITS]),
      .fwd_valid      (fwd_valid[p]),
      .fwd_plane      (fwd_plane[p*PLANE_BITS +: PLANE_BITS]),
      .fwd_stop       (fwd_stop[p*PLANES +: PLANES])
    );

    swr_output_port u_output (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .out_data       (out_data[p*CHAR_BITS +: CHAR_BITS]),
      .out_valid      (out_valid[p]),
      .out_stop       (out_stop[p]),
      .tx_data        (tx_data[p*CHAR_BITS +: CHAR_BITS]),
      .tx_valid       (tx_valid[p]),
      .tx_ready       (tx_ready[p]),
      .link_up        (link_up[p]),
      .running        (running[p])
    );
  end

endmodule
