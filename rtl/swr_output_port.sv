// Output port

module swr_output_port
  import swr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Crossbar side
  input  logic [CHAR_BITS-1:0] out_data,
  input  logic                 out_valid,
  output logic                 out_stop,

  // Link transmit
  output logic [CHAR_BITS-1:0] tx_data,
  output logic                 tx_valid,
  input  logic                 tx_ready,
  input  logic                 link_up,
  input  logic                 running
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int LEVEL_BITS = POINTER_BITS + 1;

  // Elastic buffer
  logic                 entry_valid;
  logic [CHAR_BITS-1:0] entry_char;
  logic                 skid_valid;
  logic [CHAR_BITS-1:0] skid_char;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_char <= '0;
    end else begin
      entry_valid <= out_valid;
      entry_char <= out_data;
    end
  end

  // Drop characters while the link is stopped and up to the end of a cut packet
  logic                 arrive_valid;
  logic [CHAR_BITS-1:0] arrive_char;
  logic                 arrive_take;
  logic                 fifo_room;
  logic                 in_packet;
  logic                 cut;
  logic                 dropping;
  logic                 fifo_write;

  assign arrive_valid = skid_valid || entry_valid;
  assign arrive_char = skid_valid ? skid_char : entry_char;
  assign dropping = !link_up || cut;
  assign arrive_take = arrive_valid && (dropping || fifo_room);
  assign fifo_write = arrive_take && !dropping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_char <= '0;
      in_packet <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (skid_valid && arrive_take) begin
        skid_valid <= entry_valid;
        skid_char <= entry_char;
      end else if (!skid_valid && entry_valid && !arrive_take) begin
        skid_valid <= 1'b1;
        skid_char <= entry_char;
      end

      if (arrive_take) begin
        in_packet <= !arrive_char[8];
      end

      if (!link_up) begin
        cut <= arrive_take ? !arrive_char[8] : in_packet;
      end else if (cut && arrive_take && arrive_char[8]) begin
        cut <= 1'b0;
      end
    end
  end

  // Character FIFO
  logic [CHAR_BITS-1:0]    fifo_char [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] fifo_read;
  logic [POINTER_BITS-1:0] fifo_write_pointer;
  logic [LEVEL_BITS-1:0]   fifo_level;
  logic                    fifo_pop;
  logic                    tx_load;
  logic                    tx_taken;
  logic [LEVEL_BITS-1:0]   level_ahead;

  assign fifo_room = fifo_level != LEVEL_BITS'(FIFO_DEPTH);

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic                 entry_clk;
    logic [CHAR_BITS-1:0] stored;

    swr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_write && fifo_write_pointer == POINTER_BITS'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= arrive_char;
      end
    end

    assign fifo_char[i] = stored;
  end

  // A packet cut by a disable after its header was transmitted is ended with an EEP once the port is enabled again,
  // before any other character. After a stopped link the far end's link restart ends it instead.
  logic tx_open;
  logic end_owed;
  logic end_load;

  assign tx_taken = tx_valid && tx_ready;
  assign end_load = link_up && end_owed && (!tx_valid || tx_ready);
  assign tx_load = link_up && !end_owed && fifo_level != '0 && (!tx_valid || tx_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_open <= 1'b0;
      end_owed <= 1'b0;
    end else if (!running) begin
      tx_open <= 1'b0;
      end_owed <= 1'b0;
    end else begin
      if (tx_taken) begin
        tx_open <= !tx_data[8];
      end
      if (!link_up) begin
        end_owed <= tx_taken ? !tx_data[8] : tx_open;
      end else if (end_load) begin
        end_owed <= 1'b0;
      end
    end
  end
  assign fifo_pop = tx_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write_pointer <= '0;
      fifo_level <= '0;
    end else if (!link_up) begin
      fifo_read <= '0;
      fifo_write_pointer <= '0;
      fifo_level <= '0;
    end else begin
      if (fifo_write) begin
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_level <= fifo_level + LEVEL_BITS'(fifo_write) - LEVEL_BITS'(fifo_pop);
    end
  end

  // Stop and go levels, counted without the read of this cycle
  assign level_ahead = fifo_level + LEVEL_BITS'(fifo_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_stop <= 1'b0;
    end else if (level_ahead >= LEVEL_BITS'(FIFO_STOP_LEVEL)) begin
      out_stop <= 1'b1;
    end else if (level_ahead < LEVEL_BITS'(FIFO_GO_LEVEL)) begin
      out_stop <= 1'b0;
    end
  end

  // Link transmit register
  logic [CHAR_BITS-1:0] last_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      last_sent <= '0;
    end else begin
      if (tx_taken) begin
        last_sent <= tx_data;
      end
      if (end_load) begin
        tx_valid <= 1'b1;
        tx_data <= CHAR_EEP;
      end else if (tx_load) begin
        tx_valid <= 1'b1;
        tx_data <= fifo_char[fifo_read];
      end else if (tx_taken) begin
        tx_valid <= 1'b0;
      end else if (!link_up && tx_valid) begin
        tx_valid <= 1'b0;
        tx_data <= last_sent;
      end
    end
  end

endmodule
