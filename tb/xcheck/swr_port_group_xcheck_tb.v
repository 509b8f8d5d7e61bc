// Partition four-state reset testbench

`timescale 1ns/10ps

module xcheck_tb;

  parameter CHECK_CYCLES = 400;

  reg         clk;
  reg         rst_n;
  reg  [35:0] rx_data;
  reg  [3:0]  rx_valid;
  reg  [3:0]  link_running;
  reg  [3:0]  tx_ready;
  wire [3:0]  rx_ready;
  wire [3:0]  rx_credit;
  wire [35:0] tx_data;
  wire [3:0]  tx_valid;
  wire [7:0]  req_valid;
  wire [31:0] req_output;
  wire [7:0]  req_priority;
  reg  [7:0]  grant_valid;
  wire [35:0] fwd_data;
  wire [3:0]  fwd_valid;
  wire [3:0]  fwd_plane;
  reg  [7:0]  fwd_stop;
  reg  [35:0] out_data;
  reg  [3:0]  out_valid;
  wire [3:0]  out_stop;
  reg         rt_valid;
  reg         rt_write;
  reg  [7:0]  rt_address;
  reg  [31:0] rt_wdata;
  wire        rt_ack;
  wire [31:0] rt_rdata;
  wire        rt_ready;
  reg  [15:0] cfg_output_enable;
  reg  [3:0]  cfg_port_enable;
  wire [3:0]  stat_packet;
  wire [3:0]  stat_discard;
  reg         test_mode;
  reg         scan_en;
  reg  [1:0]  scan_in;
  wire [1:0]  scan_out;

  swr_port_group dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .link_running      (link_running),
    .tx_ready          (tx_ready),
    .rx_ready          (rx_ready),
    .rx_credit         (rx_credit),
    .tx_data           (tx_data),
    .tx_valid          (tx_valid),
    .req_valid         (req_valid),
    .req_output        (req_output),
    .req_priority      (req_priority),
    .grant_valid       (grant_valid),
    .fwd_data          (fwd_data),
    .fwd_valid         (fwd_valid),
    .fwd_plane         (fwd_plane),
    .fwd_stop          (fwd_stop),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_stop          (out_stop),
    .rt_valid          (rt_valid),
    .rt_write          (rt_write),
    .rt_address        (rt_address),
    .rt_wdata          (rt_wdata),
    .rt_ack            (rt_ack),
    .rt_rdata          (rt_rdata),
    .rt_ready          (rt_ready),
    .cfg_output_enable (cfg_output_enable),
    .cfg_port_enable   (cfg_port_enable),
    .stat_packet       (stat_packet),
    .stat_discard      (stat_discard)
  );

  initial begin
    clk = 1'b0;
    forever #3.75 clk = ~clk;
  end

  // Count the unknown samples of the checked outputs
  reg     checking;
  integer checked_cycles;
  integer samples;
  integer unknown;
  integer credits;
  integer acknowledges;

  `define CHECK_KNOWN(signal) \
    begin \
      samples = samples + 1; \
      if (^(signal) === 1'bx) begin \
        unknown = unknown + 1; \
        if (unknown <= 20) \
          $display("XCHECK UNKNOWN %s = %b at %0t", `"signal`", signal, $time); \
      end \
    end

  // Data buses qualified by a valid or an acknowledge are left out
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      credits = credits + $countones(rx_credit);
      acknowledges = acknowledges + (rt_ack === 1'b1);
      `CHECK_KNOWN(rx_ready)
      `CHECK_KNOWN(rx_credit)
      `CHECK_KNOWN(tx_valid)
      `CHECK_KNOWN(tx_data)
      `CHECK_KNOWN(req_valid)
      `CHECK_KNOWN(fwd_valid)
      `CHECK_KNOWN(out_stop)
      `CHECK_KNOWN(rt_ack)
      `CHECK_KNOWN(rt_ready)
      `CHECK_KNOWN(stat_packet)
      `CHECK_KNOWN(stat_discard)
      `CHECK_KNOWN(scan_out)
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    checking = 1'b0;
    checked_cycles = 0;
    samples = 0;
    unknown = 0;
    credits = 0;
    acknowledges = 0;

    // Drive every input to a known value, with the reset asserted
    rst_n = 1'b0;
    rx_data = 36'd0;
    rx_valid = 4'd0;
    link_running = 4'hf;
    tx_ready = 4'hf;
    grant_valid = 8'd0;
    fwd_stop = 8'd0;
    out_data = 36'd0;
    out_valid = 4'd0;
    rt_valid = 1'b0;
    rt_write = 1'b0;
    rt_address = 8'd0;
    rt_wdata = 32'd0;
    cfg_output_enable = 16'hffff;
    cfg_port_enable = 4'hf;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'd0;
    repeat (8) @(posedge clk);

    // Release the reset as the top's synchroniser does, on a falling edge
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset released at %0t", $time);
    repeat (4) @(posedge clk);
    checking = 1'b1;
    $display("checking outputs from %0t for %0d cycles", $time, CHECK_CYCLES);

    // Read one table entry once the table is cleared
    wait (checked_cycles == 300);
    @(posedge clk);
    #1;
    rt_valid = 1'b1;
    rt_address = 8'h20;
    @(posedge clk);
    #1;
    rt_valid = 1'b0;
    wait (checked_cycles == CHECK_CYCLES);

    checking = 1'b0;
    $display("%0d credit pulses, %0d table acknowledges, rt_ready %b", credits, acknowledges, rt_ready);
    $display("XCHECK SAMPLES %0d", samples);
    $display("XCHECK UNKNOWN SAMPLES %0d", unknown);
    $display({"XCHECK CHECKED rx_ready rx_credit tx_valid tx_data req_valid fwd_valid out_stop rt_ack rt_ready ",
              "stat_packet stat_discard scan_out"});
    $display("XCHECK DONE");
    $finish;
  end

endmodule
