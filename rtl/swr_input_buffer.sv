// Input buffer

module swr_input_buffer
  import swr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // Decoded characters
  input  logic                        store_valid,
  input  logic [CHAR_BITS-1:0]        store_char,
  input  logic [PORT_BITS-1:0]        store_queue,
  input  logic [PORTS-1:0]            store_select,
  input  logic                        store_first,
  input  logic                        store_priority,

  // Link state and credit
  input  logic                        link_running,
  input  logic                        link_up,
  input  logic                        table_ready,
  input  logic                        link_valid,
  input  logic [2:0]                  pending_next,
  output logic                        rx_credit,

  // Requests
  output logic [PLANES-1:0]           req_valid,
  output logic [PLANES*PORT_BITS-1:0] req_output,
  output logic [PLANES-1:0]           req_priority,
  input  logic [PLANES-1:0]           grant_valid,

  // Forwarded characters
  output logic [CHAR_BITS-1:0]        fwd_data,
  output logic                        fwd_valid,
  output logic [PLANE_BITS-1:0]       fwd_plane,
  input  logic [PLANES-1:0]           fwd_stop
);

  localparam int QUEUES = PORTS;
  localparam int ADDRESS_BITS = SEGMENT_BITS + 2;
  localparam int COUNT_BITS = SEGMENT_BITS + 1;
  localparam int CREDIT_BITS = 6;
  localparam int RESERVE_BITS = 7;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_FETCH,
    SLOT_FETCH_WAIT,
    SLOT_REQUEST,
    SLOT_GRANTED,
    SLOT_OPEN,
    SLOT_DRAIN
  } slot_state_t;

  // Segments that c credited characters can open in up to 16 queues
  function automatic logic [RESERVE_BITS-1:0] reserve_segments(input logic [RESERVE_BITS-1:0] characters);
    logic [RESERVE_BITS-1:0] beyond;
    if (characters < RESERVE_BITS'(QUEUES)) begin
      return characters;
    end
    beyond = characters - RESERVE_BITS'(QUEUES);
    return RESERVE_BITS'(QUEUES) + (beyond >> 2);
  endfunction

  // Lowest set queue
  function automatic logic [PORT_BITS-1:0] lowest_queue(input logic [QUEUES-1:0] candidates);
    lowest_queue = '0;
    for (int i = 0; i < QUEUES; i++) begin
      if (candidates[i] && !(|(candidates & ((QUEUES'(1) << i) - QUEUES'(1))))) begin
        lowest_queue = lowest_queue | PORT_BITS'(i);
      end
    end
  endfunction

  // Next queue after the last one served
  function automatic logic [PORT_BITS-1:0] next_queue(input logic [QUEUES-1:0] candidates,
                                                      input logic [PORT_BITS-1:0] last);
    logic [QUEUES-1:0] above;
    above = candidates & ~((QUEUES'(2) << last) - QUEUES'(1));
    return |above ? lowest_queue(above) : lowest_queue(candidates);
  endfunction

  // Next slot after the last one served
  function automatic logic [PLANE_BITS-1:0] next_slot(input logic [PLANES-1:0] candidates,
                                                      input logic [PLANE_BITS-1:0] last);
    next_slot = last;
    for (int i = PLANES; i >= 1; i--) begin
      if (candidates[(int'(last) + i) % PLANES]) begin
        next_slot = PLANE_BITS'((int'(last) + i) % PLANES);
      end
    end
  endfunction

  // Lowest set slot
  function automatic logic [PLANE_BITS-1:0] lowest_slot(input logic [PLANES-1:0] candidates);
    lowest_slot = '0;
    for (int i = PLANES - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        lowest_slot = PLANE_BITS'(i);
      end
    end
  endfunction

  // Registered crossbar inputs
  logic [PLANES-1:0] grant_q;
  logic [PLANES-1:0] stop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= '0;
      stop_q <= '0;
    end else begin
      grant_q <= grant_valid;
      stop_q <= fwd_stop;
    end
  end

  // Queue, segment and slot state
  logic [QUEUES-1:0]       queue_owned;
  logic [SEGMENT_BITS-1:0] head_segment [QUEUES];
  logic [2:0]              head_offset [QUEUES];
  logic [SEGMENT_BITS-1:0] tail_segment [QUEUES];
  logic [2:0]              tail_count [QUEUES];
  logic [SEGMENT_BITS-1:0] next_segment [SEGMENTS];
  logic [SEGMENTS-1:0]     free_map;
  logic [SEGMENT_BITS-1:0] free_head;
  logic [COUNT_BITS-1:0]   free_count;

  slot_state_t             slot_state [PLANES];
  logic [PORT_BITS-1:0]    slot_output [PLANES];
  logic [CHAR_BITS-1:0]    slot_header [PLANES];
  logic [PLANES-1:0]       slot_priority;
  logic [PLANES-1:0]       slot_end_written;
  logic [PLANE_BITS-1:0]   last_read_slot;
  logic [PORT_BITS-1:0]    last_fetch_queue;

  logic                    write_enable;
  logic [QUEUES-1:0]       write_select;
  logic                    write_in_packet;
  logic [PORT_BITS-1:0]    write_queue;
  logic [ADDRESS_BITS-1:0] write_first_address;

  logic [CREDIT_BITS-1:0]  credit;
  logic [RESERVE_BITS-1:0] reserved;
  logic                    hold;

  // Read pipeline beside the macro
  logic                    read_pending;
  logic [PLANE_BITS-1:0]   read_slot;
  logic                    read_fetch;
  logic [15:0]             sram_read_data;
  logic                    data_valid;
  logic                    data_fresh;
  logic [CHAR_BITS-1:0]    data_char;
  logic                    data_priority;
  logic [PLANE_BITS-1:0]   data_slot;
  logic                    data_fetch;
  logic                    spare_valid;
  logic [CHAR_BITS-1:0]    spare_char;
  logic [PLANE_BITS-1:0]   spare_slot;

  // Queue status
  logic [QUEUES-1:0] queue_empty;
  logic [QUEUES-1:0] same_segment;
  logic [QUEUES-1:0] last_word;
  logic [QUEUES-1:0] queue_held;
  logic              arriving_head;
  logic [QUEUES-1:0] queue_eligible;
  logic              space_ok;
  logic              arriving_holds;

  always_comb begin
    queue_held = '0;
    for (int s = 0; s < PLANES; s++) begin
      if (slot_state[s] != SLOT_FREE) begin
        queue_held[slot_output[s]] = 1'b1;
      end
    end
  end

  // An empty queue gives back its tail segment, so it holds no segment
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      same_segment[q] = head_segment[q] == tail_segment[q];
      queue_empty[q] = !queue_owned[q] || (same_segment[q] && head_offset[q] == tail_count[q]);
      last_word[q] = same_segment[q] && head_offset[q] + 3'd1 == tail_count[q];
    end
  end

  // Head packet of the write queue is still arriving
  assign arriving_head = write_in_packet
                       && !head_offset[write_queue][2]
                       && {head_segment[write_queue], head_offset[write_queue][1:0]} == write_first_address;

  // Check the reserve a cycle ahead and skip the cycle after a token, which the check has not seen
  logic space_ok_q;
  logic space_after_token_q;
  logic request_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_ok_q <= 1'b0;
      space_after_token_q <= 1'b0;
    end else begin
      space_ok_q <= RESERVE_BITS'(free_count) >= reserve_segments(reserved + RESERVE_BITS'(TOKEN_CHARS + 1));
      space_after_token_q <= RESERVE_BITS'(free_count)
                          >= reserve_segments(reserved + RESERVE_BITS'(2 * TOKEN_CHARS + 1));
    end
  end

  assign space_ok = space_ok_q && !rx_credit;

  // Count the token of the last cycle for a request instead of skipping the cycle, so that a header stored just
  // after a token still goes straight into its holding register
  assign request_space = rx_credit ? space_after_token_q : space_ok_q;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_eligible[q] = !queue_empty[q]
                        && !queue_held[q]
                        && (request_space || !arriving_head || write_queue != PORT_BITS'(q));
    end
  end

  // Packet now arriving holds an output
  always_comb begin
    arriving_holds = 1'b0;
    for (int s = 0; s < PLANES; s++) begin
      if ((slot_state[s] == SLOT_GRANTED || slot_state[s] == SLOT_OPEN || slot_state[s] == SLOT_DRAIN)
          && !slot_end_written[s]) begin
        arriving_holds = 1'b1;
      end
    end
  end

  // Claim a slot for an arrival at an idle queue
  logic [PLANES-1:0]     slot_free;
  logic                  fast_path;
  logic [PLANE_BITS-1:0] fast_slot;

  always_comb begin
    for (int s = 0; s < PLANES; s++) begin
      slot_free[s] = slot_state[s] == SLOT_FREE;
    end
  end

  // A character in the write stage is not yet counted by queue_empty, and a header must not pass it
  logic [QUEUES-1:0] queue_writing;

  assign queue_writing = write_enable ? write_select : '0;
  assign fast_slot = lowest_slot(slot_free);
  assign fast_path = store_valid
                   && store_first
                   && |(store_select & queue_empty & ~queue_held & ~queue_writing)
                   && |slot_free
                   && request_space;

  // Start a header fetch for a waiting queue
  logic [PLANES-1:0]     fetch_free;
  logic                  fetch_start;
  logic [PLANE_BITS-1:0] fetch_slot;
  logic [PORT_BITS-1:0]  fetch_queue;

  always_comb begin
    fetch_free = slot_free;
    if (fast_path) begin
      fetch_free[fast_slot] = 1'b0;
    end
  end

  // Pick the queue a cycle ahead and check it again when the slot is claimed
  logic fetch_pick_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pick_valid <= 1'b0;
      fetch_queue <= '0;
    end else begin
      fetch_pick_valid <= |queue_eligible;
      fetch_queue <= next_queue(queue_eligible, last_fetch_queue);
    end
  end

  assign fetch_slot = lowest_slot(fetch_free);
  assign fetch_start = |fetch_free && fetch_pick_valid && queue_eligible[fetch_queue];

  // Launch granted headers one a cycle
  logic [PLANES-1:0]     launch_candidate;
  logic                  launch_now;
  logic [PLANE_BITS-1:0] launch_slot;
  logic [CHAR_BITS-1:0]  launch_char;

  always_comb begin
    for (int s = 0; s < PLANES; s++) begin
      launch_candidate[s] = (slot_state[s] == SLOT_REQUEST && grant_q[s]) || slot_state[s] == SLOT_GRANTED;
    end
  end

  assign launch_now = |launch_candidate;
  assign launch_slot = lowest_slot(launch_candidate);
  assign launch_char = slot_header[launch_slot];

  // Forward register source
  logic data_forward;
  logic take_forward;
  logic take_spare;
  logic take_data;
  logic data_stays;
  logic [2:0] occupancy_next;
  logic read_room;

  assign data_forward = data_valid && !data_fetch;
  assign take_forward = !launch_now && (spare_valid || data_forward);
  assign take_spare = take_forward && spare_valid;
  assign take_data = take_forward && !spare_valid;
  assign data_stays = data_forward && !take_data;

  // A read may only start if its data has a register even when a launch blocks the next cycle
  assign occupancy_next = 3'(spare_valid) + 3'(data_valid) + 3'(read_pending)
                        - 3'(take_forward) - 3'(data_valid && data_fetch);
  assign read_room = occupancy_next <= 3'd1;

  // Choose the read of this cycle
  logic [PLANES-1:0]       fetch_candidate;
  logic [PLANES-1:0]       forward_candidate;
  logic                    read_issue;
  logic                    read_is_fetch;
  logic [PLANE_BITS-1:0]   read_slot_select;
  logic [PORT_BITS-1:0]    read_queue;
  logic [ADDRESS_BITS-1:0] slot_head_address [PLANES];
  logic [ADDRESS_BITS-1:0] read_address;

  // Register whether each slot's queue holds data, one cycle late, because a slot never reads twice in a row
  logic [PLANES-1:0] slot_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= '0;
    end else begin
      for (int s = 0; s < PLANES; s++) begin
        slot_data[s] <= !queue_empty[slot_output[s]];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < PLANES; s++) begin
      fetch_candidate[s] = slot_state[s] == SLOT_FETCH;
      forward_candidate[s] = slot_state[s] == SLOT_OPEN
                           && !stop_q[s]
                           && slot_data[s]
                           && !(read_pending && read_slot == PLANE_BITS'(s))
                           && !(data_fresh && data_forward && data_slot == PLANE_BITS'(s) && data_char[8]);
      slot_head_address[s] = {head_segment[slot_output[s]], head_offset[slot_output[s]][1:0]};
    end
  end

  assign read_is_fetch = |fetch_candidate;
  assign read_issue = read_room && (|fetch_candidate || |forward_candidate);
  assign read_slot_select = read_is_fetch ? lowest_slot(fetch_candidate) : next_slot(forward_candidate, last_read_slot);
  assign read_queue = slot_output[read_slot_select];
  assign read_address = slot_head_address[read_slot_select];

  // Segment freed by the read
  logic [QUEUES-1:0]       disown;
  logic                    free_push;
  logic [SEGMENT_BITS-1:0] free_push_segment;

  assign free_push = read_issue && (read_address[1:0] == 2'd3 || |disown);
  assign free_push_segment = read_address[ADDRESS_BITS-1:2];

  // Write stage, one cycle after the output choice, which the header launch does not wait for
  logic [CHAR_BITS-1:0]    write_char;
  logic [PORT_BITS-1:0]    write_index;
  logic                    write_priority;
  logic                    write_first;
  logic                    write_allocate;
  logic [ADDRESS_BITS-1:0] write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_char <= '0;
      write_index <= '0;
      write_priority <= 1'b0;
      write_first <= 1'b0;
    end else begin
      write_enable <= store_valid && !fast_path;
      write_char <= store_char;
      write_index <= store_queue;
      write_priority <= store_priority;
      write_first <= store_first;
    end
  end

  assign write_select = QUEUES'(1) << write_index;

  // Select the write queue with the one-hot output choice
  logic [QUEUES-1:0]       queue_full_tail;
  logic [SEGMENT_BITS-1:0] write_tail_segment;
  logic [1:0]              write_tail_offset;

  always_comb begin
    write_tail_segment = '0;
    write_tail_offset = '0;
    for (int q = 0; q < QUEUES; q++) begin
      queue_full_tail[q] = !queue_owned[q] || tail_count[q] == 3'd4;
      if (write_select[q]) begin
        write_tail_segment = write_tail_segment | tail_segment[q];
        write_tail_offset = write_tail_offset | tail_count[q][1:0];
      end
    end
  end

  assign write_allocate = |(write_select & queue_full_tail);
  assign write_address = write_allocate ? {free_head, 2'b00} : {write_tail_segment, write_tail_offset};

  swr_sram_2p u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({6'b0, write_priority, write_char}),
    .read_enable   (read_issue),
    .read_address  (read_address),
    .read_data     (sram_read_data)
  );

  // Update the queues
  logic [QUEUES-1:0]       read_here;
  logic [QUEUES-1:0]       write_here;
  logic                    step_pending;
  logic [PORT_BITS-1:0]    step_queue;
  logic [SEGMENT_BITS-1:0] step_segment;

  // Follow the link a cycle after the last word of a segment is read, which is safe because a queue is never
  // read in two consecutive cycles
  assign step_segment = next_segment[head_segment[step_queue]];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      read_here[q] = 1'b0;
      for (int s = 0; s < PLANES; s++) begin
        if (read_issue && read_slot_select == PLANE_BITS'(s) && slot_output[s] == PORT_BITS'(q)) begin
          read_here[q] = 1'b1;
        end
      end
      write_here[q] = write_enable && write_select[q];
      disown[q] = read_here[q] && last_word[q] && !write_here[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
      step_queue <= '0;
    end else begin
      step_pending <= read_issue && read_address[1:0] == 2'd3 && !(|disown);
      step_queue <= read_queue;
    end
  end

  // Values shared by every queue
  logic [2:0] read_offset_next;
  logic [2:0] write_count_next;

  assign read_offset_next = {1'b0, read_address[1:0]} + 3'd1;
  assign write_count_next = {1'b0, write_tail_offset} + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_owned <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (write_here[q] && write_allocate) begin
          queue_owned[q] <= 1'b1;
        end else if (disown[q]) begin
          queue_owned[q] <= 1'b0;
        end
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic                    step_here;
    logic                    head_restart;
    logic                    head_clk;
    logic                    tail_clk;
    logic [SEGMENT_BITS-1:0] head;
    logic [2:0]              offset;
    logic [SEGMENT_BITS-1:0] tail;
    logic [2:0]              count;

    assign step_here = step_pending && step_queue == PORT_BITS'(q);
    assign head_restart = write_here[q] && write_allocate && (!queue_owned[q] || disown[q]);

    // Move the head
    swr_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (step_here || read_here[q] || head_restart),
      .test_enable (test_mode),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        offset <= '0;
      end else begin
        if (step_here) begin
          head <= step_segment;
        end else if (head_restart) begin
          head <= free_head;
        end
        offset <= (read_here[q] && !head_restart) ? read_offset_next : 3'd0;
      end
    end

    // Move the tail
    swr_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (write_here[q]),
      .test_enable (test_mode),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail <= '0;
        count <= '0;
      end else begin
        if (write_allocate) begin
          tail <= free_head;
        end
        count <= write_allocate ? 3'd1 : write_count_next;
      end
    end

    assign head_segment[q] = head;
    assign head_offset[q] = offset;
    assign tail_segment[q] = tail;
    assign tail_count[q] = count;
  end

  // Link a new tail segment
  logic link_write;
  logic free_pop;
  logic [SEGMENT_BITS-1:0] link_segment;

  assign free_pop = write_enable && write_allocate;

  // A link written into a segment freed in the same cycle is never read
  assign link_write = free_pop && |(write_select & queue_owned);
  assign link_segment = write_tail_segment;

  for (genvar i = 0; i < SEGMENTS; i++) begin : g_link
    logic                    link_clk;
    logic [SEGMENT_BITS-1:0] link;

    swr_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_write && link_segment == SEGMENT_BITS'(i)),
      .test_enable (test_mode),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        link <= '0;
      end else begin
        link <= free_head;
      end
    end

    assign next_segment[i] = link;
  end

  // Keep the free list as a map of the free segments other than the one held ready, and find the lowest one in two
  // steps of eight to keep the encoder shallow
  logic                    free_other_found;
  logic [SEGMENT_BITS-1:0] free_other_segment;
  logic [7:0] group_free;
  logic [2:0] group_index;
  logic [7:0] group_bits;
  logic [2:0] bit_index;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = |free_map[g*8 +: 8];
    end
    group_index = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        group_index = 3'(g);
      end
    end
    group_bits = free_map[group_index*8 +: 8];
    bit_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (group_bits[i]) begin
        bit_index = 3'(i);
      end
    end
  end

  assign free_other_found = |group_free;
  assign free_other_segment = {group_index, bit_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {{(SEGMENTS - 1){1'b1}}, 1'b0};
      free_head <= '0;
      free_count <= COUNT_BITS'(SEGMENTS);
    end else begin
      if (free_pop && free_other_found) begin
        free_map[free_other_segment] <= 1'b0;
      end
      if (free_push && (free_count != '0) && !(free_pop && !free_other_found)) begin
        free_map[free_push_segment] <= 1'b1;
      end

      if (free_pop) begin
        free_head <= free_other_found ? free_other_segment : free_push_segment;
      end else if (free_push && free_count == '0) begin
        free_head <= free_push_segment;
      end

      if (free_pop && !free_push) begin
        free_count <= free_count - COUNT_BITS'(1);
      end else if (free_push && !free_pop) begin
        free_count <= free_count + COUNT_BITS'(1);
      end
    end
  end

  // Track the packet being written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_in_packet <= 1'b0;
      write_queue <= '0;
      write_first_address <= '0;
    end else begin
      if (store_valid && store_first) begin
        write_in_packet <= !store_char[8];
        write_queue <= store_queue;
      end else if (store_valid && store_char[8]) begin
        write_in_packet <= 1'b0;
      end
      if (write_enable && write_first) begin
        write_first_address <= write_address;
      end
    end
  end

  // Load the header holding registers
  logic [PLANES-1:0]    header_load;
  logic [CHAR_BITS-1:0] header_next [PLANES];
  logic [PLANES-1:0]    priority_next;
  logic [PLANES-1:0]    fast_load;
  logic [PLANES-1:0]    fetch_load;

  always_comb begin
    for (int s = 0; s < PLANES; s++) begin
      fast_load[s] = fast_path && fast_slot == PLANE_BITS'(s);
      fetch_load[s] = slot_state[s] == SLOT_FETCH_WAIT && data_valid && data_fetch && data_slot == PLANE_BITS'(s);
      header_load[s] = fast_load[s] || fetch_load[s];
      header_next[s] = fast_load[s] ? store_char : data_char;
      priority_next[s] = fast_load[s] ? store_priority : data_priority;
    end
  end

  for (genvar s = 0; s < PLANES; s++) begin : g_header
    logic                 header_clk;
    logic [CHAR_BITS-1:0] header;
    logic                 header_priority;

    swr_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_load[s]),
      .test_enable (test_mode),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        header <= '0;
        header_priority <= 1'b0;
      end else begin
        header <= header_next[s];
        header_priority <= priority_next[s];
      end
    end

    assign slot_header[s] = header;
    assign slot_priority[s] = header_priority;
  end

  // Step the request slots
  slot_state_t       state_next [PLANES];
  logic [PLANES-1:0] end_forwarded;
  logic [PLANES-1:0] end_seen;
  logic [PLANES-1:0] launched;
  logic [PLANES-1:0] fast_claim;
  logic [PLANES-1:0] fetch_claim;

  always_comb begin
    for (int s = 0; s < PLANES; s++) begin
      end_forwarded[s] = (take_spare && spare_slot == PLANE_BITS'(s) && spare_char[8])
                       || (take_data && data_slot == PLANE_BITS'(s) && data_char[8]);
      end_seen[s] = data_fresh && data_forward && data_slot == PLANE_BITS'(s) && data_char[8];
      launched[s] = launch_now && launch_slot == PLANE_BITS'(s);
      fast_claim[s] = slot_state[s] == SLOT_FREE && fast_path && fast_slot == PLANE_BITS'(s);
      fetch_claim[s] = slot_state[s] == SLOT_FREE && fetch_start && fetch_slot == PLANE_BITS'(s);
      state_next[s] = slot_state[s];

      case (slot_state[s])
        SLOT_FREE: begin
          if (fast_claim[s]) begin
            state_next[s] = SLOT_REQUEST;
          end else if (fetch_claim[s]) begin
            state_next[s] = SLOT_FETCH;
          end
        end
        SLOT_FETCH: begin
          if (read_issue && read_is_fetch && read_slot_select == PLANE_BITS'(s)) begin
            state_next[s] = SLOT_FETCH_WAIT;
          end
        end
        SLOT_FETCH_WAIT: begin
          if (header_load[s]) begin
            state_next[s] = SLOT_REQUEST;
          end
        end
        SLOT_REQUEST: begin
          if (launched[s]) begin
            state_next[s] = launch_char[8] ? SLOT_FREE : SLOT_OPEN;
          end else if (grant_q[s]) begin
            state_next[s] = SLOT_GRANTED;
          end
        end
        SLOT_GRANTED: begin
          if (launched[s]) begin
            state_next[s] = launch_char[8] ? SLOT_FREE : SLOT_OPEN;
          end
        end
        SLOT_OPEN: begin
          if (end_forwarded[s]) begin
            state_next[s] = SLOT_FREE;
          end else if (end_seen[s]) begin
            state_next[s] = SLOT_DRAIN;
          end
        end
        SLOT_DRAIN: begin
          if (end_forwarded[s]) begin
            state_next[s] = SLOT_FREE;
          end
        end
        default: begin
          state_next[s] = SLOT_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < PLANES; s++) begin
        slot_state[s] <= SLOT_FREE;
        slot_output[s] <= '0;
      end
      slot_end_written <= '0;
      req_valid <= '0;
      last_fetch_queue <= '0;
      last_read_slot <= '0;
    end else begin
      for (int s = 0; s < PLANES; s++) begin
        slot_state[s] <= state_next[s];
        req_valid[s] <= state_next[s] == SLOT_REQUEST;

        if (fast_claim[s]) begin
          slot_output[s] <= store_queue;
          slot_end_written[s] <= store_char[8];
        end else if (fetch_claim[s]) begin
          slot_output[s] <= fetch_queue;
          slot_end_written[s] <= !(arriving_head && write_queue == fetch_queue);
        end else if (write_enable && write_char[8] && write_index == slot_output[s]) begin
          slot_end_written[s] <= 1'b1;
        end
      end

      if (fetch_start) begin
        last_fetch_queue <= fetch_queue;
      end
      if (read_issue && !read_is_fetch) begin
        last_read_slot <= read_slot_select;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < PLANES; s++) begin
      req_output[s*PORT_BITS +: PORT_BITS] = slot_output[s];
    end
  end

  assign req_priority = slot_priority;

  // Move read data towards the forward register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_slot <= '0;
      read_fetch <= 1'b0;
      data_valid <= 1'b0;
      data_fresh <= 1'b0;
      data_char <= '0;
      data_priority <= 1'b0;
      data_slot <= '0;
      data_fetch <= 1'b0;
      spare_valid <= 1'b0;
      spare_char <= '0;
      spare_slot <= '0;
    end else begin
      read_pending <= read_issue;
      read_slot <= read_slot_select;
      read_fetch <= read_is_fetch;
      data_fresh <= read_pending;

      if (read_pending) begin
        data_valid <= 1'b1;
        data_char <= sram_read_data[CHAR_BITS-1:0];
        data_priority <= sram_read_data[CHAR_BITS];
        data_slot <= read_slot;
        data_fetch <= read_fetch;
      end else begin
        data_valid <= data_stays;
      end

      if (data_stays && read_pending) begin
        spare_valid <= 1'b1;
        spare_char <= data_char;
        spare_slot <= data_slot;
      end else if (take_spare) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Forward register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_data <= '0;
      fwd_plane <= '0;
    end else begin
      fwd_valid <= launch_now || take_forward;
      if (launch_now) begin
        fwd_data <= launch_char;
        fwd_plane <= launch_slot;
      end else if (take_spare) begin
        fwd_data <= spare_char;
        fwd_plane <= spare_slot;
      end else if (take_data) begin
        fwd_data <= data_char;
        fwd_plane <= data_slot;
      end
    end
  end

  // Release credit
  logic                    token;
  logic [CREDIT_BITS-1:0]  credit_next;

  assign token = link_up
               && table_ready
               && credit <= CREDIT_BITS'(CREDIT_RELEASE_MAX)
               && space_ok
               && (!hold || arriving_holds);

  always_comb begin
    credit_next = credit;
    if (token) begin
      credit_next = credit_next + CREDIT_BITS'(TOKEN_CHARS);
    end
    if (link_valid && credit != '0) begin
      credit_next = credit_next - CREDIT_BITS'(1);
    end
    // A disabled port keeps its count because the codec still holds that credit
    if (!link_running) begin
      credit_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_credit <= 1'b0;
      credit <= '0;
      reserved <= '0;
      hold <= 1'b0;
    end else begin
      rx_credit <= token;
      credit <= credit_next;
      reserved <= RESERVE_BITS'(credit_next) + RESERVE_BITS'(pending_next) + RESERVE_BITS'(store_valid);
      if (free_count <= COUNT_BITS'(SEGMENTS - HOLD_HIGH_SEGMENTS)) begin
        hold <= 1'b1;
      end else if (free_count > COUNT_BITS'(SEGMENTS - HOLD_LOW_SEGMENTS)) begin
        hold <= 1'b0;
      end
    end
  end

endmodule
