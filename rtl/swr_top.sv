// Switch top level

module swr_top
  import swr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [143:0]          rx_data,
  input  logic [15:0]           rx_valid,
  output logic [15:0]           rx_ready,
  output logic [15:0]           rx_credit,
  output logic [143:0]          tx_data,
  output logic [15:0]           tx_valid,
  input  logic [15:0]           tx_ready,
  input  logic [15:0]           link_running,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int GROUP_PATHS = GROUP_PORTS * PLANES;

  logic                            core_rst_n;
  logic                            bus_rst_n;

  logic [REQUESTERS-1:0]           req_valid;
  logic [REQUESTERS*PORT_BITS-1:0] req_output;
  logic [REQUESTERS-1:0]           req_priority;
  logic [REQUESTERS-1:0]           grant_valid;
  logic [REQUESTERS-1:0]           spine_valid;
  logic [REQUESTERS*PORT_BITS-1:0] spine_output;
  logic [REQUESTERS-1:0]           spine_priority;
  logic [REQUESTERS-1:0]           request_aged;
  logic [PORTS*CHAR_BITS-1:0]      fwd_data;
  logic [PORTS-1:0]                fwd_valid;
  logic [PORTS*PLANE_BITS-1:0]     fwd_plane;
  logic [REQUESTERS-1:0]           fwd_stop;
  logic [PORTS*CHAR_BITS-1:0]      out_data;
  logic [PORTS-1:0]                out_valid;
  logic [PORTS-1:0]                out_stop;
  logic [PORTS-1:0]                output_stopped;
  logic [PORTS-1:0]                path_end;
  logic [PORTS-1:0]                output_decision;
  logic [PORTS-1:0]                lock_valid;
  logic [PORTS*REQUESTER_BITS-1:0] lock_requester;
  logic [PORTS-1:0]                grant_pulse;
  logic [PORTS-1:0]                plane_grant [PLANES];
  logic [PORTS*CHAR_BITS-1:0]      plane_data [PLANES];
  logic [PORTS-1:0]                plane_valid [PLANES];
  logic [PORTS-1:0]                plane_stop [PLANES];

  logic                            rt_valid;
  logic                            rt_write;
  logic [7:0]                      rt_address;
  logic [31:0]                     rt_wdata;
  logic [GROUPS-1:0]               rt_ack;
  logic [GROUPS*32-1:0]            rt_rdata;
  logic [GROUPS-1:0]               rt_ready;
  logic [PORTS-1:0]                port_enable;
  logic [PORTS-1:0]                stat_packet;
  logic [PORTS-1:0]                stat_discard;

  logic                            core_running_caught;
  logic                            core_running_told;
  logic                            bus_view_running;
  logic                            core_in_reset;
  logic                            bus_active;
  logic                            bus_request_n;
  logic                            core_request_n;
  logic                            core_acknowledge_n;
  logic                            bus_acknowledge_n;
  logic [9:0]                      bridge_index;
  logic                            bridge_write;
  logic [31:0]                     bridge_wdata;
  logic [31:0]                     bridge_rdata;

  // Synchronise the resets
  swr_reset_synchroniser u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  swr_reset_synchroniser u_bus_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_n)
  );

  // Port groups
  swr_port_group u_group0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .rx_data           (rx_data[35:0]),
    .rx_valid          (rx_valid[3:0]),
    .link_running      (link_running[3:0]),
    .tx_ready          (tx_ready[3:0]),
    .rx_ready          (rx_ready[3:0]),
    .rx_credit         (rx_credit[3:0]),
    .tx_data           (tx_data[35:0]),
    .tx_valid          (tx_valid[3:0]),
    .req_valid         (req_valid[0*GROUP_PATHS +: GROUP_PATHS]),
    .req_output        (req_output[0*GROUP_PATHS*PORT_BITS +: GROUP_PATHS*PORT_BITS]),
    .req_priority      (req_priority[0*GROUP_PATHS +: GROUP_PATHS]),
    .grant_valid       (grant_valid[0*GROUP_PATHS +: GROUP_PATHS]),
    .fwd_data          (fwd_data[0*GROUP_PORTS*CHAR_BITS +: GROUP_PORTS*CHAR_BITS]),
    .fwd_valid         (fwd_valid[0*GROUP_PORTS +: GROUP_PORTS]),
    .fwd_plane         (fwd_plane[0*GROUP_PORTS*PLANE_BITS +: GROUP_PORTS*PLANE_BITS]),
    .fwd_stop          (fwd_stop[0*GROUP_PATHS +: GROUP_PATHS]),
    .out_data          (out_data[0*GROUP_PORTS*CHAR_BITS +: GROUP_PORTS*CHAR_BITS]),
    .out_valid         (out_valid[0*GROUP_PORTS +: GROUP_PORTS]),
    .out_stop          (out_stop[0*GROUP_PORTS +: GROUP_PORTS]),
    .rt_valid          (rt_valid),
    .rt_write          (rt_write),
    .rt_address        (rt_address),
    .rt_wdata          (rt_wdata),
    .rt_ack            (rt_ack[0]),
    .rt_rdata          (rt_rdata[0*32 +: 32]),
    .rt_ready          (rt_ready[0]),
    .cfg_output_enable (port_enable),
    .cfg_port_enable   (port_enable[3:0]),
    .stat_packet       (stat_packet[3:0]),
    .stat_discard      (stat_discard[3:0])
  );

  swr_port_group u_group1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .rx_data           (rx_data[71:36]),
    .rx_valid          (rx_valid[7:4]),
    .link_running      (link_running[7:4]),
    .tx_ready          (tx_ready[7:4]),
    .rx_ready          (rx_ready[7:4]),
    .rx_credit         (rx_credit[7:4]),
    .tx_data           (tx_data[71:36]),
    .tx_valid          (tx_valid[7:4]),
    .req_valid         (req_valid[1*GROUP_PATHS +: GROUP_PATHS]),
    .req_output        (req_output[1*GROUP_PATHS*PORT_BITS +: GROUP_PATHS*PORT_BITS]),
    .req_priority      (req_priority[1*GROUP_PATHS +: GROUP_PATHS]),
    .grant_valid       (grant_valid[1*GROUP_PATHS +: GROUP_PATHS]),
    .fwd_data          (fwd_data[1*GROUP_PORTS*CHAR_BITS +: GROUP_PORTS*CHAR_BITS]),
    .fwd_valid         (fwd_valid[1*GROUP_PORTS +: GROUP_PORTS]),
    .fwd_plane         (fwd_plane[1*GROUP_PORTS*PLANE_BITS +: GROUP_PORTS*PLANE_BITS]),
    .fwd_stop          (fwd_stop[1*GROUP_PATHS +: GROUP_PATHS]),
    .out_data          (out_data[1*GROUP_PORTS*CHAR_BITS +: GROUP_PORTS*CHAR_BITS]),
    .out_valid         (out_valid[1*GROUP_PORTS +: GROUP_PORTS]),
    .out_stop          (out_stop[1*GROUP_PORTS +: GROUP_PORTS]),
    .rt_valid          (rt_valid),
    .rt_write          (rt_write),
    .rt_address        (rt_address),
    .rt_wdata          (rt_wdata),
    .rt_ack            (rt_ack[1]),
    .rt_rdata          (rt_rdata[1*32 +: 32]),
    .rt_ready          (rt_ready[1]),
    .cfg_output_enable (port_enable),
    .cfg_port_enable   (port_enable[7:4]),
    .stat_packet       (stat_packet[7:4]),
    .stat_discard      (stat_discard[7:4])
  );

  swr_port_group u_group2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .rx_data           (rx_data[107:72]),
    .rx_valid          (rx_valid[11:8]),
    .link_running      (link_running[11:8]),
    .tx_ready          (tx_ready[11:8]),
    .rx_ready          (rx_ready[11:8]),
    .rx_credit         (rx_credit[11:8]),
    .tx_data           (tx_data[107:72]),
    .tx_valid          (tx_valid[11:8]),
    .req_valid         (req_valid[2*GROUP_PATHS +: GROUP_PATHS]),
    .req_output        (req_output[2*GROUP_PATHS*PORT_BITS +: GROUP_PATHS*PORT_BITS]),
    .req_priority      (req_priority[2*GROUP_PATHS +: GROUP_PATHS]),
    .grant_valid       (grant_valid[2*GROUP_PATHS +: GROUP_PATHS]),
    .fwd_data          (fwd_data[2*GROUP_PORTS*CHAR_BITS +: GROUP_PORTS*CHAR_BITS]),
    .fwd_valid         (fwd_valid[2*GROUP_PORTS +: GROUP_PORTS]),
    .fwd_plane         (fwd_plane[2*GROUP_PORTS*PLANE_BITS +: GROUP_PORTS*PLANE_BITS]),
    .fwd_stop          (fwd_stop[2*GROUP_PATHS +: GROUP_PATHS]),
    .out_data          (out_data[2*GROUP_PORTS*CHAR_BITS +: GROUP_PORTS*CHAR_BITS]),
    .out_valid         (out_valid[2*GROUP_PORTS +: GROUP_PORTS]),
    .out_stop          (out_stop[2*GROUP_PORTS +: GROUP_PORTS]),
    .rt_valid          (rt_valid),
    .rt_write          (rt_write),
    .rt_address        (rt_address),
    .rt_wdata          (rt_wdata),
    .rt_ack            (rt_ack[2]),
    .rt_rdata          (rt_rdata[2*32 +: 32]),
    .rt_ready          (rt_ready[2]),
    .cfg_output_enable (port_enable),
    .cfg_port_enable   (port_enable[11:8]),
    .stat_packet       (stat_packet[11:8]),
    .stat_discard      (stat_discard[11:8])
  );

  swr_port_group u_group3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .rx_data           (rx_data[143:108]),
    .rx_valid          (rx_valid[15:12]),
    .link_running      (link_running[15:12]),
    .tx_ready          (tx_ready[15:12]),
    .rx_ready          (rx_ready[15:12]),
    .rx_credit         (rx_credit[15:12]),
    .tx_data           (tx_data[143:108]),
    .tx_valid          (tx_valid[15:12]),
    .req_valid         (req_valid[3*GROUP_PATHS +: GROUP_PATHS]),
    .req_output        (req_output[3*GROUP_PATHS*PORT_BITS +: GROUP_PATHS*PORT_BITS]),
    .req_priority      (req_priority[3*GROUP_PATHS +: GROUP_PATHS]),
    .grant_valid       (grant_valid[3*GROUP_PATHS +: GROUP_PATHS]),
    .fwd_data          (fwd_data[3*GROUP_PORTS*CHAR_BITS +: GROUP_PORTS*CHAR_BITS]),
    .fwd_valid         (fwd_valid[3*GROUP_PORTS +: GROUP_PORTS]),
    .fwd_plane         (fwd_plane[3*GROUP_PORTS*PLANE_BITS +: GROUP_PORTS*PLANE_BITS]),
    .fwd_stop          (fwd_stop[3*GROUP_PATHS +: GROUP_PATHS]),
    .out_data          (out_data[3*GROUP_PORTS*CHAR_BITS +: GROUP_PORTS*CHAR_BITS]),
    .out_valid         (out_valid[3*GROUP_PORTS +: GROUP_PORTS]),
    .out_stop          (out_stop[3*GROUP_PORTS +: GROUP_PORTS]),
    .rt_valid          (rt_valid),
    .rt_write          (rt_write),
    .rt_address        (rt_address),
    .rt_wdata          (rt_wdata),
    .rt_ack            (rt_ack[3]),
    .rt_rdata          (rt_rdata[3*32 +: 32]),
    .rt_ready          (rt_ready[3]),
    .cfg_output_enable (port_enable),
    .cfg_port_enable   (port_enable[15:12]),
    .stat_packet       (stat_packet[15:12]),
    .stat_discard      (stat_discard[15:12])
  );

  // Scan is stitched in layout for the top's own chains
  assign scan_out[TOP_CHAINS-1:GROUPS*GROUP_CHAINS] = '0;

  // Register every request in the spine. A request crosses the spine to an arbiter on the far side, which takes
  // more than the cycle that is left after the arbiter's logic. The near arbiters read the same register, so that
  // every output sees a request at the same edge. A request is held until its grant, and the copy here lasts one
  // edge longer while the output is locked, so it never wins a second decision.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spine_valid <= '0;
      spine_output <= '0;
      spine_priority <= '0;
    end else begin
      spine_valid <= req_valid;
      spine_output <= req_output;
      spine_priority <= req_priority;
    end
  end

  // Register each output's stop beside its arbiter
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      output_stopped <= '0;
    end else begin
      output_stopped <= out_stop;
    end
  end

  // Output arbiters
  for (genvar o = 0; o < PORTS; o++) begin : g_arbiter
    swr_output_arbiter #(
      .OUTPUT (o)
    ) u_arbiter (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .request_valid    (spine_valid),
      .request_output   (spine_output),
      .request_priority (spine_priority),
      .request_aged     (request_aged),
      .path_end         (path_end[o]),
      .output_stopped   (output_stopped[o]),
      .decision         (output_decision[o]),
      .lock_valid       (lock_valid[o]),
      .lock_requester   (lock_requester[o*REQUESTER_BITS +: REQUESTER_BITS]),
      .grant_pulse      (grant_pulse[o])
    );
  end

  // Request ages
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_age
    swr_request_age u_age (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .request_valid   (spine_valid[r]),
      .request_output  (spine_output[r*PORT_BITS +: PORT_BITS]),
      .output_decision (output_decision),
      .granted         (grant_valid[r]),
      .aged            (request_aged[r])
    );
  end

  // Crossbar planes
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    swr_crossbar_plane #(
      .PLANE (p)
    ) u_plane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .lock_valid     (lock_valid),
      .lock_requester (lock_requester),
      .grant_pulse    (grant_pulse),
      .fwd_data       (fwd_data),
      .fwd_valid      (fwd_valid),
      .fwd_plane      (fwd_plane),
      .out_stop       (out_stop),
      .out_data       (plane_data[p]),
      .out_valid      (plane_valid[p]),
      .path_grant     (plane_grant[p]),
      .path_stop      (plane_stop[p])
    );

    for (genvar i = 0; i < PORTS; i++) begin : g_path
      assign grant_valid[i*PLANES + p] = plane_grant[p][i];
      assign fwd_stop[i*PLANES + p] = plane_stop[p][i];
    end
  end

  // Merge the planes for each output. Only the plane that holds the output's lock carries characters to it, and an
  // idle plane register is zero.
  always_comb begin
    out_data = '0;
    out_valid = '0;
    for (int p = 0; p < PLANES; p++) begin
      out_data = out_data | plane_data[p];
      out_valid = out_valid | plane_valid[p];
    end
  end

  // Release a lock on the end of its packet
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      path_end[o] = out_valid[o] && out_data[o*CHAR_BITS + CHAR_BITS - 1];
    end
  end

  // Bus side of the bridge. The slave takes hresetn directly, because AHB-Lite releases it on an hclk edge and a
  // transfer may start in the next cycle, which the synchronised reset would still hold.
  swr_ahb_slave u_ahb_slave (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .core_in_reset        (core_in_reset),
    .bridge_acknowledge_n (bus_acknowledge_n),
    .bridge_rdata         (bridge_rdata),
    .bridge_request_n     (bus_request_n),
    .bridge_index         (bridge_index),
    .bridge_write         (bridge_write),
    .bridge_wdata         (bridge_wdata)
  );

  // Catch a core reset of any length in the bus domain, then synchronise it. The view is inverted so that it
  // reads as out of reset after a bus reset, and a transfer taken before the real state arrives still waits for the
  // acknowledge to fall and ends with ERROR if the core turns out to be in reset.
  swr_synchroniser u_core_reset_catch (
    .clk      (hclk),
    .rst_n    (core_rst_n),
    .data_in  (1'b1),
    .data_out (core_running_caught)
  );

  swr_synchroniser u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (bus_rst_n),
    .data_in  (!core_running_caught),
    .data_out (core_in_reset)
  );

  // The bus side's view of a core reset has settled once the caught level has stood for two more hclk edges: both
  // stages of u_core_reset_sync then hold it. The core acts on no request until it has seen that, so that it never
  // performs a request that the bus side answers ERROR.
  swr_synchroniser u_core_reset_told (
    .clk      (hclk),
    .rst_n    (core_rst_n),
    .data_in  (core_running_caught),
    .data_out (core_running_told)
  );

  swr_synchroniser u_bus_view_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (core_running_told),
    .data_out (bus_view_running)
  );

  // The bus side resets its view of the acknowledge to asserted, and the core side its view of the request, so that
  // neither side starts before it has seen the other side idle.
  swr_synchroniser u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (bus_rst_n),
    .data_in  (core_acknowledge_n),
    .data_out (bus_acknowledge_n)
  );

  swr_synchroniser u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (bus_request_n),
    .data_out (core_request_n)
  );

  // The synchronised bus reset stays low for at least one hclk period, so the faster core clock always sees it
  swr_synchroniser u_bus_active_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (bus_rst_n),
    .data_out (bus_active)
  );

  // Core side of the bridge and the registers
  swr_registers u_registers (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bridge_request_n     (core_request_n),
    .bus_active           (bus_active),
    .bus_view_running     (bus_view_running),
    .bridge_index         (bridge_index),
    .bridge_write         (bridge_write),
    .bridge_wdata         (bridge_wdata),
    .bridge_acknowledge_n (core_acknowledge_n),
    .bridge_rdata         (bridge_rdata),
    .port_enable          (port_enable),
    .link_running         (link_running),
    .output_locked        (lock_valid),
    .packet_event         (stat_packet),
    .discard_event        (stat_discard),
    .rt_valid             (rt_valid),
    .rt_write             (rt_write),
    .rt_address           (rt_address),
    .rt_wdata             (rt_wdata),
    .rt_ack               (rt_ack),
    .rt_rdata             (rt_rdata),
    .rt_ready             (rt_ready)
  );

endmodule
