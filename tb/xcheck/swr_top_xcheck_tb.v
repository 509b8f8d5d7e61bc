// Top-level four-state reset testbench

`timescale 1ns/10ps

module xcheck_tb;

  parameter CHECK_CYCLES = 400;

  reg          clk;
  reg          rst_n;
  reg  [143:0] rx_data;
  reg  [15:0]  rx_valid;
  wire [15:0]  rx_ready;
  wire [15:0]  rx_credit;
  wire [143:0] tx_data;
  wire [15:0]  tx_valid;
  reg  [15:0]  tx_ready;
  reg  [15:0]  link_running;
  reg          hclk;
  reg          hresetn;
  reg          hsel;
  reg  [11:0]  haddr;
  reg  [1:0]   htrans;
  reg          hwrite;
  reg  [2:0]   hsize;
  reg  [31:0]  hwdata;
  reg          hready;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;
  reg          test_mode;
  reg          scan_en;
  reg  [10:0]  scan_in;
  wire [10:0]  scan_out;

  swr_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_credit    (rx_credit),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .link_running (link_running),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks at their functional periods
  initial begin
    clk = 1'b0;
    forever #3.75 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #1.3;
    forever #10 hclk = ~hclk;
  end

  // Count the unknown samples of the checked outputs
  reg     checking;
  integer checked_cycles;
  integer samples;
  integer unknown;
  integer credits;

  `define CHECK_KNOWN(signal) \
    begin \
      samples = samples + 1; \
      if (^(signal) === 1'bx) begin \
        unknown = unknown + 1; \
        if (unknown <= 20) \
          $display("XCHECK UNKNOWN %s = %b at %0t", `"signal`", signal, $time); \
      end \
    end

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      credits = credits + $countones(rx_credit);
      `CHECK_KNOWN(rx_ready)
      `CHECK_KNOWN(rx_credit)
      `CHECK_KNOWN(tx_valid)
      `CHECK_KNOWN(tx_data)
      `CHECK_KNOWN(scan_out)
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      `CHECK_KNOWN(hreadyout)
      `CHECK_KNOWN(hresp)
      `CHECK_KNOWN(hrdata)
    end
  end

  // One AHB-Lite read, address phase then data phase
  task bus_read;
    input  [11:0] address;
    output [31:0] data;
    output        error;
    begin
      @(posedge hclk);
      #1;
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = 1'b0;
      hsize = 3'd2;
      @(posedge hclk);
      while (hreadyout !== 1'b1)
        @(posedge hclk);
      #1;
      hsel = 1'b0;
      htrans = 2'b00;
      @(posedge hclk);
      while (hreadyout !== 1'b1)
        @(posedge hclk);
      data = hrdata;
      error = hresp;
    end
  endtask

  reg   [31:0] read_data;
  reg          read_error;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    checking = 1'b0;
    checked_cycles = 0;
    samples = 0;
    unknown = 0;
    credits = 0;

    // Drive every input to a known value, with both resets asserted
    rst_n = 1'b0;
    hresetn = 1'b0;
    rx_data = 144'd0;
    rx_valid = 16'd0;
    tx_ready = 16'hffff;
    link_running = 16'hffff;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd0;
    hwdata = 32'd0;
    hready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 11'd0;
    repeat (8) @(posedge clk);

    // Release both resets, hresetn on an hclk edge as AHB-Lite requires
    #2 rst_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    $display("resets released at %0t", $time);

    // Let the synchronisers settle
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge clk);
    checking = 1'b1;
    $display("checking outputs from %0t for %0d core cycles", $time, CHECK_CYCLES);

    // Read ID once the routing tables are cleared
    wait (checked_cycles == 300);
    bus_read(12'h000, read_data, read_error);
    $display("ID read %h, response %b at %0t", read_data, read_error, $time);
    wait (checked_cycles == CHECK_CYCLES);

    checking = 1'b0;
    $display("%0d credit pulses", credits);
    $display("XCHECK SAMPLES %0d", samples);
    $display("XCHECK UNKNOWN SAMPLES %0d", unknown);
    $display("XCHECK CHECKED rx_ready rx_credit tx_valid tx_data scan_out hreadyout hresp hrdata");
    $display("XCHECK DONE");
    $finish;
  end

endmodule
