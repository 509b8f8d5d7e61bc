// Receive port and header decode

module swr_rx_port
  import swr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Link receive
  input  logic [CHAR_BITS-1:0] rx_data,
  input  logic                 rx_valid,
  output logic                 rx_ready,
  input  logic                 link_up,
  input  logic                 link_running,
  input  logic                 table_ready,
  input  logic [PORTS-1:0]     output_enable,

  // Table lookup
  output logic                 lookup_request,
  output logic [7:0]           lookup_address,
  input  logic                 lookup_grant,
  input  logic [31:0]          table_data,

  // Decoded characters
  output logic                 store_valid,
  output logic [CHAR_BITS-1:0] store_char,
  output logic [PORT_BITS-1:0] store_queue,
  output logic [PORTS-1:0]     store_select,
  output logic                 store_first,
  output logic                 store_priority,
  output logic                 link_valid,
  output logic [2:0]           pending_next,

  // Counters
  output logic                 stat_packet,
  output logic                 stat_discard
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = 2;

  // Link register
  logic [CHAR_BITS-1:0] link_char;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_char <= '0;
    end else begin
      link_valid <= rx_valid && rx_ready;
      link_char <= rx_data;
    end
  end

  // End a cut packet with EEP once the link register is empty
  logic                      in_packet;
  logic                      inject;
  logic                      cut_discard;
  logic                      incoming_valid;
  logic [CHAR_BITS-1:0]      incoming_char;
  logic [POINTER_BITS:0]     wait_count;

  assign inject = !link_up && in_packet && !link_valid && !rx_ready && wait_count < (POINTER_BITS + 1)'(DEPTH);
  assign incoming_valid = (link_valid && !cut_discard) || inject;
  assign incoming_char = !link_valid ? CHAR_EEP
                       : link_char[8] ? (link_char[0] ? CHAR_EEP : CHAR_EOP)
                       : link_char;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (incoming_valid) begin
      in_packet <= !incoming_char[8];
    end
  end

  // Drop the rest of a packet cut by a disable. The far end still sends it once the port is enabled again, and its
  // end marker is credited and stores nothing, so it pays for the EEP of the cut. A stopped link restarts the far
  // end at a header, so it ends the discard.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_discard <= 1'b0;
    end else if (!link_running) begin
      cut_discard <= 1'b0;
    end else if (inject) begin
      cut_discard <= 1'b1;
    end else if (link_valid && link_char[8]) begin
      cut_discard <= 1'b0;
    end
  end

  // Characters waiting behind a header lookup
  logic [CHAR_BITS-1:0]    wait_char [DEPTH];
  logic [POINTER_BITS-1:0] wait_read;
  logic [POINTER_BITS-1:0] wait_write;
  logic                    expect_header;
  logic                    head_valid;
  logic [CHAR_BITS-1:0]    head_char;
  logic                    head_from_wait;
  logic                    head_logical;
  logic                    pop;
  logic                    push;
  logic [POINTER_BITS:0]   wait_count_next;

  assign head_from_wait = wait_count != '0;
  assign head_valid = head_from_wait || incoming_valid;
  assign head_char = head_from_wait ? wait_char[wait_read] : incoming_char;
  assign head_logical = expect_header && !head_char[8] && head_char[7:5] != 3'b000;
  assign lookup_request = head_valid && head_logical;
  assign lookup_address = head_char[7:0];
  assign pop = head_valid && (!head_logical || lookup_grant);
  assign push = incoming_valid && (head_from_wait || !pop);

  always_comb begin
    wait_count_next = wait_count;
    if (push) begin
      wait_count_next = wait_count_next + 1'b1;
    end
    if (pop && head_from_wait) begin
      wait_count_next = wait_count_next - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_read <= '0;
      wait_write <= '0;
      wait_count <= '0;
      expect_header <= 1'b1;
      for (int i = 0; i < DEPTH; i++) begin
        wait_char[i] <= '0;
      end
    end else begin
      wait_count <= wait_count_next;
      if (push) begin
        wait_char[wait_write] <= incoming_char;
        wait_write <= wait_write + 1'b1;
      end
      if (pop && head_from_wait) begin
        wait_read <= wait_read + 1'b1;
      end
      if (pop) begin
        expect_header <= head_char[8];
      end
    end
  end

  // Accept a character only when it fits even if the next one arrives as well
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= link_up
               && table_ready
               && wait_count_next + (POINTER_BITS + 1)'(rx_ready) <= (POINTER_BITS + 1)'(DEPTH - 1);
    end
  end

  // Decode stage
  logic                 decode_valid;
  logic [CHAR_BITS-1:0] decode_char;
  logic                 decode_header;
  logic                 decode_path;
  logic [PORT_BITS-1:0] decode_path_output;

  // Table stage
  logic                 lookup_valid;
  logic [CHAR_BITS-1:0] lookup_char;
  logic                 lookup_header;
  logic                 lookup_logical;
  logic                 lookup_path;
  logic [PORT_BITS-1:0] lookup_path_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_char <= '0;
      decode_header <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_char <= '0;
      lookup_header <= 1'b0;
      lookup_logical <= 1'b0;
      lookup_path <= 1'b0;
      lookup_path_output <= '0;
    end else begin
      decode_valid <= pop;
      decode_char <= head_char;
      decode_header <= expect_header;
      lookup_valid <= decode_valid;
      lookup_char <= decode_char;
      lookup_header <= decode_header;
      lookup_logical <= decode_header && !decode_char[8] && decode_char[7:5] != 3'b000;
      lookup_path <= decode_path;
      lookup_path_output <= decode_path_output;
    end
  end

  // Path address 1 to 16 selects port address - 1
  assign decode_path = decode_header && !decode_char[8] && decode_char[7:5] == 3'b000
                     && decode_char[4:0] != 5'd0 && decode_char[4:0] <= 5'd16;
  assign decode_path_output = PORT_BITS'(decode_char[4:0] - 5'd1);

  // Choose the lowest-numbered enabled output of the entry
  logic [PORTS-1:0]     candidates;
  logic [PORTS-1:0]     below;
  logic [PORT_BITS-1:0] logical_output;
  logic                 logical_found;

  assign candidates = table_data[PORTS-1:0] & output_enable;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      below[i] = |(candidates & ((PORTS'(1) << i) - PORTS'(1)));
    end
  end

  logic [PORTS-1:0] logical_select;

  assign logical_select = candidates & ~below;

  always_comb begin
    logical_output = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (logical_select[i]) begin
        logical_output = logical_output | PORT_BITS'(i);
      end
    end
  end

  assign logical_found = |candidates;

  // Route or discard the packet
  logic                 packet_discard;
  logic [PORT_BITS-1:0] packet_queue;
  logic                 packet_priority;
  logic                 packet_first_pending;
  logic                 header_forward;
  logic                 header_delete;
  logic [PORT_BITS-1:0] header_queue;
  logic                 header_priority;

  always_comb begin
    header_forward = 1'b0;
    header_delete = 1'b1;
    header_queue = lookup_path_output;
    header_priority = 1'b0;
    if (lookup_logical) begin
      header_forward = logical_found;
      header_delete = table_data[ENTRY_DELETE_BIT];
      header_queue = logical_output;
      header_priority = table_data[ENTRY_PRIORITY_BIT];
    end else if (lookup_path) begin
      header_forward = output_enable[lookup_path_output];
    end
  end

  always_comb begin
    store_valid = 1'b0;
    store_char = lookup_char;
    store_queue = packet_queue;
    store_select = PORTS'(1) << packet_queue;
    store_first = packet_first_pending;
    store_priority = packet_priority;
    if (lookup_valid && lookup_header) begin
      store_valid = header_forward && !header_delete;
      store_queue = header_queue;
      store_select = lookup_logical ? logical_select : PORTS'(1) << lookup_path_output;
      store_first = 1'b1;
      store_priority = header_priority;
    end else if (lookup_valid) begin
      store_valid = !packet_discard;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_discard <= 1'b0;
      packet_queue <= '0;
      packet_priority <= 1'b0;
      packet_first_pending <= 1'b0;
      stat_packet <= 1'b0;
      stat_discard <= 1'b0;
    end else begin
      stat_packet <= lookup_valid && lookup_header && header_forward;
      stat_discard <= lookup_valid && lookup_header && !header_forward;
      if (lookup_valid && lookup_header) begin
        packet_discard <= !header_forward;
        packet_queue <= header_queue;
        packet_priority <= header_priority;
        packet_first_pending <= header_forward && header_delete;
      end else if (store_valid) begin
        packet_first_pending <= 1'b0;
      end
    end
  end

  // Characters accepted but not yet stored or dropped
  logic [2:0] pending;

  assign pending_next = pending + 3'(incoming_valid) - 3'(lookup_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

endmodule
