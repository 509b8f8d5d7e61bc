// Huahine-SWR top-level testbench

`timescale 1ns/1ps

module swr_tb;

  // Bench limits and link model timing
  localparam int PORTS = 16;
  localparam int MAX_COMMANDS = 32768;
  localparam int MAX_PACKETS = 8192;
  localparam int MAX_CHARS = 1 << 18;
  localparam int MAX_ENTRIES = 8192;
  localparam int MAX_REQUESTS = 16384;
  localparam int CREDIT_LIMIT = 56;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_MARGIN = 12;
  localparam int LINK_MARGIN = 4;
  localparam int READY_GAP = 4;
  localparam int FCT_DELAY = 3;
  localparam int CONNECT_CYCLES = 10;
  localparam int LINK_START_CYCLES = 30;
  localparam int LOSSY_MARGIN = 40;
  localparam int TOKEN_WINDOW = 22;
  localparam int AHB_WAIT_LIMIT = 400;
  localparam int IDLE_STALL_LIMIT = 20000;
  localparam longint MAX_CYCLES = 250000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam real CHAR_NS = 50.0;
  localparam real HCLK_HALF_NS = 9.993;
  localparam real HCLK_NS = 2.0 * HCLK_HALF_NS;
  localparam int PULSE_READ_TRIES = 20;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PORT_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_LINK_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_PACKETS = 12'h100;
  localparam logic [11:0] ADDRESS_DISCARDS = 12'h140;
  localparam logic [11:0] ADDRESS_TABLE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5357_5202;

  // Expected packet flags and states
  localparam int FLAG_MEASURE = 1;
  localparam int FLAG_SOLO = 2;
  localparam int FLAG_DELETED = 4;
  localparam int FLAG_OUTPUT_CUT = 8;
  localparam int PENDING = 0;
  localparam int DELIVERED = 1;
  localparam int REMOVED = 2;

  // Bus master states and request kinds
  localparam int BUS_IDLE = 0;
  localparam int BUS_ADDRESS = 1;
  localparam int BUS_DATA = 2;
  localparam int BUS_NO_DATA = 3;
  localparam int REQUEST_TRANSFER = 0;
  localparam int REQUEST_NO_DATA = 1;
  localparam int REQUEST_RELEASE = 2;

  // Output cut modes
  localparam int TX_CUT_STALL = 1;
  localparam int TX_CUT_LINK_DISABLED = 2;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [143:0] rx_data = '0;
  logic [15:0] rx_valid = '0;
  logic [15:0] rx_ready;
  logic [15:0] rx_credit;
  logic [143:0] tx_data;
  logic [15:0] tx_valid;
  logic [15:0] tx_ready = '0;
  logic [15:0] link_running = '0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  assign hready = hreadyout;

  swr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_credit(rx_credit),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .link_running(link_running),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  string case_name;
  string cases_folder;
  int seed;
  int trace_port;
  real period_ns = 0.0;
  int pattern_cycles;
  bit failed;

  // Stimulus commands
  byte command_op [MAX_COMMANDS];
  longint unsigned command_arg [MAX_COMMANDS][4];
  string command_name [MAX_COMMANDS];
  int commands;
  int command_index;

  // Packets offered at the inputs
  logic [8:0] packet_char [MAX_CHARS];
  int packet_base [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int packet_port [MAX_PACKETS];
  int packet_sequence [MAX_PACKETS];
  int packet_accepted [MAX_PACKETS];
  longint packet_header_cycle [MAX_PACKETS];
  bit packet_queued [MAX_PACKETS];
  bit packet_abandoned [MAX_PACKETS];
  bit packet_cut [MAX_PACKETS];
  int packet_cut_at [MAX_PACKETS];
  int cut_packets [$];
  int packet_of [PORTS][4096];
  int packets;
  int packet_chars_used;
  int unstarted;
  int last_enqueued [PORTS];
  int background_writes [$];

  // Packets expected at the outputs
  logic [8:0] expect_char [MAX_CHARS];
  int expect_output [MAX_ENTRIES];
  int expect_port [MAX_ENTRIES];
  int expect_sequence [MAX_ENTRIES];
  int expect_flags [MAX_ENTRIES];
  int expect_base [MAX_ENTRIES];
  int expect_length [MAX_ENTRIES];
  int expect_cut [MAX_ENTRIES];
  int expect_state [MAX_ENTRIES];
  bit expect_started [MAX_ENTRIES];
  bit expect_may_drop [MAX_ENTRIES];
  longint expect_tx_start [MAX_ENTRIES];
  longint expect_tx_end [MAX_ENTRIES];
  int expect_of [PORTS][4096][2];
  int entries;
  int expect_chars_used;
  int outstanding;
  int scoreboard [PORTS][PORTS][$];
  longint unsigned counter_block [64][32];
  int counter_blocks;
  int pick;

  // Time and resets
  longint cycle;
  longint hcycle;
  realtime last_posedge_time;
  bit in_reset;
  longint reset_assert_cycle;
  bit reset_event;
  bit release_event;
  realtime release_time;
  longint rise_cycle;
  event cycle_done;

  // Link model, receive side
  int send_queue [PORTS][$];
  int far_packet [PORTS];
  int far_index [PORTS];
  int fifo_packet [PORTS][$];
  int fifo_index [PORTS][$];
  int rx_current [PORTS];
  int credit [PORTS];
  int far_credit [PORTS];
  longint fct_due [PORTS][$];
  real pace;

  // Link model, state and transmit side
  bit link_up [PORTS];
  longint link_change [PORTS];
  longint link_up_at [PORTS];
  longint run_cycle [PORTS];
  bit link_down_request [PORTS];
  longint lossy_until [PORTS];
  bit tx_avail [PORTS];
  bit tx_stall [PORTS];
  bit tx_always;
  bit tx_fast [PORTS];
  bit random_stall;
  longint stall_until [PORTS];
  int unsigned random_state;
  logic [8:0] assembly [PORTS][$];
  longint assembly_start [PORTS];
  logic [8:0] last_tx [PORTS];
  bit hold_pending [PORTS];
  logic [8:0] hold_data [PORTS];
  longint out_starts [PORTS][$];
  int out_start_port [PORTS][$];

  // Port enables as written
  bit enable_state [PORTS];
  bit enable_unknown [PORTS];
  longint enable_change [PORTS];

  // Far-end pauses and cuts by a disable
  bit far_gate [PORTS];
  int far_allow [PORTS];
  int far_keep [PORTS];
  int far_hold_packet [PORTS];
  int far_hold_index [PORTS];
  int cuts [PORTS];
  int cut_windows [PORTS];
  longint token_cycle [PORTS];
  string ready_context [PORTS];

  // Bursts from the codecs' buffers
  int burst_ids [PORTS][$];
  longint burst_done [PORTS];

  // Samples of the design outputs
  logic [15:0] sampled_rx_ready;
  logic [15:0] sampled_rx_credit;
  logic [15:0] sampled_tx_valid;
  logic [8:0] sampled_tx_data [PORTS];
  bit sampled_credit_counts [PORTS];
  int ready_low [PORTS];

  // Token release after reset and link start
  bit token_check;
  int token_state [PORTS];
  int token_count [PORTS];
  longint token_start [PORTS];

  // Throughput window
  longint window_start;
  longint window_end;
  int rx_window [PORTS];
  int tx_window [PORTS];
  bit tx_taken [PORTS];
  int tx_total [PORTS];
  int rx_total [PORTS];
  longint last_progress;

  // Latency
  int latency_max;
  int latency_count;
  int latency_histogram [32];

  // Deferred checks
  int bound_packet [$];
  longint bound_limit [$];
  int deadline_packet [$];
  longint deadline_cycle [$];
  int before_first [$];
  int before_second [$];
  int ageing_entry [$];
  int ageing_low [$];
  int ageing_high [$];

  // Bus master
  logic [11:0] request_address [MAX_REQUESTS];
  bit request_write [MAX_REQUESTS];
  logic [2:0] request_size [MAX_REQUESTS];
  logic [1:0] request_trans [MAX_REQUESTS];
  bit request_select [MAX_REQUESTS];
  logic [31:0] request_wdata [MAX_REQUESTS];
  int request_kind [MAX_REQUESTS];
  int request_hreset_at [MAX_REQUESTS];
  real request_hreset_delay [MAX_REQUESTS];
  int request_rst_at [MAX_REQUESTS];
  bit request_done [MAX_REQUESTS];
  bit request_error [MAX_REQUESTS];
  bit request_aborted [MAX_REQUESTS];
  logic [31:0] request_rdata [MAX_REQUESTS];
  longint request_issue_cycle [MAX_REQUESTS];
  longint request_done_cycle [MAX_REQUESTS];
  int request_head;
  int request_tail;
  int bus_state;
  int bus_current;
  int bus_waits;
  bit bus_error_first;
  int bus_hreset_count;
  int bus_rst_count;
  bit bus_hreset_release;
  real bus_hreset_delay;
  bit bus_hreset_delayed;
  event hreset_late;
  bit sampled_hreadyout;
  bit sampled_hresp;
  logic [31:0] sampled_hrdata;

  // Core reset pulses timed against the bus, and the hclk edges around them
  bit request_pulse [MAX_REQUESTS];
  real request_pulse_offset [MAX_REQUESTS];
  real request_pulse_width [MAX_REQUESTS];
  int request_after_rise [MAX_REQUESTS];
  longint request_address_edge [MAX_REQUESTS];
  realtime request_address_time [MAX_REQUESTS];
  longint request_done_edge [MAX_REQUESTS];
  longint hclk_edges;
  realtime hclk_edge_time;
  longint fall_edge;
  longint rise_edge;
  realtime fall_time;
  realtime rise_time;
  bit pulse_armed;
  bit pulse_risen;
  int pulse_defer;
  real pulse_delay;
  real pulse_width;
  event pulse_start;
  bit edge_figures;
  int rise_error_edges;
  int rise_error_response_edges;
  int fall_okay_edges;
  int fall_okay_response_edges;
  int pulse_count;

  // Reporting
  function automatic void note(string message);
    if (failed)
      return;
    $display("[%0d] %s: %s", cycle, case_name, message);
  endfunction

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("[%0d] ERROR %s: %s", cycle, case_name, message);
    if (latency_count > 0)
      $display("FIGURE header_latency_max %0d", latency_max);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string char_text(logic [8:0] c);
    if (c == 9'h100)
      return "EOP";
    if (c == 9'h101)
      return "EEP";
    return $sformatf("%03h", c);
  endfunction

  function automatic string packet_text(int p);
    string text = "";
    for (int i = 0; i < assembly[p].size() && i < 6; i++)
      text = {text, " ", char_text(assembly[p][i])};
    if (assembly[p].size() > 6)
      text = {text, $sformatf(" ... %s (%0d characters)", char_text(assembly[p][$]), assembly[p].size())};
    return text;
  endfunction

  function automatic string entry_text(int e);
    int n;
    string text;
    n = expect_cut[e] >= 0 ? expect_cut[e] + 1 : expect_length[e];
    text = $sformatf("input %0d sequence %0d (%0d characters:", expect_port[e], expect_sequence[e], n);
    for (int i = 0; i < n && i < 6; i++)
      text = {text, " ", char_text(expected_char(e, i))};
    if (n > 6)
      text = {text, " ... ", char_text(expected_char(e, n - 1))};
    return {text, ")"};
  endfunction

  // Case files
  function automatic int decode(string payload, int base, bit expected);
    int n;
    int i;
    logic [8:0] c;
    n = 0;
    i = 0;
    while (i < payload.len()) begin
      if (payload[i] == "!") begin
        c = {1'b1, 8'(payload.substr(i + 1, i + 2).atohex())};
        i += 3;
      end else begin
        c = {1'b0, 8'(payload.substr(i, i + 1).atohex())};
        i += 2;
      end
      if (base + n >= MAX_CHARS) begin
        fail("too many characters in the case files");
        return 0;
      end
      if (expected)
        expect_char[base + n] = c;
      else
        packet_char[base + n] = c;
      n++;
    end
    return n;
  endfunction

  function automatic void load_stimulus(string path);
    int fd;
    int r;
    string line;
    string token;
    string payload;
    longint unsigned a0;
    longint unsigned a1;
    longint unsigned a2;
    longint unsigned a3;
    bit ended;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    r = $fgets(line, fd);
    while (!ended) begin
      r = $fscanf(fd, "%s", token);
      if (r != 1)
        break;
      if (commands >= MAX_COMMANDS) begin
        fail("too many commands");
        return;
      end
      command_op[commands] = token[0];
      if (token == "P") begin
        r = $fscanf(fd, "%h %h %s", a0, a1, payload);
        if (r != 3 || a0 >= PORTS || a1 >= 4096) begin
          fail($sformatf("%s: unreadable packet command %0d", path, commands));
          return;
        end
        packet_port[packets] = int'(a0);
        packet_sequence[packets] = int'(a1);
        packet_base[packets] = packet_chars_used;
        packet_length[packets] = decode(payload, packet_chars_used, 0);
        packet_chars_used += packet_length[packets];
        packet_of[a0][a1] = packets;
        command_arg[commands][0] = longint'(packets);
        packets++;
        r = 0;
      end else if (token == "W" || token == "U" || token == "T") begin
        r = $fscanf(fd, "%h %h", a0, a1);
        command_arg[commands][0] = a0;
        command_arg[commands][1] = a1;
        r = r - 2;
      end else if (token == "R") begin
        r = $fscanf(fd, "%h %h %h", a0, a1, a2);
        command_arg[commands][0] = a0;
        command_arg[commands][1] = a1;
        command_arg[commands][2] = a2;
        r = r - 3;
      end else if (token == "F") begin
        r = $fscanf(fd, "%h %h %h %h", a0, a1, a2, a3);
        command_arg[commands][0] = a0;
        command_arg[commands][1] = a1;
        command_arg[commands][2] = a2;
        command_arg[commands][3] = a3;
        r = r - 4;
      end else if (token == "C" || token == "D") begin
        r = $fscanf(fd, "%h", a0);
        command_arg[commands][0] = a0;
        r = r - 1;
      end else if (token == "S") begin
        r = $fscanf(fd, "%s %h %h %h %h", payload, a0, a1, a2, a3);
        command_name[commands] = payload;
        command_arg[commands][0] = a0;
        command_arg[commands][1] = a1;
        command_arg[commands][2] = a2;
        command_arg[commands][3] = a3;
        r = r - 5;
      end else if (token == "I" || token == "H") begin
        r = 0;
      end else if (token == "E") begin
        r = 0;
        ended = 1;
      end else begin
        fail($sformatf("%s: unknown command '%s'", path, token));
        return;
      end
      if (r != 0) begin
        fail($sformatf("%s: unreadable arguments of command %0d", path, commands));
        return;
      end
      commands++;
    end
    $fclose(fd);
    if (!ended)
      fail({path, ": no end command"});
  endfunction

  function automatic void load_expected(string path);
    int fd;
    int r;
    string line;
    string token;
    string payload;
    longint unsigned a0;
    longint unsigned a1;
    longint unsigned a2;
    longint unsigned a3;
    longint unsigned value;
    bit ended;
    int slot;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    r = $fgets(line, fd);
    while (!ended) begin
      r = $fscanf(fd, "%s", token);
      if (r != 1)
        break;
      if (token == "X") begin
        r = $fscanf(fd, "%h %h %h %h %s", a0, a1, a2, a3, payload);
        if (r != 5 || a0 >= PORTS || a1 >= PORTS || a2 >= 4096) begin
          fail($sformatf("%s: unreadable expected packet %0d", path, entries));
          return;
        end
        if (packet_of[a1][a2] < 0) begin
          fail($sformatf("%s: expected packet of input %0d sequence %0d is never sent", path, a1, a2));
          return;
        end
        expect_output[entries] = int'(a0);
        expect_port[entries] = int'(a1);
        expect_sequence[entries] = int'(a2);
        expect_flags[entries] = int'(a3);
        expect_base[entries] = expect_chars_used;
        expect_length[entries] = decode(payload, expect_chars_used, 1);
        expect_cut[entries] = -1;
        expect_chars_used += expect_length[entries];
        slot = expect_of[a1][a2][0] < 0 ? 0 : 1;
        expect_of[a1][a2][slot] = entries;
        scoreboard[a0][a1].push_back(entries);
        entries++;
      end else if (token == "N") begin
        r = $fscanf(fd, "%h %h", a0, a1);
      end else if (token == "K") begin
        r = $fscanf(fd, "%h", a0);
        for (int i = 0; i < 32; i++) begin
          r = $fscanf(fd, "%h", value);
          counter_block[a0][i] = value;
        end
        counter_blocks++;
      end else if (token == "E") begin
        ended = 1;
      end else begin
        fail($sformatf("%s: unknown line '%s'", path, token));
        return;
      end
    end
    $fclose(fd);
    if (!ended)
      fail({path, ": no end line"});
  endfunction

  // Expected packet bookkeeping
  function automatic logic [8:0] expected_char(int e, int i);
    if (expect_cut[e] >= 0 && i == expect_cut[e])
      return 9'h101;
    return expect_char[expect_base[e] + i];
  endfunction

  function automatic void entry_start(int e);
    if (expect_state[e] != PENDING || expect_started[e])
      return;
    expect_started[e] = 1;
    if (!expect_may_drop[e])
      outstanding++;
  endfunction

  function automatic void entry_maydrop(int e);
    if (expect_may_drop[e])
      return;
    if (expect_state[e] == PENDING && expect_started[e])
      outstanding--;
    expect_may_drop[e] = 1;
  endfunction

  function automatic void entry_close(int e, int state);
    if (expect_state[e] == PENDING && expect_started[e] && !expect_may_drop[e])
      outstanding--;
    expect_state[e] = state;
  endfunction

  // Transmit side: framing and scoreboard
  function automatic bit entry_matches(int e, int p);
    int n;
    n = expect_cut[e] >= 0 ? expect_cut[e] + 1 : expect_length[e];
    if (assembly[p].size() != n)
      return 0;
    for (int i = 0; i < n; i++)
      if (assembly[p][i] != expected_char(e, i))
        return 0;
    return 1;
  endfunction

  // Name the cut packet whose tail holds the data characters at output p. They may start anywhere in the tail,
  // because a tail taken for a new packet can lose its first character as a deleted header or be cut again.
  function automatic string tail_source(int p);
    int id;
    int start;
    bit same;
    if (assembly[p].size() < 2)
      return "";
    foreach (cut_packets[i]) begin
      id = cut_packets[i];
      for (start = packet_cut_at[id]; start < packet_length[id] - 1; start++) begin
        same = start + assembly[p].size() - 1 <= packet_length[id] - 1;
        for (int k = 0; k < assembly[p].size() - 1 && same; k++)
          if (assembly[p][k] != packet_char[packet_base[id] + start + k])
            same = 0;
        if (same)
          return $sformatf("the packet of input %0d sequence %0d, which a disable cut after %0d characters",
                           packet_port[id], packet_sequence[id], packet_cut_at[id]);
      end
    end
    return "";
  endfunction

  function automatic void packet_complete(int p);
    int match_count [2];
    int found_port;
    int found_index;
    int e;
    int latency;
    string heads;
    found_port = -1;
    found_index = -1;
    match_count[0] = 0;
    match_count[1] = 0;
    for (int i = 0; i < PORTS; i++) begin
      while (scoreboard[p][i].size() > 0 && expect_state[scoreboard[p][i][0]] != PENDING)
        void'(scoreboard[p][i].pop_front());
      for (int k = 0; k < scoreboard[p][i].size(); k++) begin
        e = scoreboard[p][i][k];
        if (expect_state[e] != PENDING)
          continue;
        if (entry_matches(e, p)) begin
          match_count[expect_started[e]]++;
          if (found_port < 0 || (expect_started[e] && !expect_started[scoreboard[p][found_port][found_index]])) begin
            found_port = i;
            found_index = k;
          end
          break;
        end
        if (!expect_may_drop[e])
          break;
      end
    end

    // Prefer a packet whose header has arrived, because inputs may send packets of the same characters
    if (match_count[1] > 1 || (match_count[1] == 0 && match_count[0] > 1)) begin
      fail($sformatf("output %0d: packet matches two inputs", p));
      return;
    end
    if (found_port < 0) begin
      heads = tail_source(p);
      if (heads != "") begin
        fail($sformatf("T3: output %0d transmitted the tail of %s:%s", p, heads, packet_text(p)));
        return;
      end
      for (int i = 0; i < PORTS; i++)
        if (scoreboard[p][i].size() > 0 && expect_started[scoreboard[p][i][0]])
          heads = {heads, "\n    next expected from ", entry_text(scoreboard[p][i][0])};
      fail($sformatf("output %0d: unexpected packet (lost, duplicated, corrupted or reordered):%s%s", p,
                     packet_text(p), heads));
      return;
    end
    for (int k = 0; k < found_index; k++) begin
      e = scoreboard[p][found_port][k];
      if (expect_state[e] == PENDING)
        entry_close(e, REMOVED);
    end
    e = scoreboard[p][found_port][found_index];
    if (!expect_started[e]) begin
      fail($sformatf("output %0d: packet of input %0d sequence %0d transmitted before it was received", p,
                     expect_port[e], expect_sequence[e]));
      return;
    end
    entry_close(e, DELIVERED);
    expect_tx_start[e] = assembly_start[p];
    expect_tx_end[e] = cycle;
    out_starts[p].push_back(assembly_start[p]);
    out_start_port[p].push_back(expect_port[e]);
    if (expect_flags[e] & FLAG_MEASURE) begin
      latency = int'(assembly_start[p] - packet_header_cycle[packet_of[expect_port[e]][expect_sequence[e]]]);
      latency_count++;
      latency_histogram[latency < 31 ? latency : 31]++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > 15)
        fail($sformatf("R3: header from input %0d to output %0d took %0d cycles, the limit is 15", expect_port[e], p,
                       latency));
      else if (latency < 12 || latency > 15)
        fail($sformatf("header from input %0d to output %0d took %0d cycles, the specification gives 12 to 15",
                       expect_port[e], p, latency));
      else if ((expect_flags[e] & FLAG_SOLO) && latency != 12)
        fail($sformatf("single header from input %0d to output %0d took %0d cycles with the table port free, %s",
                       expect_port[e], p, latency, "the specification gives 12"));
    end
  endfunction

  function automatic void tx_accept(int p, logic [8:0] c);
    last_tx[p] = c;
    tx_total[p]++;
    tx_taken[p] = 1;
    if (p == trace_port)
      note($sformatf("trace output %0d: transmitted %s", p, char_text(c)));
    last_progress = cycle;
    // A lone end marker is a packet only where the model expects one, from a header-only packet whose header is
    // deleted, and the scoreboard rejects it anywhere else
    if (assembly[p].size() == 0)
      assembly_start[p] = cycle;
    assembly[p].push_back(c);
    if (c[8]) begin
      if (c != 9'h100 && c != 9'h101) begin
        fail($sformatf("output %0d: end marker %03h is not transmitted as 100 or 101", p, c));
        return;
      end
      packet_complete(p);
      assembly[p].delete();
    end else if (assembly[p].size() > 4000) begin
      fail($sformatf("output %0d: packet without end after 4000 characters", p));
    end
  endfunction

  // Receive side
  function automatic void header_accepted(int id);
    int e;
    packet_header_cycle[id] = cycle;
    unstarted--;
    for (int slot = 0; slot < 2; slot++) begin
      e = expect_of[packet_port[id]][packet_sequence[id]][slot];
      if (e < 0 || expect_state[e] != PENDING)
        continue;
      entry_start(e);
      if (!link_up[expect_output[e]] || cycle <= lossy_until[expect_output[e]])
        entry_maydrop(e);
    end
  endfunction

  function automatic void rx_accept(int p);
    int id;
    int index;
    id = fifo_packet[p].pop_front();
    index = fifo_index[p].pop_front();
    if (credit[p] <= 0) begin
      fail($sformatf("input %0d: bench delivered a character without credit", p));
      return;
    end
    credit[p]--;
    if (enable_unknown[p] ? enable_state[p] : !enable_state[p]) begin
      fail($sformatf("bench: input %0d accepted a character while it was being disabled, so its cut is not known", p));
      return;
    end
    if (index != packet_accepted[id]) begin
      fail($sformatf("input %0d: bench delivered characters out of order", p));
      return;
    end
    packet_accepted[id]++;
    rx_total[p]++;
    last_progress = cycle;
    if (p == trace_port)
      note($sformatf("trace input %0d: received %s of sequence %0d, credit %0d", p,
                     char_text(packet_char[packet_base[id] + index]), packet_sequence[id], credit[p]));
    if (index == 0) begin
      header_accepted(id);
      rx_current[p] = id;
    end
    if (packet_accepted[id] == packet_length[id])
      rx_current[p] = -1;
  endfunction

  function automatic void credit_pulse(int p);
    if (!sampled_credit_counts[p])
      return;
    credit[p] += 8;
    token_count[p]++;
    token_cycle[p] = cycle;
    if (p == trace_port)
      note($sformatf("trace input %0d: token, credit %0d", p, credit[p]));
    if (credit[p] > CREDIT_LIMIT)
      fail($sformatf("R2: input %0d has %0d characters of credit outstanding, more than %0d", p, credit[p],
                     CREDIT_LIMIT));
    fct_due[p].push_back(cycle + FCT_DELAY);
  endfunction

  // End the expected packet of the packet being received with an EEP after the characters accepted so far. A
  // packet is cut once, and the characters that follow a cut by a disable are its tail, which no output may show.
  function automatic void cut_record(int p);
    int id;
    int e;
    id = rx_current[p];
    if (id < 0 || packet_cut[id])
      return;
    packet_cut[id] = 1;
    packet_cut_at[id] = packet_accepted[id];
    cut_packets.push_back(id);
    cuts[p]++;
    for (int slot = 0; slot < 2; slot++) begin
      e = expect_of[packet_port[id]][packet_sequence[id]][slot];
      if (e < 0 || expect_state[e] != PENDING)
        continue;
      expect_cut[e] = packet_accepted[id] - ((expect_flags[e] & FLAG_DELETED) ? 1 : 0);
      if (expect_cut[e] <= 0)
        fail("bench: a cut leaves no character before the EEP");
    end
  endfunction

  // Link stop and start
  function automatic void flush_receive(int p, bit cut);
    int id;
    int requeue [$];
    if (rx_current[p] >= 0) begin
      id = rx_current[p];
      if (cut)
        cut_record(p);
      if (far_packet[p] == id)
        far_packet[p] = -1;
      rx_current[p] = -1;
    end
    foreach (fifo_packet[p][i])
      if (packet_accepted[fifo_packet[p][i]] == 0 && (requeue.size() == 0 || requeue[$] != fifo_packet[p][i]))
        requeue.push_back(fifo_packet[p][i]);
    id = far_packet[p];
    if (id >= 0 && packet_accepted[id] == 0 && (requeue.size() == 0 || requeue[$] != id))
      requeue.push_back(id);
    for (int i = requeue.size() - 1; i >= 0; i--)
      send_queue[p].push_front(requeue[i]);
    far_packet[p] = -1;
    far_index[p] = 0;
    fifo_packet[p].delete();
    fifo_index[p].delete();
    credit[p] = 0;
    far_credit[p] = 0;
    fct_due[p].delete();
  endfunction

  function automatic void link_fall(int p, bit cut = 1);
    link_up[p] = 0;
    link_change[p] = cycle;
    link_up_at[p] = -1;
    tx_avail[p] = 0;
    token_state[p] = 0;
    flush_receive(p, cut);
    assembly[p].delete();
    hold_pending[p] = 0;
    lossy_until[p] = NEVER;
    for (int i = 0; i < PORTS; i++)
      foreach (scoreboard[p][i][k])
        if (expect_state[scoreboard[p][i][k]] == PENDING && expect_started[scoreboard[p][i][k]])
          entry_maydrop(scoreboard[p][i][k]);
  endfunction

  function automatic void token_arm(int p);
    if (!token_check)
      return;
    token_state[p] = 1;
    token_count[p] = 0;
  endfunction

  function automatic void link_rise(int p);
    link_up[p] = 1;
    link_change[p] = cycle;
    run_cycle[p] = cycle + CONNECT_CYCLES;
    lossy_until[p] = cycle + LOSSY_MARGIN;
    token_arm(p);
  endfunction

  // Core reset seen by every link
  function automatic void links_reset();
    for (int p = 0; p < PORTS; p++) begin
      link_fall(p, 0);
      foreach (send_queue[p][i])
        if (!packet_abandoned[send_queue[p][i]]) begin
          packet_abandoned[send_queue[p][i]] = 1;
          unstarted--;
        end
      send_queue[p].delete();
      last_tx[p] = 9'h000;
      enable_state[p] = 1;
      enable_unknown[p] = 0;
      enable_change[p] = cycle;
    end
    for (int e = 0; e < entries; e++)
      if (expect_state[e] == PENDING && packet_queued[packet_of[expect_port[e]][expect_sequence[e]]])
        entry_maydrop(e);
  endfunction

  function automatic void core_reset_assert();
    rst_n = 1'b0;
    reset_assert_cycle = cycle;
    in_reset = 1;
    reset_event = 1;
    fall_edge = hclk_edges;
    fall_time = $realtime;
  endfunction

  function automatic void core_reset_release();
    rst_n = 1'b1;
    in_reset = 0;
    release_time = $realtime;
    release_event = 1;
    rise_edge = hclk_edges;
    rise_time = $realtime;
  endfunction

  // Conditions in which a link output must be low
  function automatic bit must_be_low(int p);
    if (in_reset || cycle <= rise_cycle + CLEAR_CYCLES - 1)
      return 1;
    if (!link_up[p] && cycle - link_change[p] >= LINK_MARGIN)
      return 1;
    if (!enable_unknown[p] && !enable_state[p] && cycle - enable_change[p] >= LINK_MARGIN)
      return 1;
    return 0;
  endfunction

  function automatic bit must_be_ready(int p);
    return !in_reset && cycle >= rise_cycle + CLEAR_CYCLES + READY_MARGIN && link_up[p]
           && cycle - link_change[p] >= LINK_MARGIN && enable_state[p] && !enable_unknown[p]
           && cycle - enable_change[p] >= LINK_MARGIN;
  endfunction

  function automatic bit far_may_send(int p);
    if (far_gate[p] && far_allow[p] <= 0)
      return 0;
    if (far_credit[p] <= far_keep[p])
      return 0;
    return far_packet[p] != far_hold_packet[p] || far_index[p] < far_hold_index[p];
  endfunction

  function automatic bit credit_void(int p);
    return in_reset || !link_up[p];
  endfunction

  // The bench drives and samples at the falling edge, so that each transfer at a rising edge is decided from values
  // that were stable around it. Transfers of edge k are evaluated at the falling edge after it.
  function automatic void core_step();
    bit skip;
    bit slot;
    int id;
    cycle++;
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: the run did not end");
      return;
    end

    // Apply reset events
    skip = in_reset;
    if (reset_event) begin
      reset_event = 0;
      skip = 1;
      links_reset();
    end
    if (release_event) begin
      release_event = 0;
      rise_cycle = release_time < last_posedge_time ? cycle : cycle + 1;
      for (int p = 0; p < PORTS; p++)
        link_up_at[p] = rise_cycle + LINK_START_CYCLES;
    end

    // Evaluate the transfers of the last edge
    for (int p = 0; p < PORTS; p++) begin
      if (!skip) begin
        if (rx_valid[p] && sampled_rx_ready[p])
          rx_accept(p);
        if (sampled_rx_credit[p])
          credit_pulse(p);
        if (sampled_tx_valid[p] && tx_ready[p])
          tx_accept(p, sampled_tx_data[p]);
        hold_pending[p] = sampled_tx_valid[p] && !tx_ready[p];
        hold_data[p] = sampled_tx_data[p];
      end else begin
        hold_pending[p] = 0;
      end
      while (fct_due[p].size() > 0 && fct_due[p][0] <= cycle) begin
        void'(fct_due[p].pop_front());
        far_credit[p] += 8;
      end
    end
    if (failed)
      return;

    // Link state changes
    for (int p = 0; p < PORTS; p++) begin
      if (link_down_request[p]) begin
        link_down_request[p] = 0;
        if (link_up[p])
          link_fall(p);
      end
      if (!link_up[p] && link_up_at[p] >= 0 && cycle >= link_up_at[p] && !in_reset) begin
        link_up_at[p] = -1;
        link_rise(p);
      end
    end

    // Sample the outputs and check them
    sampled_rx_ready = rx_ready;
    sampled_rx_credit = rx_credit;
    sampled_tx_valid = tx_valid;
    for (int p = 0; p < PORTS; p++) begin
      sampled_tx_data[p] = tx_data[9 * p +: 9];
      sampled_credit_counts[p] = !credit_void(p);
      if (must_be_low(p)) begin
        if (sampled_rx_ready[p])
          fail($sformatf("input %0d: rx_ready high during reset, table clearing, stopped link or disabled port", p));
        if (sampled_rx_credit[p])
          fail($sformatf("input %0d: rx_credit high during reset, table clearing, stopped link or disabled port", p));
        if (sampled_tx_valid[p])
          fail($sformatf("output %0d: tx_valid high during reset, stopped link or disabled port", p));
      end else if (must_be_ready(p) && !sampled_rx_ready[p]) begin
        ready_low[p]++;
        if (ready_low[p] > READY_GAP)
          fail($sformatf("input %0d: rx_ready low for %0d cycles with the link running and the port enabled%s", p,
                         ready_low[p], ready_context[p]));
      end
      if (sampled_rx_ready[p] || !must_be_ready(p))
        ready_low[p] = 0;
      if (hold_pending[p] && link_up[p] && !in_reset && enable_state[p] && !enable_unknown[p]) begin
        if (!sampled_tx_valid[p])
          fail($sformatf("output %0d: tx_valid fell before tx_ready took the character", p));
        else if (sampled_tx_data[p] != hold_data[p])
          fail($sformatf("output %0d: tx_data changed from %03h to %03h before tx_ready took it", p, hold_data[p],
                         sampled_tx_data[p]));
      end
      if (!sampled_tx_valid[p] && sampled_tx_data[p] != last_tx[p])
        fail($sformatf("output %0d: tx_data is %03h with tx_valid low, the last character transmitted was %03h", p,
                       sampled_tx_data[p], last_tx[p]));
      if (token_state[p] == 1 && sampled_rx_ready[p]) begin
        token_state[p] = 2;
        token_start[p] = cycle;
      end
      if (token_state[p] == 2 && cycle >= token_start[p] + TOKEN_WINDOW) begin
        token_state[p] = 0;
        if (token_count[p] != 7)
          fail($sformatf("input %0d: %0d tokens released in the first 20 cycles after start, 7 expected", p,
                         token_count[p]));
      end
    end
    if (failed)
      return;

    // Deferred bounds
    foreach (bound_packet[i]) begin
      id = bound_packet[i];
      if (packet_accepted[id] > 0 && cycle - packet_header_cycle[id] > bound_limit[i]) begin
        for (int slot = 0; slot < 2; slot++) begin
          int e;
          e = expect_of[packet_port[id]][packet_sequence[id]][slot];
          if (e >= 0 && expect_state[e] == PENDING)
            fail($sformatf("packet of input %0d sequence %0d not delivered %0d cycles after its header arrived",
                           packet_port[id], packet_sequence[id], bound_limit[i]));
        end
      end
    end
    foreach (deadline_packet[i]) begin
      id = deadline_packet[i];
      if (cycle > deadline_cycle[i]) begin
        for (int slot = 0; slot < 2; slot++) begin
          int e;
          e = expect_of[packet_port[id]][packet_sequence[id]][slot];
          if (e >= 0 && expect_state[e] == PENDING)
            fail($sformatf("packet of input %0d sequence %0d not delivered by its deadline", packet_port[id],
                           packet_sequence[id]));
        end
      end
    end

    // Line rate pacing
    pace += period_ns;
    slot = 0;
    if (pace >= CHAR_NS - 1e-9) begin
      slot = 1;
      pace -= CHAR_NS;
    end

    // Far ends send into the codecs, and each rate slot that carried a character counts for throughput
    for (int p = 0; p < PORTS; p++) begin
      if (slot && cycle > window_start && cycle <= window_end && tx_taken[p])
        tx_window[p]++;
      if (slot)
        tx_taken[p] = 0;
      if (slot && link_up[p]) begin
        if (far_packet[p] < 0 && send_queue[p].size() > 0 && far_credit[p] > 0) begin
          far_packet[p] = send_queue[p].pop_front();
          far_index[p] = 0;
        end
        if (far_packet[p] >= 0 && far_credit[p] > 0 && far_may_send(p)) begin
          if (cycle > window_start && cycle <= window_end)
            rx_window[p]++;
          fifo_packet[p].push_back(far_packet[p]);
          fifo_index[p].push_back(far_index[p]);
          far_credit[p]--;
          far_index[p]++;
          if (far_gate[p])
            far_allow[p]--;
          if (far_index[p] == packet_length[far_packet[p]])
            far_packet[p] = -1;
        end
        if (cycle >= run_cycle[p])
          tx_avail[p] = 1;
      end
    end

    // Drive the links
    for (int p = 0; p < PORTS; p++) begin
      bit stalled;
      stalled = tx_stall[p];
      if (random_stall) begin
        if (stall_until[p] > cycle)
          stalled = 1;
        else if (next_random() % 300 == 0)
          stall_until[p] = cycle + 20 + next_random() % 380;
      end
      link_running[p] = link_up[p];
      rx_valid[p] = link_up[p] && fifo_packet[p].size() > 0;
      rx_data[9 * p +: 9] = 9'h000;
      if (fifo_packet[p].size() > 0)
        rx_data[9 * p +: 9] = packet_char[packet_base[fifo_packet[p][0]] + fifo_index[p][0]];
      tx_ready[p] = link_up[p] && cycle >= run_cycle[p] && !stalled && (tx_always || tx_fast[p] || tx_avail[p]);
      if (sampled_tx_valid[p] && tx_ready[p] && !tx_always && !tx_fast[p])
        tx_avail[p] = 0;
    end
  endfunction

  // Clocks
  initial begin
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run hclk slightly off 20 ns from an odd offset, so that its phase against clk sweeps through every value
  initial begin
    #3.3;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  always @(posedge hclk) begin
    hclk_edges++;
    hclk_edge_time = $realtime;
  end

  always @(posedge clk)
    last_posedge_time = $realtime;

  always @(negedge clk) begin
    core_step();
    ->cycle_done;
  end

  // Bus master
  function automatic void ahb_complete(bit error, logic [31:0] data);
    request_done[bus_current] = 1;
    request_error[bus_current] = error;
    request_rdata[bus_current] = data;
    request_done_cycle[bus_current] = cycle;
    request_done_edge[bus_current] = hclk_edges;
    bus_state = BUS_IDLE;
    if (edge_figures && request_kind[bus_current] == REQUEST_TRANSFER)
      edge_record(bus_current, error);
  endfunction

  // Count hclk edges from each edge of rst_n to the address phase and to the response of a transfer that still got
  // the response of the other side of that edge
  function automatic void edge_record(int id, bit error);
    longint address_edge;
    realtime address_time;
    bit after_rise;
    bit after_fall;
    address_edge = request_address_edge[id];
    address_time = request_address_time[id];
    after_rise = rise_time > fall_time && address_time > rise_time;
    after_fall = address_time > fall_time && !after_rise;
    if (error && after_rise && address_edge - rise_edge > rise_error_edges)
      rise_error_edges = int'(address_edge - rise_edge);
    if (error && rise_time > fall_time && request_done_edge[id] - rise_edge > rise_error_response_edges)
      rise_error_response_edges = int'(request_done_edge[id] - rise_edge);
    if (!error && after_fall && address_edge - fall_edge > fall_okay_edges)
      fall_okay_edges = int'(address_edge - fall_edge);
    if (!error && address_time < fall_time && request_done_edge[id] - fall_edge > fall_okay_response_edges)
      fall_okay_response_edges = int'(request_done_edge[id] - fall_edge);
  endfunction

  function automatic void ahb_step();
    bit startable;
    hcycle++;

    // Evaluate the last edge
    if (hresetn) begin
      case (bus_state)
        BUS_ADDRESS: begin
          if (!sampled_hreadyout)
            fail("AHB: hreadyout low when a transfer started with no transfer in progress");
          request_issue_cycle[bus_current] = cycle;
          request_address_edge[bus_current] = hclk_edges;
          request_address_time[bus_current] = hclk_edge_time;
          bus_state = request_kind[bus_current] == REQUEST_TRANSFER ? BUS_DATA : BUS_NO_DATA;
          bus_waits = 0;
          bus_error_first = 0;
          if (request_hreset_at[bus_current] >= 0) begin
            bus_hreset_count = request_hreset_at[bus_current];
            bus_hreset_delay = request_hreset_delay[bus_current];
          end
          if (request_rst_at[bus_current] >= 0)
            bus_rst_count = request_rst_at[bus_current];
          hwdata = request_wdata[bus_current];
        end
        BUS_DATA: begin
          if (sampled_hreadyout) begin
            if (sampled_hresp && !bus_error_first)
              fail("AHB: ERROR response without its first cycle with hreadyout low");
            if (!sampled_hresp && bus_error_first)
              fail("AHB: first ERROR cycle not followed by the second");
            ahb_complete(sampled_hresp, request_write[bus_current] ? 32'h0 : sampled_hrdata);
          end else begin
            if (bus_error_first && !sampled_hresp)
              fail("AHB: first ERROR cycle followed by a wait state");
            bus_error_first = sampled_hresp;
            bus_waits++;
            if (bus_waits > AHB_WAIT_LIMIT)
              fail($sformatf("AHB: transfer to %03h not answered after %0d cycles", request_address[bus_current],
                             bus_waits));
          end
        end
        BUS_NO_DATA: begin
          ahb_complete(0, 32'h0);
        end
        default: ;
      endcase
    end

    // Release the bus reset at the next falling edge and abandon a transfer still open
    if (bus_hreset_release) begin
      if (bus_state == BUS_DATA || bus_state == BUS_NO_DATA || bus_state == BUS_ADDRESS) begin
        request_aborted[bus_current] = 1;
        ahb_complete(0, 32'h0);
      end
      bus_hreset_release = 0;
      bus_hreset_delayed = 0;
      hresetn = 1'b1;
    end

    // Timed resets during a transfer
    if (bus_hreset_count >= 0) begin
      if (bus_hreset_count == 0) begin
        bus_hreset_release = 1;
        if (bus_hreset_delay > 0.0) begin
          bus_hreset_delayed = 1;
          ->hreset_late;
        end else begin
          hresetn = 1'b0;
        end
      end
      bus_hreset_count--;
    end
    if (bus_rst_count >= 0) begin
      if (bus_rst_count == 0)
        core_reset_assert();
      bus_rst_count--;
    end

    // Start the next request
    hsel = 1'b0;
    htrans = 2'b00;
    startable = hresetn && bus_state == BUS_IDLE && bus_hreset_count < 0 && !bus_hreset_release;
    if (startable && request_head < request_tail) begin
      if (request_kind[request_head] == REQUEST_RELEASE) begin
        core_reset_release();
        request_done[request_head] = 1;
        request_head++;
      end
    end

    // Arm a core reset pulse that is timed from the address phase, and hold the request until that phase. A
    // request timed from the end of the pulse waits for its hclk edge.
    if (startable && request_head < request_tail && request_pulse[request_head]) begin
      if (!pulse_armed) begin
        pulse_armed = 1;
        pulse_risen = 0;
        pulse_defer = 1;
        while (pulse_defer * HCLK_NS + HCLK_HALF_NS + request_pulse_offset[request_head] < 0.5)
          pulse_defer++;
        pulse_delay = pulse_defer * HCLK_NS + HCLK_HALF_NS + request_pulse_offset[request_head];
        pulse_width = request_pulse_width[request_head];
        ->pulse_start;
      end
      if (pulse_defer > 0) begin
        pulse_defer--;
        startable = 0;
      end else begin
        pulse_armed = 0;
      end
    end
    if (startable && request_head < request_tail && request_after_rise[request_head] >= 0)
      if (!pulse_risen || hclk_edges + 1 < rise_edge + request_after_rise[request_head])
        startable = 0;
    if (startable && request_head < request_tail) begin
      bus_current = request_head;
      request_head++;
      hsel = request_select[bus_current];
      haddr = request_address[bus_current];
      htrans = request_trans[bus_current];
      hwrite = request_write[bus_current];
      hsize = request_size[bus_current];
      bus_state = BUS_ADDRESS;
    end
  endfunction

  function automatic void ahb_sample();
    sampled_hreadyout = hreadyout;
    sampled_hresp = hresp;
    sampled_hrdata = hrdata;
    if (!hresetn || bus_state != BUS_DATA) begin
      if (!sampled_hreadyout)
        fail("AHB: hreadyout low with no transfer in progress");
      if (sampled_hresp)
        fail("AHB: hresp high with no transfer in progress");
      if (sampled_hrdata != 0)
        fail($sformatf("AHB: hrdata %08h with no transfer in progress", sampled_hrdata));
    end else if (!(sampled_hreadyout && !sampled_hresp && !request_write[bus_current]) && sampled_hrdata != 0) begin
      fail($sformatf("AHB: hrdata %08h outside the last cycle of an OKAY read", sampled_hrdata));
    end
  endfunction

  always @(negedge hclk) begin
    ahb_step();
    #1;
    ahb_sample();
  end

  // Bus reset asserted part of a cycle after the falling edge
  initial forever begin
    @(hreset_late);
    #(bus_hreset_delay);
    hresetn = 1'b0;
  end

  // Core reset pulse armed by the bus master
  initial forever begin
    @(pulse_start);
    #(pulse_delay);
    core_reset_assert();
    #(pulse_width);
    core_reset_release();
    pulse_risen = 1;
    pulse_count++;
  end

  // Bus requests
  function automatic int ahb_submit(int kind, logic [11:0] address, bit write, logic [31:0] data,
                                    logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit sel = 1,
                                    int hreset_at = -1, int rst_at = -1, real hreset_delay = 0.0);
    int id;
    id = request_tail;
    if (id >= MAX_REQUESTS) begin
      fail("too many bus requests");
      return 0;
    end
    request_kind[id] = kind;
    request_address[id] = address;
    request_write[id] = write;
    request_wdata[id] = data;
    request_size[id] = size;
    request_trans[id] = trans;
    request_select[id] = sel;
    request_hreset_at[id] = hreset_at;
    request_hreset_delay[id] = hreset_delay;
    request_rst_at[id] = rst_at;
    request_pulse[id] = 0;
    request_after_rise[id] = -1;
    request_tail++;
    return id;
  endfunction

  task automatic tick(longint n);
    repeat (n) @(cycle_done);
  endtask

  task automatic ahb_wait(int id);
    while (!request_done[id] && !failed)
      @(cycle_done);
  endtask

  task automatic ahb_transfer(logic [11:0] address, bit write, logic [31:0] data, output bit error,
                              output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    int id;
    id = ahb_submit(REQUEST_TRANSFER, address, write, data, size);
    ahb_wait(id);
    error = request_error[id];
    rdata = request_rdata[id];
  endtask

  task automatic ahb_read_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what = "");
    bit error;
    logic [31:0] data;
    ahb_transfer(address, 0, 0, error, data);
    if (error)
      fail($sformatf("AHB read of %03h %s: ERROR response", address, what));
    else if ((data & mask) != (value & mask))
      fail($sformatf("AHB read of %03h %s: %08h, expected %08h (mask %08h)", address, what, data, value, mask));
  endtask

  task automatic ahb_write_okay(logic [11:0] address, logic [31:0] data);
    bit error;
    logic [31:0] rdata;
    ahb_transfer(address, 1, data, error, rdata);
    if (error)
      fail($sformatf("AHB write of %08h to %03h: ERROR response", data, address));
  endtask

  // Waits
  task automatic wait_idle();
    longint start;
    int settled;
    start = cycle;
    last_progress = cycle;
    settled = 0;
    while (settled < 40 && !failed) begin
      tick(1);
      if (bench_idle())
        settled++;
      else
        settled = 0;
      if (cycle - last_progress > IDLE_STALL_LIMIT) begin
        report_missing();
        fail($sformatf("no progress for %0d cycles while packets are outstanding", IDLE_STALL_LIMIT));
      end
    end
    check_deferred();
  endtask

  function automatic bit bench_idle();
    if (outstanding != 0 || unstarted != 0 || request_head < request_tail || bus_state != BUS_IDLE)
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (send_queue[p].size() > 0 || far_packet[p] >= 0 || fifo_packet[p].size() > 0 || assembly[p].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int e = 0; e < entries && shown < 8; e++)
      if (expect_state[e] == PENDING && expect_started[e] && !expect_may_drop[e]) begin
        note($sformatf("missing at output %0d: %s", expect_output[e], entry_text(e)));
        shown++;
      end
    for (int p = 0; p < PORTS; p++)
      if (send_queue[p].size() > 0 || fifo_packet[p].size() > 0 || far_packet[p] >= 0)
        note($sformatf("input %0d still has %0d packets to send, credit %0d, rx_ready %0d, packet in progress %0s", p,
                       send_queue[p].size() + (far_packet[p] >= 0 ? 1 : 0), credit[p], sampled_rx_ready[p],
                       rx_current[p] < 0 ? "none" : $sformatf("sequence %0d with %0d of %0d characters received",
                       packet_sequence[rx_current[p]], packet_accepted[rx_current[p]], packet_length[rx_current[p]])));
  endfunction

  function automatic void check_deferred();
    int first;
    int second;
    int e;
    int lost;
    int id;
    foreach (before_first[i]) begin
      first = before_first[i];
      second = before_second[i];
      if (expect_state[first] != DELIVERED || expect_state[second] != DELIVERED)
        fail("ordering check on packets that were not delivered");
      else if (expect_tx_start[first] >= expect_tx_end[second])
        fail($sformatf("order: packet of input %0d sequence %0d at output %0d started at %0d, %s %0d sequence %0d %s %0d %s %0d",
                       expect_port[first], expect_sequence[first], expect_output[first], expect_tx_start[first],
                       "after the packet of input", expect_port[second], expect_sequence[second], "at output",
                       expect_output[second], "finished at", expect_tx_end[second]));
    end
    before_first.delete();
    before_second.delete();
    foreach (background_writes[i])
      if (!request_done[background_writes[i]] || request_error[background_writes[i]])
        fail($sformatf("AHB write to %03h under traffic: ERROR response", request_address[background_writes[i]]));
    background_writes.delete();
    foreach (ageing_entry[i]) begin
      e = ageing_entry[i];
      id = packet_of[expect_port[e]][expect_sequence[e]];
      lost = 0;
      if (expect_state[e] != DELIVERED) begin
        fail("ageing check on a packet that was not delivered");
        continue;
      end
      foreach (out_starts[expect_output[e]][k]) begin
        longint start;
        start = out_starts[expect_output[e]][k];
        if (start >= packet_header_cycle[id] + 12 && start < expect_tx_start[e]
            && out_start_port[expect_output[e]][k] != expect_port[e])
          lost++;
      end
      note($sformatf("low-priority packet of input %0d saw %0d other packets start at output %0d", expect_port[e], lost,
                     expect_output[e]));
      if (lost < ageing_low[i] || lost > ageing_high[i])
        fail($sformatf("ageing: %0d packets started at output %0d while the low-priority packet of input %0d waited, %s",
                       lost, expect_output[e], expect_port[e],
                       $sformatf("%0d to %0d expected for 31 lost decisions", ageing_low[i], ageing_high[i])));
    end
    ageing_entry.delete();
    ageing_low.delete();
    ageing_high.delete();
    bound_packet.delete();
    bound_limit.delete();
    deadline_packet.delete();
    deadline_cycle.delete();
  endfunction

  task automatic wait_until_delivered(int id, longint limit);
    int e;
    longint start;
    start = cycle;
    e = expect_of[packet_port[id]][packet_sequence[id]][0];
    while (expect_state[e] == PENDING && !failed) begin
      tick(1);
      if (cycle - start > limit)
        fail($sformatf("packet of input %0d sequence %0d not delivered within %0d cycles", packet_port[id],
                       packet_sequence[id], limit));
    end
  endtask

  // Link control from the sequences
  task automatic link_pulse(int p, int down);
    link_down_request[p] = 1;
    tick(1);
    tick(down);
    link_up_at[p] = cycle;
    tick(LOSSY_MARGIN);
  endtask

  // Script commands
  task automatic enqueue(int id);
    int e;
    packet_queued[id] = 1;
    unstarted++;
    send_queue[packet_port[id]].push_back(id);
    last_enqueued[packet_port[id]] = id;
    for (int slot = 0; slot < 2; slot++) begin
      e = expect_of[packet_port[id]][packet_sequence[id]][slot];
      if (e < 0 || (expect_flags[e] >> 4) == 0)
        continue;
      if (pick == 0)
        fail("alternative outputs without a table read to choose between them");
      else if ((expect_flags[e] >> 4) != pick)
        entry_close(e, REMOVED);
    end
  endtask

  // Enable bits that a write with an uncertain outcome may change
  function automatic void port_enable_unknown(logic [11:0] address, logic [31:0] data);
    if (address != ADDRESS_PORT_ENABLE)
      return;
    for (int p = 0; p < PORTS; p++)
      if (data[p] != enable_state[p])
        enable_unknown[p] = 1;
  endfunction

  // A packet still being received when its port is disabled is cut. The cut is recorded as the write starts,
  // because the core takes the disable before the bus response and the EEP can leave an output before it.
  task automatic port_enable_write(logic [31:0] data);
    bit error;
    logic [31:0] rdata;
    for (int p = 0; p < PORTS; p++)
      if (!data[p] && enable_state[p] && !enable_unknown[p])
        cut_record(p);
    for (int p = 0; p < PORTS; p++)
      if (data[p] != enable_state[p])
        enable_unknown[p] = 1;
    ahb_transfer(ADDRESS_PORT_ENABLE, 1, data, error, rdata);
    if (error) begin
      fail("AHB write of PORT_ENABLE: ERROR response");
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (enable_unknown[p]) begin
        enable_unknown[p] = 0;
        enable_state[p] = data[p];
        enable_change[p] = cycle;
      end
    end
  endtask

  // Read every counter at the last check of a run, and before that only those the model expects to have changed
  task automatic check_counters(int block);
    bit error;
    logic [31:0] data;
    for (int i = 0; i < 32; i++) begin
      logic [11:0] address;
      if (block > 0 && block < counter_blocks - 1 && counter_block[block][i] == counter_block[block - 1][i])
        continue;
      address = (i < 16 ? ADDRESS_PACKETS : ADDRESS_DISCARDS) + 12'(4 * (i % 16));
      ahb_transfer(address, 0, 0, error, data);
      if (error)
        fail($sformatf("AHB read of counter %03h: ERROR response", address));
      else if (data != counter_block[block][i])
        fail($sformatf("%s[%0d] is %0d, the model expects %0d", i < 16 ? "PACKETS" : "DISCARDS", i % 16, data,
                       counter_block[block][i]));
    end
    note($sformatf("counters match the model (block %0d)", block));
  endtask

  task automatic wait_headers();
    longint start;
    start = cycle;
    while (unstarted > 0 && !failed) begin
      tick(1);
      if (cycle - start > IDLE_STALL_LIMIT) begin
        report_missing();
        fail("headers of queued packets not accepted");
      end
    end
  endtask

  task automatic run_script();
    bit error;
    logic [31:0] data;
    int id;
    longint unsigned arg [4];
    while (command_index < commands && !failed) begin
      arg = command_arg[command_index];
      case (command_op[command_index])
        "P": enqueue(int'(arg[0]));
        "W": begin
          if (arg[0] == ADDRESS_PORT_ENABLE)
            port_enable_write(32'(arg[1]));
          else
            ahb_write_okay(12'(arg[0]), 32'(arg[1]));
        end
        "R": ahb_read_expect(12'(arg[0]), 32'(arg[1]), 32'(arg[2]));
        "F": begin
          ahb_transfer(12'(arg[0]), arg[2] != 0, 32'(arg[3]), error, data, 3'(arg[1]));
          if (!error)
            fail($sformatf("AHB %s of %03h with size %0d: OKAY, expected ERROR", arg[2] ? "write" : "read", arg[0],
                           arg[1]));
        end
        "T": begin
          id = ahb_submit(REQUEST_NO_DATA, 12'(arg[0]), 1, 32'h0, 3'd2, 2'(arg[1]), 1);
          ahb_wait(id);
        end
        "U": begin
          id = ahb_submit(REQUEST_NO_DATA, 12'(arg[0]), 1, 32'(arg[1]), 3'd2, 2'b10, 0);
          ahb_wait(id);
        end
        "C": check_counters(int'(arg[0]));
        "I": begin
          wait_idle();
          note("idle");
        end
        "H": wait_headers();
        "D": tick(longint'(arg[0]));
        "S": begin
          note({"step ", command_name[command_index]});
          run_step(command_name[command_index], arg[0], arg[1], arg[2], arg[3]);
        end
        "E": begin
          command_index++;
          return;
        end
        default: fail("unknown command");
      endcase
      command_index++;
    end
  endtask

  // Scenario steps
  task automatic run_step(string name, longint unsigned a, longint unsigned b, longint unsigned c,
                          longint unsigned d);
    if (name == "wait_ready")
      step_wait_ready();
    else if (name == "check_tokens") begin
      token_check = 1;
      for (int p = 0; p < PORTS; p++)
        if (!sampled_rx_ready[p])
          token_arm(p);
    end else if (name == "measure")
      step_measure();
    else if (name == "tx_always")
      tx_always = 1;
    else if (name == "random_stall")
      random_stall = a != 0;
    else if (name == "stall") begin
      for (int p = 0; p < PORTS; p++)
        tx_stall[p] = a[p];
    end else if (name == "simultaneous")
      step_simultaneous(int'(a));
    else if (name == "table_write")
      step_table_write(int'(a), 32'(b), int'(c));
    else if (name == "bound") begin
      bound_packet.push_back(packet_of[a][b]);
      bound_limit.push_back(longint'(c));
    end else if (name == "deadline") begin
      deadline_packet.push_back(packet_of[a][b]);
      deadline_cycle.push_back(cycle + longint'(c));
    end else if (name == "fast") begin
      for (int p = 0; p < PORTS; p++)
        tx_fast[p] = a[p];
    end else if (name == "received")
      wait_received(packet_of[a][b]);
    else if (name == "align") begin
      while (cycle % pattern_cycles != 0)
        tick(1);
    end else if (name == "rx_limit")
      step_rx_limit(16'(a), int'(b), longint'(c));
    else if (name == "delivered")
      wait_until_delivered(packet_of[a][b], longint'(c));
    else if (name == "before") begin
      before_first.push_back(expect_of[a][b][0]);
      before_second.push_back(expect_of[c][d][0]);
    end else if (name == "ageing") begin
      ageing_entry.push_back(expect_of[a][b][0]);
      ageing_low.push_back(int'(c));
      ageing_high.push_back(int'(d));
    end else if (name == "rx_drop")
      step_rx_drop(int'(a), int'(b), int'(c));
    else if (name == "rx_drop_idle")
      step_rx_drop_idle(int'(a), int'(b));
    else if (name == "tx_drop")
      step_tx_drop(int'(a), int'(b), int'(c));
    else if (name == "tx_drop_idle")
      step_tx_drop_idle(int'(a), int'(b));
    else if (name == "tx_drop_group")
      step_tx_drop_group(16'(a), int'(b), int'(c));
    else if (name == "core_reset")
      step_core_reset(int'(a), int'(b));
    else if (name == "hreset_read")
      step_hreset_read(int'(a[7:0]), real'(a[15:8]), int'(b), int'(c), 32'(d), 0);
    else if (name == "hreset_read_write")
      step_hreset_read(int'(a[7:0]), real'(a[15:8]), int'(b), int'(c), 32'(d), 1);
    else if (name == "hreset_write")
      step_hreset_write(int'(a[7:0]), real'(a[15:8]), int'(b), 32'(c), 32'(d));
    else if (name == "hreset_clearing")
      step_hreset_clearing(int'(a), int'(b), int'(c), 32'(d));
    else if (name == "core_reset_write")
      step_core_reset_write(int'(a), 12'(b), 32'(c), d != 0);
    else if (name == "early")
      step_early();
    else if (name == "clear_race")
      step_clear_race(int'(a), int'(b));
    else if (name == "locked")
      step_locked(int'(a));
    else if (name == "link_status_down")
      step_link_status_down(int'(a));
    else if (name == "cut_start")
      step_cut_start(int'(a));
    else if (name == "cut")
      step_cut(int'(a));
    else if (name == "cut_end")
      step_cut_end(int'(a));
    else if (name == "cut_at")
      step_cut_at(int'(a), packet_of[a][b], int'(c), int'(d));
    else if (name == "cut_held")
      step_cut_held(int'(a), packet_of[a][b], packet_of[a][c], int'(d[7:0]), int'(d[15:8]));
    else if (name == "burst")
      step_burst(16'(a), int'(b), int'(c), int'(d));
    else if (name == "tx_cut_all")
      step_tx_cut_all(int'(a), int'(b[7:0]), int'(b[15:8]));
    else if (name == "tx_cut")
      step_tx_cut(int'(a), packet_of[b][c], int'(d[7:0]), int'(d[15:8]), int'(d[23:16]));
    else if (name == "pulse_write")
      step_pulse_write(real'(a) / 1000.0, real'(int'(b)) / 1000.0, 32'(c), int'(d));
    else if (name == "pulse_read")
      step_pulse_read(int'(a), real'(b) / 1000.0, int'(c), real'(d) / 1000.0);
    else if (name == "pulse_figures")
      step_pulse_figures();
    else
      fail({"unknown step ", name});
  endtask

  task automatic step_wait_ready();
    bit error;
    logic [31:0] data;
    for (int i = 0; i < 200 && !failed; i++) begin
      ahb_transfer(ADDRESS_STATUS, 0, 0, error, data);
      if (error)
        fail("STATUS read: ERROR response with the core out of reset");
      else if (data[0]) begin
        if (data != 32'h1)
          fail($sformatf("STATUS is %08h when the tables are ready, expected 00000001", data));
        return;
      end else if (data != 0) begin
        fail($sformatf("STATUS is %08h while the tables are cleared, expected 00000000", data));
      end
      tick(10);
    end
    fail("STATUS.table_ready never set after reset");
  endtask

  task automatic step_measure();
    longint start;
    int periods;
    real mbps;
    real lowest;
    string where;
    start = cycle;
    for (int p = 0; p < PORTS; p++)
      while (tx_total[p] == 0 && !failed) begin
        tick(1);
        if (cycle - start > 4000)
          fail($sformatf("workload: output %0d transmitted nothing", p));
      end
    tick(100);
    while (cycle % pattern_cycles != 0)
      tick(1);
    periods = int'($ceil(20000.0 / (pattern_cycles * period_ns)));
    window_start = cycle;
    window_end = cycle + longint'(periods) * pattern_cycles;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    tick(window_end - window_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    lowest = 1.0e9;
    where = "";
    for (int p = 0; p < PORTS; p++) begin
      mbps = rx_window[p] * 10.0 * 1000.0 / ((window_end - window_start) * period_ns);
      if (mbps < lowest) begin
        lowest = mbps;
        where = $sformatf("input %0d", p);
      end
      mbps = tx_window[p] * 10.0 * 1000.0 / ((window_end - window_start) * period_ns);
      if (mbps < lowest) begin
        lowest = mbps;
        where = $sformatf("output %0d", p);
      end
    end
    note($sformatf("window of %0d cycles (%0d rate periods), slowest link %s", window_end - window_start, periods,
                   where));
    $display("FIGURE link_mbps_min %0.1f", lowest);
    if (lowest < 200.0 - 1e-6)
      fail($sformatf("workload: %s carried %0.1f Mbit/s, 200.0 required", where, lowest));
  endtask

  task automatic step_simultaneous(int n);
    int id;
    longint start;
    start = cycle;
    for (int k = 0; k < n; k++) begin
      id = int'(command_arg[command_index - n + k][0]);
      while (packet_accepted[id] == 0 && !failed) begin
        tick(1);
        if (cycle - start > 200)
          fail("latency: headers not accepted");
      end
    end
    for (int k = 1; k < n; k++)
      if (packet_header_cycle[int'(command_arg[command_index - n + k][0])]
          != packet_header_cycle[int'(command_arg[command_index - n][0])])
        fail("latency: the four headers were not transferred in the same cycle (rx_ready low?)");
  endtask

  task automatic step_table_write(int entry, logic [31:0] value, int offset);
    background_writes.push_back(ahb_submit(REQUEST_TRANSFER, ADDRESS_TABLE + 12'(4 * entry), 1, value));
    tick(offset);
  endtask

  task automatic wait_received(int id);
    longint start;
    start = cycle;
    while (packet_accepted[id] < packet_length[id] && !failed) begin
      tick(1);
      if (cycle - start > IDLE_STALL_LIMIT)
        fail($sformatf("packet of input %0d sequence %0d not received", packet_port[id], packet_sequence[id]));
    end
  endtask

  // Disable an input once its codec has nothing left to send, keeping its credit, and let its far end send one
  // character at a time from here on
  task automatic step_cut_start(int p);
    longint start;
    start = cycle;
    while ((send_queue[p].size() > 0 || far_packet[p] >= 0 || fifo_packet[p].size() > 0) && !failed) begin
      tick(1);
      if (cycle - start > IDLE_STALL_LIMIT)
        fail($sformatf("cut: input %0d did not become idle", p));
    end
    tick(20);
    far_gate[p] = 1;
    far_allow[p] = 0;
    cuts[p] = 0;
    cut_windows[p] = 0;
    ready_context[p] = " (cut sequence, after an enable)";
    note($sformatf("input %0d disabled with %0d characters of credit outstanding", p, credit[p]));
    port_enable_write(port_enable_value() & ~(32'(1) << p));
  endtask

  // Enable the input for exactly one character from its far end, then disable it again. A header in that window is
  // ended with an EEP, and the characters behind it are a tail that the input must discard. If the codec has run
  // out of credit, the outputs are released and the input is enabled first, because a disabled input releases no
  // token and nothing else frees the buffer.
  task automatic step_cut(int p);
    longint start;
    int taken;
    taken = rx_total[p];
    far_allow[p] = 1;
    cut_windows[p]++;
    start = cycle;
    while (fifo_packet[p].size() == 0 && rx_total[p] == taken && !failed) begin
      tick(1);
      if (cycle - start == 400) begin
        note($sformatf("cut: input %0d has no credit left, outputs released and input enabled", p));
        for (int o = 0; o < PORTS; o++)
          tx_stall[o] = 0;
        port_enable_write(port_enable_value() | (32'(1) << p));
      end
      if (cycle - start > IDLE_STALL_LIMIT)
        fail($sformatf("cut: character of input %0d never reached its codec", p));
    end
    if (!enable_state[p])
      port_enable_write(port_enable_value() | (32'(1) << p));
    start = cycle;
    while (rx_total[p] == taken && !failed) begin
      tick(1);
      if (cycle - start > 200)
        fail($sformatf("cut: input %0d did not accept a character within 200 cycles of its enable", p));
    end
    port_enable_write(port_enable_value() & ~(32'(1) << p));
    tick(8);
  endtask

  task automatic step_cut_end(int p);
    note($sformatf("input %0d enabled again with %0d characters of credit outstanding, %0d cuts in %0d windows", p,
                   credit[p], cuts[p], cut_windows[p]));
    far_gate[p] = 0;
    ready_context[p] = "";
    port_enable_write(port_enable_value() | (32'(1) << p));
  endtask

  // Longest wait for the next rate slot of a link
  function automatic int char_gap();
    return int'($ceil(CHAR_NS / period_ns - 1e-9));
  endfunction

  // Cut packet id after its first count characters. Its far end pauses there until the input is disabled and then
  // goes on, so that the tail waits in the codec until the input is enabled again after down cycles.
  task automatic step_cut_at(int p, int id, int count, int down);
    longint start;
    longint limit;
    int tail;
    far_hold_packet[p] = id;
    far_hold_index[p] = count;
    start = cycle;
    while (packet_accepted[id] < count && !failed) begin
      tick(1);
      if (cycle - start > IDLE_STALL_LIMIT)
        fail($sformatf("T3: input %0d did not receive %0d characters of sequence %0d", p, count,
                       packet_sequence[id]));
    end
    tick(10);
    port_enable_write(port_enable_value() & ~(32'(1) << p));
    far_hold_packet[p] = -1;
    tick(down);
    tail = packet_length[id] - packet_accepted[id];
    note($sformatf("T3: input %0d disabled after %0d characters of sequence %0d, %0d characters wait in its codec",
                   p, packet_accepted[id], packet_sequence[id], fifo_packet[p].size()));
    ready_context[p] = " (T3: enabled again after a cut)";
    port_enable_write(port_enable_value() | (32'(1) << p));
    if (!packet_cut[id])
      fail($sformatf("bench: sequence %0d of input %0d was not cut", packet_sequence[id], p));

    // The tail comes at the link rate once the input is ready again
    start = cycle;
    limit = LINK_MARGIN + READY_GAP + char_gap() * tail;
    while (packet_accepted[id] < packet_length[id] && !failed) begin
      tick(1);
      if (cycle - start > limit)
        fail($sformatf("T3: input %0d accepted %0d of the %0d tail characters of sequence %0d in %0d cycles %s", p,
                       tail - (packet_length[id] - packet_accepted[id]), tail, packet_sequence[id], limit,
                       "after its enable"));
    end
    note($sformatf("T3: input %0d accepted the tail %0d cycles after its enable, within %0d", p, cycle - start,
                   limit));
    ready_context[p] = "";
  endtask

  // The packet arriving at input p holds an output whose codec has stopped, and fills the buffer while its far end
  // keeps keep characters of credit unused and pauses tail characters before the end. A disable then cuts it with
  // that credit outstanding. After the enable the input must take the rest of the cut packet and the next packet
  // at the link rate, and the next packet must leave through its idle output, while the held output stays stopped.
  task automatic step_cut_held(int p, int id, int next_id, int keep, int tail);
    longint start;
    longint tail_limit;
    longint next_limit;
    int held;
    int idle_output;
    int next_entry;
    int rest;
    held = expect_output[expect_of[p][packet_sequence[id]][0]];
    next_entry = expect_of[p][packet_sequence[next_id]][0];
    idle_output = expect_output[next_entry];
    far_keep[p] = keep;
    far_hold_packet[p] = id;
    far_hold_index[p] = packet_length[id] - tail;

    // Wait until the far end pauses and no token has come for a while
    start = cycle;
    while (!(packet_accepted[id] > 0 && fifo_packet[p].size() == 0 && !far_may_send(p)
             && cycle - token_cycle[p] > 300 && cycle - start > 300) && !failed) begin
      tick(1);
      if (cycle - start > IDLE_STALL_LIMIT)
        fail($sformatf("T2: input %0d did not settle with output %0d stopped", p, held));
    end
    rest = packet_length[id] - packet_accepted[id];
    note($sformatf("T2: input %0d holds output %0d with %0d of %0d characters received, %0d of credit outstanding",
                   p, held, packet_accepted[id], packet_length[id], credit[p]));
    if (rest + packet_length[next_id] > credit[p])
      fail($sformatf("bench: T2 leaves %0d characters of the cut packet and %0d of the next, over the %0d of credit",
                     rest, packet_length[next_id], credit[p]));

    // Cut, then enable with the far end free
    port_enable_write(port_enable_value() & ~(32'(1) << p));
    tick(20);
    far_keep[p] = 0;
    far_hold_packet[p] = -1;
    ready_context[p] = $sformatf(" (T2: enabled again after a cut, output %0d stopped)", held);
    port_enable_write(port_enable_value() | (32'(1) << p));
    if (!packet_cut[id])
      fail($sformatf("bench: sequence %0d of input %0d was not cut", packet_sequence[id], p));
    start = cycle;
    tail_limit = LINK_MARGIN + READY_GAP + char_gap() * rest;
    next_limit = tail_limit + char_gap() * (packet_length[next_id] + 2) + 15;

    // Rest of the cut packet
    while (packet_accepted[id] < packet_length[id] && !failed) begin
      tick(1);
      if (cycle - start > tail_limit)
        fail($sformatf("T2: input %0d accepted %0d of the %0d tail characters in %0d cycles after its enable, %s %0d",
                       p, rest - (packet_length[id] - packet_accepted[id]), rest, tail_limit,
                       "with output stopped", held));
    end
    note($sformatf("T2: input %0d accepted the %0d tail characters %0d cycles after its enable, within %0d", p, rest,
                   cycle - start, tail_limit));

    // Next packet to the idle output
    while (expect_state[next_entry] == PENDING && !failed) begin
      tick(1);
      if (cycle - start > next_limit)
        fail($sformatf("T2: packet of input %0d sequence %0d not delivered at idle output %0d within %0d cycles %s %0d",
                       p, packet_sequence[next_id], idle_output, next_limit, "of the enable, with stopped output",
                       held));
    end
    note($sformatf("T2: packet for idle output %0d delivered %0d cycles after the enable, within %0d", idle_output,
                   cycle - start, next_limit));
    ready_context[p] = "";
  endtask

  // Note the cycle in which each input of a burst takes its last character
  function automatic void burst_taken();
    int last;
    for (int p = 0; p < PORTS; p++) begin
      if (burst_done[p] >= 0)
        continue;
      last = burst_ids[p][$];
      if (packet_accepted[last] == packet_length[last])
        burst_done[p] = cycle;
    end
  endfunction

  // Send the last count packets queued at each input of the mask from its codec's buffer at one character a cycle, as
  // a codec does when it empties its buffer, with gap idle cycles after the first packet. Input p starts stagger
  // cycles later than the input below it in its group, so that the group's headers never meet at the routing table.
  // Every character must be taken in its planned cycle, or the case is not the one intended.
  task automatic step_burst(logic [15:0] mask, int count, int gap, int stagger);
    int offsets [PORTS][$];
    int total [PORTS];
    int finish;
    int last;
    longint start;
    longint first_cycle;
    for (int p = 0; p < PORTS; p++)
      if (mask[p] && (send_queue[p].size() != count || far_packet[p] >= 0 || fifo_packet[p].size() > 0)) begin
        fail($sformatf("bench: burst of %0d packets at input %0d, which has other packets to send", count, p));
        return;
      end

    // Plan the cycles
    finish = 0;
    for (int p = 0; p < PORTS; p++) begin
      burst_ids[p].delete();
      total[p] = 0;
      if (!mask[p])
        continue;
      for (int k = 0; k < count; k++) begin
        burst_ids[p].push_back(send_queue[p].pop_front());
        offsets[p].push_back(stagger * (p % 4) + total[p]);
        total[p] += packet_length[burst_ids[p][k]] + (k == 0 ? gap : 0);
      end
      if (stagger * (p % 4) + total[p] > finish)
        finish = stagger * (p % 4) + total[p];
    end

    // Wait for the codecs' credit
    start = cycle;
    for (int p = 0; p < PORTS; p++)
      while (mask[p] && far_credit[p] < total[p] && !failed) begin
        tick(1);
        if (cycle - start > IDLE_STALL_LIMIT)
          fail($sformatf("bench: input %0d has %0d characters of credit for a burst of %0d", p, far_credit[p],
                         total[p]));
      end

    // Fill the codecs' buffers a character a cycle
    for (int p = 0; p < PORTS; p++)
      burst_done[p] = mask[p] ? -1 : 0;
    start = cycle;
    for (int t = 0; t < finish; t++) begin
      while (cycle - start < t) begin
        tick(1);
        burst_taken();
      end
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < burst_ids[p].size(); k++)
          for (int i = 0; i < packet_length[burst_ids[p][k]]; i++)
            if (offsets[p][k] + i == t) begin
              fifo_packet[p].push_back(burst_ids[p][k]);
              fifo_index[p].push_back(i);
              far_credit[p]--;
            end
    end

    // Wait for the last characters
    for (int p = 0; p < PORTS; p++)
      while (burst_done[p] < 0 && !failed) begin
        tick(1);
        burst_taken();
        if (cycle - start > finish + 200)
          fail($sformatf("bench: burst at input %0d not taken within 200 cycles", p));
      end

    // Check the cycles of the transfers
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p])
        continue;
      last = burst_ids[p][count - 1];
      first_cycle = packet_header_cycle[burst_ids[p][0]];
      for (int k = 1; k < count; k++)
        if (packet_header_cycle[burst_ids[p][k]] - first_cycle != offsets[p][k] - offsets[p][0])
          fail($sformatf("bench: header %0d of the burst at input %0d taken %0d cycles after the first, planned %0d",
                         k, p, packet_header_cycle[burst_ids[p][k]] - first_cycle, offsets[p][k] - offsets[p][0]));
      if (burst_done[p] - first_cycle != offsets[p][count - 1] - offsets[p][0] + packet_length[last] - 1)
        fail($sformatf("bench: burst at input %0d took %0d cycles, planned %0d", p, burst_done[p] - first_cycle + 1,
                       offsets[p][count - 1] - offsets[p][0] + packet_length[last]));
    end
    note($sformatf("burst of %0d packets at inputs %04h, %0d idle cycles after the first", count, mask, gap));
  endtask

  // Cut packet id while output x transmits it, once count of its characters are transmitted: by a disable of x for
  // down cycles, with the codec holding off from there if asked, or by a disable with a stop of x's link inside it.
  // After a disable alone, a packet whose first character was transmitted must be ended by an EEP, which is the
  // first character that x transmits after its enable. A packet that never started is lost whole, and after a link
  // stop the far end's link restart ends the packet, so no EEP may follow.
  task automatic step_tx_cut(int x, int id, int count, int down, int mode);
    int e;
    int sent;
    longint start;
    string how;
    e = expect_of[packet_port[id]][packet_sequence[id]][0];

    // Wait for the packet at the output
    start = cycle;
    while (!(packet_accepted[id] > 0 && (count > 0 ? assembly[x].size() >= count : sampled_tx_valid[x]))
           && !failed) begin
      tick(1);
      if (cycle - start > 2000)
        fail($sformatf("tx_cut: output %0d did not start the packet of input %0d sequence %0d", x, packet_port[id],
                       packet_sequence[id]));
    end
    if (mode & TX_CUT_STALL) begin
      tx_stall[x] = 1;
      tick(40);
    end
    if (e >= 0 && expect_state[e] != PENDING) begin
      fail($sformatf("bench: packet of input %0d sequence %0d left output %0d whole before its cut", packet_port[id],
                     packet_sequence[id], x));
      return;
    end

    // Disable, with the link stopped inside the disable if asked
    port_enable_write(port_enable_value() & ~(32'(1) << x));
    if (mode & TX_CUT_LINK_DISABLED) begin
      link_down_request[x] = 1;
      tick(1);
      tick(down);
      link_up_at[x] = cycle;
      tick(LOSSY_MARGIN);
    end else begin
      tick(down);
    end
    sent = assembly[x].size();
    how = "";
    if (mode & TX_CUT_LINK_DISABLED)
      how = ", link stopped meanwhile";
    else if (mode & TX_CUT_STALL)
      how = ", the rest held in the output";
    note($sformatf("tx_cut: output %0d disabled with %0d characters of input %0d sequence %0d transmitted%s", x, sent,
                   packet_port[id], packet_sequence[id], how));

    // Check the model's view of the cut
    if (!(mode & TX_CUT_LINK_DISABLED)) begin
      if (sent > 0 && (e < 0 || !(expect_flags[e] & FLAG_OUTPUT_CUT)))
        fail($sformatf("bench: the model does not expect the packet of input %0d sequence %0d to be cut at output %0d",
                       packet_port[id], packet_sequence[id], x));
      else if (sent == 0 && e >= 0)
        fail($sformatf("bench: the model expects the packet of input %0d sequence %0d, which output %0d never started",
                       packet_port[id], packet_sequence[id], x));
      else if (sent > 0)
        expect_cut[e] = sent;
    end

    // Enable with the codec taking characters again
    tx_stall[x] = 0;
    port_enable_write(port_enable_value() | (32'(1) << x));
  endtask

  // Disable every output with one write once each has transmitted count characters of the last packet of input
  // x + shift, and enable them again after down cycles. Each packet must then end with an EEP.
  task automatic step_tx_cut_all(int shift, int count, int down);
    int ids [PORTS];
    int e;
    longint start;

    // Wait for the packets at the outputs
    start = cycle;
    for (int x = 0; x < PORTS; x++) begin
      ids[x] = last_enqueued[(x + shift) % PORTS];
      while (!(packet_accepted[ids[x]] > 0 && assembly[x].size() >= count) && !failed) begin
        tick(1);
        if (cycle - start > 2000)
          fail($sformatf("tx_cut: output %0d did not start the packet of input %0d sequence %0d", x,
                         packet_port[ids[x]], packet_sequence[ids[x]]));
      end
    end
    for (int x = 0; x < PORTS; x++) begin
      e = expect_of[packet_port[ids[x]]][packet_sequence[ids[x]]][0];
      if (e < 0 || !(expect_flags[e] & FLAG_OUTPUT_CUT))
        fail($sformatf("bench: the model does not expect the packet of input %0d sequence %0d to be cut at output %0d",
                       packet_port[ids[x]], packet_sequence[ids[x]], x));
      else if (expect_state[e] != PENDING)
        fail($sformatf("bench: packet of input %0d sequence %0d left output %0d whole before its cut",
                       packet_port[ids[x]], packet_sequence[ids[x]], x));
    end

    // Disable and enable every port
    port_enable_write(port_enable_value() & ~32'h0000_FFFF);
    tick(down);
    for (int x = 0; x < PORTS && !failed; x++) begin
      e = expect_of[packet_port[ids[x]]][packet_sequence[ids[x]]][0];
      expect_cut[e] = assembly[x].size();
      note($sformatf("tx_cut: output %0d disabled with %0d characters of input %0d sequence %0d transmitted", x,
                     assembly[x].size(), packet_port[ids[x]], packet_sequence[ids[x]]));
    end
    port_enable_write(port_enable_value() | 32'h0000_FFFF);
  endtask

  function automatic logic [31:0] port_enable_value();
    logic [31:0] value;
    value = '0;
    for (int p = 0; p < PORTS; p++)
      value[p] = enable_state[p];
    return value;
  endfunction

  // Count the characters that each input accepts over a number of cycles
  task automatic step_rx_limit(logic [15:0] mask, int limit, longint cycles);
    int start_count [PORTS];
    int taken;
    for (int p = 0; p < PORTS; p++)
      start_count[p] = rx_total[p];
    tick(cycles);
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p])
        continue;
      taken = rx_total[p] - start_count[p];
      note($sformatf("input %0d accepted %0d characters in %0d cycles", p, taken, cycles));
      if (taken > limit)
        fail($sformatf("input %0d accepted %0d characters with its packets waiting, at most %0d allowed", p, taken,
                       limit));
    end
  endtask

  task automatic step_rx_drop(int p, int count, int down);
    int id;
    longint start;
    id = last_enqueued[p];
    start = cycle;
    while (packet_accepted[id] < count && !failed) begin
      tick(1);
      if (cycle - start > 5000)
        fail("link: packet did not start");
    end
    note($sformatf("link %0d stopped after %0d characters of the packet", p, packet_accepted[id]));
    link_pulse(p, down);
  endtask

  task automatic step_rx_drop_idle(int p, int down);
    longint start;
    start = cycle;
    while ((send_queue[p].size() > 0 || far_packet[p] >= 0 || fifo_packet[p].size() > 0) && !failed) begin
      tick(1);
      if (cycle - start > 5000)
        fail("link: input did not become idle");
    end
    tick(20);
    link_pulse(p, down);
  endtask

  task automatic step_tx_drop(int p, int count, int down);
    longint start;
    start = cycle;
    while (assembly[p].size() < count && !failed) begin
      tick(1);
      if (cycle - start > 5000)
        fail("link: output did not start");
    end
    note($sformatf("link %0d stopped after %0d characters transmitted", p, assembly[p].size()));
    link_pulse(p, down);
  endtask

  // Stop several output links together once each has transmitted count characters of its packet
  task automatic step_tx_drop_group(logic [15:0] mask, int count, int down);
    longint start;
    start = cycle;
    for (int p = 0; p < PORTS; p++)
      while (mask[p] && assembly[p].size() < count && !failed) begin
        tick(1);
        if (cycle - start > 5000)
          fail($sformatf("link: output %0d did not start", p));
      end
    note($sformatf("links %04h stopped with at least %0d characters of their packets transmitted", mask, count));
    for (int p = 0; p < PORTS; p++)
      if (mask[p])
        link_down_request[p] = 1;
    tick(1);
    tick(down);
    for (int p = 0; p < PORTS; p++)
      if (mask[p])
        link_up_at[p] = cycle;
    tick(LOSSY_MARGIN);
  endtask

  task automatic step_tx_drop_idle(int p, int down);
    longint start;
    start = cycle;
    while (!bench_idle() && !failed) begin
      tick(1);
      if (cycle - start > IDLE_STALL_LIMIT)
        fail("link: switch did not become idle");
    end
    link_pulse(p, down);
  endtask

  // Either response is allowed in the first cycle after a core reset ends, but an OKAY write must have taken effect.
  task automatic release_with_access(logic [11:0] probe_address, logic [31:0] probe_value, logic [31:0] reset_value);
    int release_id;
    int write_id;
    bit error;
    logic [31:0] data;
    port_enable_unknown(probe_address, probe_value);
    release_id = ahb_submit(REQUEST_RELEASE, 0, 0, 0);
    write_id = ahb_submit(REQUEST_TRANSFER, probe_address, 1, probe_value);
    ahb_wait(write_id);
    note($sformatf("write in the first cycle after the core reset: %s", request_error[write_id] ? "ERROR" : "OKAY"));
    for (int i = 0; i < 40 && !failed; i++) begin
      ahb_transfer(probe_address, 0, 0, error, data);
      if (!error) begin
        if (data != (request_error[write_id] ? reset_value : probe_value))
          fail($sformatf("register %03h is %08h after a write answered %s in the first cycle after reset",
                         probe_address, data, request_error[write_id] ? "ERROR" : "OKAY"));
        if (cycle - rise_cycle > 60 && i > 0)
          note($sformatf("first OKAY %0d cycles after the core reset", cycle - rise_cycle));
        return;
      end
      if (cycle - rise_cycle > 40)
        fail($sformatf("AHB: ERROR response %0d core cycles after the core reset ended", cycle - rise_cycle));
    end
  endtask

  task automatic step_core_reset(int delay, int hold);
    bit error;
    logic [31:0] data;
    longint fall;
    tick(delay);
    #2.3;
    core_reset_assert();
    fall = cycle;
    note($sformatf("rst_n asserted for %0d cycles", hold));
    if (hold >= 20) begin
      // Access with test_mode raised, which bypasses the reset synchronisers and must still hold the core in reset
      tick(2);
      test_mode = 1'b1;
      tick(10);
      ahb_transfer(ADDRESS_ID, 0, 0, error, data);
      if (!error)
        fail("AHB: read during core reset answered OKAY, expected ERROR");
      ahb_transfer(table_address_of(33), 1, 32'h1, error, data);
      if (!error)
        fail("AHB: write during core reset answered OKAY, expected ERROR");
      test_mode = 1'b0;
    end
    while (cycle - fall < hold)
      tick(1);
    release_with_access(table_address_of(52), 32'hC0DE_0052, 32'h0);
    ahb_write_okay(table_address_of(52), 32'h0);
  endtask

  function automatic logic [11:0] table_address_of(int entry);
    return ADDRESS_TABLE + 12'(4 * entry);
  endfunction

  task automatic step_hreset_read(int wait_cycles, real delay, int entry, int next, logic [31:0] value,
                                  bit write_next);
    int first;
    int second;
    first = ahb_submit(REQUEST_TRANSFER, table_address_of(entry), 0, 0, 3'd2, 2'b10, 1, wait_cycles, -1, delay);
    second = ahb_submit(REQUEST_TRANSFER, table_address_of(next), write_next, value);
    ahb_wait(second);
    if (request_error[second])
      fail($sformatf("R6: %s in the first cycle after hresetn: ERROR response", write_next ? "write" : "read"));
    else if (!write_next && request_rdata[second] != value)
      fail($sformatf("R6: read of TABLE[%0d] in the first cycle after hresetn returned %08h, expected %08h", next,
                     request_rdata[second], value));
    if (write_next)
      ahb_read_expect(table_address_of(next), value, 32'hFFFF_FFFF, "after a write in the first cycle after hresetn");
    ahb_read_expect(table_address_of(entry), 0, 0, "after hresetn");
  endtask

  task automatic step_hreset_write(int wait_cycles, real delay, int entry, logic [31:0] old_value,
                                   logic [31:0] new_value);
    int first;
    bit error;
    logic [31:0] data;
    first = ahb_submit(REQUEST_TRANSFER, table_address_of(entry), 1, new_value, 3'd2, 2'b10, 1, wait_cycles, -1, delay);
    ahb_wait(first);
    tick(2);
    ahb_transfer(table_address_of(entry), 0, 0, error, data);
    if (error)
      fail("table read after hresetn: ERROR response");
    else if (data == old_value)
      pick = 1;
    else if (data == new_value)
      pick = 2;
    else
      fail($sformatf("case 5: TABLE[%0d] is %08h after hresetn during its write, neither old %08h nor new %08h",
                     entry, data, old_value, new_value));
    note($sformatf("bus reset %0d cycles and %0.0f ns into the write left the %s value%s", wait_cycles, delay,
                   pick == 1 ? "old" : "new",
                   request_aborted[first] ? " (transfer abandoned)" : ""));
    ahb_read_expect(ADDRESS_STATUS, 32'h1, 32'h3, "(table_mismatch after a bus reset during a table write)");
  endtask

  // Reset the bus side while a table read waits for the clearing after a core reset. The first transfer after
  // hresetn must wait until the core side is idle and then be answered normally.
  task automatic step_hreset_clearing(int wait_cycles, int entry, int next, logic [31:0] value);
    int release_id;
    int first;
    int second;
    bit error;
    logic [31:0] data;
    bit ready;
    core_reset_assert();
    tick(10);
    release_id = ahb_submit(REQUEST_RELEASE, 0, 0, 0);
    ahb_wait(release_id);
    ready = 0;
    for (int i = 0; i < 40 && !ready && !failed; i++) begin
      ahb_transfer(ADDRESS_ID, 0, 0, error, data);
      ready = !error;
    end
    if (!ready)
      fail("AHB: ERROR responses for 40 transfers after the core reset ended");
    if (cycle > rise_cycle + CLEAR_CYCLES - 100)
      fail("bench: the table clearing is too far on for a bus reset during it");
    first = ahb_submit(REQUEST_TRANSFER, table_address_of(entry), 0, 0, 3'd2, 2'b10, 1, wait_cycles);
    if (next == 0)
      second = ahb_submit(REQUEST_TRANSFER, ADDRESS_ID, 0, 0);
    else
      second = ahb_submit(REQUEST_TRANSFER, table_address_of(next), 1, value);
    ahb_wait(second);
    note($sformatf("bus reset %0d cycles into a table read during the clearing, next transfer answered at %0d",
                   wait_cycles, cycle - rise_cycle));
    if (request_error[second])
      fail($sformatf("R6: %s in the first cycle after hresetn: ERROR response", next == 0 ? "read" : "write"));
    else if (next == 0 && request_rdata[second] != ID_VALUE)
      fail($sformatf("R6: read of ID in the first cycle after hresetn returned %08h, expected %08h",
                     request_rdata[second], ID_VALUE));
  endtask

  // With a lead read of ID, the reset is timed from the read, so that it can fall in the read's last cycle and reach
  // the bus side just after the write behind it has been accepted
  task automatic step_core_reset_write(int wait_cycles, logic [11:0] address, logic [31:0] value, bit lead);
    int id;
    int lead_id;
    longint fall;
    port_enable_unknown(address, value);
    if (lead) begin
      lead_id = ahb_submit(REQUEST_TRANSFER, ADDRESS_ID, 0, 0, 3'd2, 2'b10, 1, -1, wait_cycles);
      id = ahb_submit(REQUEST_TRANSFER, address, 1, value);
    end else begin
      id = ahb_submit(REQUEST_TRANSFER, address, 1, value, 3'd2, 2'b10, 1, -1, wait_cycles);
    end
    while (!in_reset && !failed)
      tick(1);
    fall = cycle;
    ahb_wait(id);
    if (lead) begin
      note($sformatf("read of ID with rst_n asserted %0d cycles after its address phase: %s, the write behind it: %s",
                     wait_cycles, request_error[lead_id] ? "ERROR" : "OKAY", request_error[id] ? "ERROR" : "OKAY"));
      if (!request_error[lead_id] && request_rdata[lead_id] != ID_VALUE)
        fail($sformatf("AHB read of ID around a core reset returned %08h", request_rdata[lead_id]));
      if (reset_assert_cycle < request_issue_cycle[id] && !request_error[id])
        fail("AHB: write issued after rst_n fell answered OKAY, expected ERROR");
    end else begin
      note($sformatf("write with rst_n asserted %0d cycles into its data phase: %s", wait_cycles,
                     request_error[id] ? "ERROR" : "OKAY"));
    end
    while (cycle - fall < 30)
      tick(1);
    release_with_access(ADDRESS_PORT_ENABLE, 32'h0000_5A5A, 32'h0000_FFFF);
    port_enable_write(32'h0000_FFFF);
  endtask

  // Read PORT_ENABLE once the bus side answers again after a core reset pulse, the first read timed probe hclk edges
  // after rst_n rises
  task automatic pulse_read_enable(int probe, output logic [31:0] value);
    int id;
    id = ahb_submit(REQUEST_TRANSFER, ADDRESS_PORT_ENABLE, 0, 0);
    request_after_rise[id] = probe;
    ahb_wait(id);
    for (int i = 0; i < PULSE_READ_TRIES && request_error[id] && !failed; i++) begin
      id = ahb_submit(REQUEST_TRANSFER, ADDRESS_PORT_ENABLE, 0, 0);
      ahb_wait(id);
    end
    if (request_error[id])
      fail($sformatf("AHB: %0d reads of PORT_ENABLE answered ERROR after a core reset pulse", PULSE_READ_TRIES + 1));
    value = request_rdata[id];
  endtask

  // Write PORT_ENABLE across a core reset pulse of the given width, which starts offset ns after the hclk edge that
  // samples the write's address phase. Both sides must agree on whether the write was performed: an ERROR response
  // leaves the reset value, and an OKAY response the written value.
  task automatic step_pulse_write(real width, real offset, logic [31:0] value, int probe);
    int id;
    logic [31:0] found;
    logic [31:0] expected;
    edge_figures = 1;

    // Write with the pulse armed, then read back
    port_enable_unknown(ADDRESS_PORT_ENABLE, value);
    id = ahb_submit(REQUEST_TRANSFER, ADDRESS_PORT_ENABLE, 1, value);
    request_pulse[id] = 1;
    request_pulse_offset[id] = offset;
    request_pulse_width[id] = width;
    ahb_wait(id);
    pulse_read_enable(probe, found);

    // Check the register against the response
    expected = request_error[id] ? 32'h0000_FFFF : value;
    note($sformatf("pulse_write: %0.1f ns core reset from %0.3f ns at the address phase, %s, PORT_ENABLE %08h", width,
                   offset, request_error[id] ? "ERROR" : "OKAY", found));
    if (found != expected)
      fail($sformatf("PORT_ENABLE is %08h after a write of %08h answered %s across a %0.1f ns core reset %s, %s %08h",
                     found, value, request_error[id] ? "ERROR" : "OKAY", width,
                     $sformatf("from %0.3f ns at its address phase", offset), "expected", expected));
    for (int p = 0; p < PORTS; p++) begin
      enable_state[p] = found[p];
      enable_unknown[p] = 0;
      enable_change[p] = cycle;
    end
  endtask

  // Read ID across a long core reset whose fall follows the hclk edge that samples the read's address phase by
  // phase ns and fall_edges cycles, with a second read of ID timed rise_edges hclk edges after rst_n rises. Only the
  // data of OKAY reads is checked, and the responses feed the figures.
  task automatic step_pulse_read(int fall_edges, real phase, int rise_edges, real width);
    int first;
    int second;
    edge_figures = 1;

    // Queue both reads, the first with the pulse armed
    first = ahb_submit(REQUEST_TRANSFER, ADDRESS_ID, 0, 0);
    request_pulse[first] = 1;
    request_pulse_offset[first] = fall_edges * HCLK_NS + phase;
    request_pulse_width[first] = width;
    second = ahb_submit(REQUEST_TRANSFER, ADDRESS_ID, 0, 0);
    request_after_rise[second] = rise_edges;
    ahb_wait(second);

    // Check the timing and the read data
    if (request_address_edge[second] - rise_edge != rise_edges)
      fail($sformatf("bench: read timed %0d hclk edges after rst_n rose started at %0d", rise_edges,
                     request_address_edge[second] - rise_edge));
    if (!request_error[first] && request_rdata[first] != ID_VALUE)
      fail($sformatf("AHB read of ID before a core reset returned %08h", request_rdata[first]));
    if (!request_error[second] && request_rdata[second] != ID_VALUE)
      fail($sformatf("AHB read of ID after a core reset returned %08h", request_rdata[second]));
    note($sformatf("pulse_read: rst_n fell %0d cycles and %0.2f ns after a read (%s), rose %0d edges before one (%s)",
                   fall_edges, phase, request_error[first] ? "ERROR" : "OKAY", rise_edges,
                   request_error[second] ? "ERROR" : "OKAY"));
  endtask

  // Print the edge figures. An edge count of 0 means that no transfer got the other side's response.
  task automatic step_pulse_figures();
    edge_figures = 0;
    note($sformatf("%0d core reset pulses: ERROR up to the address phase at hclk edge %0d after rst_n rose, %s %0d",
                   pulse_count, rise_error_edges, "ERROR responses up to edge", rise_error_response_edges));
    note($sformatf("OKAY up to the address phase at hclk edge %0d after rst_n fell, OKAY responses up to edge %0d",
                   fall_okay_edges, fall_okay_response_edges));
    $display("FIGURE reset_rise_error_hclk %0d", rise_error_edges);
    $display("FIGURE reset_rise_error_response_hclk %0d", rise_error_response_edges);
    $display("FIGURE reset_fall_okay_hclk %0d", fall_okay_edges);
    $display("FIGURE reset_fall_okay_response_hclk %0d", fall_okay_response_edges);
  endtask

  task automatic step_early();
    bit error;
    logic [31:0] data;
    ahb_transfer(ADDRESS_STATUS, 0, 0, error, data);
    if (error)
      fail("STATUS read after reset: ERROR response");
    else if (cycle < rise_cycle + CLEAR_CYCLES - 8 && data != 0)
      fail($sformatf("STATUS is %08h while the tables are being cleared, expected 00000000", data));
    ahb_read_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "during table clearing");
    ahb_read_expect(table_address_of(5), 0, 32'hFFFF_FFFF, "during table clearing");
    ahb_read_expect(ADDRESS_PACKETS, 0, 32'hFFFF_FFFF, "during table clearing");
    ahb_transfer(ADDRESS_STATUS, 0, 0, error, data);
    if (cycle < rise_cycle + CLEAR_CYCLES - 8 && data != 0)
      fail($sformatf("STATUS is %08h while the tables are being cleared, expected 00000000", data));
  endtask

  function automatic int headers_at(int port);
    int count;
    count = 0;
    for (int i = 0; i < packets; i++)
      if (packet_queued[i] && packet_port[i] == port && packet_accepted[i] > 0)
        count++;
    return count;
  endfunction

  // Clear counters while the counted packets still arrive. The count must lie between the headers received after
  // the response and those received after the request.
  task automatic step_clear_race(int counted_port, int discard_port);
    int ports [2];
    logic [11:0] addresses [2];
    int ids [2];
    int low;
    int high;
    bit error;
    logic [31:0] data;
    ports[0] = counted_port;
    ports[1] = discard_port;
    addresses[0] = ADDRESS_PACKETS + 12'(4 * counted_port);
    addresses[1] = ADDRESS_DISCARDS + 12'(4 * discard_port);
    while (headers_at(counted_port) < 20 && !failed)
      tick(1);
    for (int k = 0; k < 2; k++) begin
      ids[k] = ahb_submit(REQUEST_TRANSFER, addresses[k], 1, 32'hFFFF_FFFF);
      ahb_wait(ids[k]);
      if (request_error[ids[k]])
        fail($sformatf("AHB write to %03h: ERROR response", addresses[k]));
    end
    if (send_queue[counted_port].size() == 0 || send_queue[discard_port].size() == 0)
      fail("bench: traffic ended before the counter clears");
    while (!bench_idle() && !failed)
      tick(1);
    tick(20);
    for (int k = 0; k < 2; k++) begin
      low = 0;
      high = 0;
      for (int i = 0; i < packets; i++)
        if (packet_queued[i] && packet_port[i] == ports[k] && packet_accepted[i] > 0) begin
          if (packet_header_cycle[i] > request_done_cycle[ids[k]])
            low++;
          if (packet_header_cycle[i] >= request_issue_cycle[ids[k]] - 8)
            high++;
        end
      ahb_transfer(addresses[k], 0, 0, error, data);
      note($sformatf("counter %03h cleared under traffic reads %0d, %0d to %0d allowed", addresses[k], data, low,
                     high));
      if (error || int'(data) < low || int'(data) > high)
        fail($sformatf("counter %03h after a clear under traffic is %0d, expected %0d to %0d", addresses[k], data, low,
                       high));
    end
  endtask

  task automatic step_locked(int p);
    tick(200);
    ahb_read_expect(ADDRESS_LINK_STATUS, 32'(1 << (16 + p)) | 32'h0000_FFFF, 32'hFFFF_FFFF,
                    "with one output locked and stalled");
  endtask

  task automatic step_link_status_down(int p);
    link_down_request[p] = 1;
    tick(10);
    ahb_read_expect(ADDRESS_LINK_STATUS, 32'h0000_FFFF & ~32'(1 << p), 32'hFFFF_FFFF, "with one link stopped");
    link_up_at[p] = cycle;
    tick(LOSSY_MARGIN);
    ahb_read_expect(ADDRESS_LINK_STATUS, 32'h0000_FFFF, 32'hFFFF_FFFF, "after the link started again");
  endtask

  // Set every piece of bench state, because gate-level runs may start the bench's variables at random values
  function automatic void initialise();
    failed = 0;
    commands = 0;
    command_index = 0;
    packets = 0;
    packet_chars_used = 0;
    unstarted = 0;
    entries = 0;
    expect_chars_used = 0;
    outstanding = 0;
    counter_blocks = 0;
    pick = 0;
    cycle = 0;
    hcycle = 0;
    last_posedge_time = 0;
    in_reset = 1;
    reset_assert_cycle = 0;
    reset_event = 0;
    release_event = 0;
    release_time = 0;
    rise_cycle = 0;
    pace = 0.0;
    tx_always = 0;
    random_stall = 0;
    token_check = 0;
    window_start = NEVER;
    window_end = NEVER;
    last_progress = 0;
    latency_max = 0;
    latency_count = 0;
    request_head = 0;
    request_tail = 0;
    bus_state = BUS_IDLE;
    bus_current = 0;
    bus_waits = 0;
    bus_error_first = 0;
    bus_hreset_count = -1;
    bus_rst_count = -1;
    bus_hreset_release = 0;
    bus_hreset_delay = 0.0;
    bus_hreset_delayed = 0;
    sampled_hreadyout = 1;
    sampled_hresp = 0;
    sampled_hrdata = 0;
    hclk_edges = 0;
    hclk_edge_time = 0;
    fall_edge = 0;
    rise_edge = 0;
    fall_time = 0;
    rise_time = 0;
    pulse_armed = 0;
    pulse_risen = 0;
    pulse_defer = 0;
    pulse_delay = 0.0;
    pulse_width = 0.0;
    edge_figures = 0;
    rise_error_edges = 0;
    rise_error_response_edges = 0;
    fall_okay_edges = 0;
    fall_okay_response_edges = 0;
    pulse_count = 0;
    sampled_rx_ready = 0;
    sampled_rx_credit = 0;
    sampled_tx_valid = 0;
    for (int i = 0; i < 32; i++)
      latency_histogram[i] = 0;
    for (int i = 0; i < MAX_PACKETS; i++) begin
      packet_accepted[i] = 0;
      packet_header_cycle[i] = 0;
      packet_queued[i] = 0;
      packet_abandoned[i] = 0;
      packet_cut[i] = 0;
      packet_cut_at[i] = 0;
    end
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      expect_state[i] = PENDING;
      expect_started[i] = 0;
      expect_may_drop[i] = 0;
      expect_cut[i] = -1;
      expect_tx_start[i] = 0;
      expect_tx_end[i] = 0;
    end
    for (int i = 0; i < MAX_REQUESTS; i++) begin
      request_done[i] = 0;
      request_error[i] = 0;
      request_aborted[i] = 0;
      request_rdata[i] = 0;
      request_pulse[i] = 0;
      request_after_rise[i] = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4096; s++) begin
        packet_of[p][s] = -1;
        expect_of[p][s][0] = -1;
        expect_of[p][s][1] = -1;
      end
      far_packet[p] = -1;
      far_index[p] = 0;
      rx_current[p] = -1;
      last_enqueued[p] = -1;
      credit[p] = 0;
      far_credit[p] = 0;
      link_up[p] = 0;
      link_change[p] = 0;
      link_up_at[p] = -1;
      run_cycle[p] = NEVER;
      link_down_request[p] = 0;
      lossy_until[p] = 0;
      tx_avail[p] = 0;
      tx_stall[p] = 0;
      stall_until[p] = 0;
      assembly_start[p] = 0;
      last_tx[p] = 9'h000;
      hold_pending[p] = 0;
      hold_data[p] = 9'h000;
      enable_state[p] = 1;
      enable_unknown[p] = 0;
      enable_change[p] = 0;
      far_gate[p] = 0;
      far_allow[p] = 0;
      far_keep[p] = 0;
      far_hold_packet[p] = -1;
      far_hold_index[p] = 0;
      cuts[p] = 0;
      cut_windows[p] = 0;
      token_cycle[p] = 0;
      ready_context[p] = "";
      burst_ids[p].delete();
      burst_done[p] = 0;
      sampled_tx_data[p] = 9'h000;
      sampled_credit_counts[p] = 0;
      ready_low[p] = 0;
      token_state[p] = 0;
      token_count[p] = 0;
      token_start[p] = 0;
      rx_window[p] = 0;
      tx_window[p] = 0;
      tx_taken[p] = 0;
      tx_total[p] = 0;
      rx_total[p] = 0;
      tx_fast[p] = 0;
    end
  endfunction

  // Run
  initial begin
    string stem;
    initialise();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    pattern_cycles = 0;
    for (int n = 1; n <= 4000 && pattern_cycles == 0; n++) begin
      real slots;
      slots = n * period_ns / CHAR_NS;
      if (slots - $floor(slots + 0.5) < 1e-6 && $floor(slots + 0.5) - slots < 1e-6)
        pattern_cycles = n;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("trace=%d", trace_port))
      trace_port = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    random_state = 32'h9E37_79B9 ^ seed;
    case_name = test_name == "random" ? $sformatf("random_seed%0d", seed) : test_name;
    stem = {cases_folder, "/", case_name};
    load_stimulus({stem, ".stim"});
    load_expected({stem, ".expect"});
    if (!failed)
      $display("[0] %s: %0d commands, %0d packets, %0d expected at outputs, clock %0.3f ns, rate pattern %0d cycles",
               case_name, commands, packets, entries, period_ns, pattern_cycles);
    if (pattern_cycles == 0)
      fail("no whole rate pattern for this clock period");

    // Power-up reset of both domains
    #23.7;
    hresetn = 1'b1;
    #37.6;
    core_reset_release();
    tick(20);

    run_script();
    if (!failed && (outstanding != 0 || unstarted != 0)) begin
      report_missing();
      fail("packets outstanding at the end of the run");
    end
    for (int e = 0; e < entries && !failed; e++)
      if (!packet_queued[packet_of[expect_port[e]][expect_sequence[e]]])
        fail("expected packet of a packet that was never sent");
    if (latency_count > 0 && !failed) begin
      for (int i = 0; i < 32; i++)
        if (latency_histogram[i] > 0)
          note($sformatf("%0d headers took %0d cycles", latency_histogram[i], i));
      $display("FIGURE header_latency_max %0d", latency_max);
    end
    if (!failed) begin
      note($sformatf("%0d packets sent, %0d expected packets checked", packets, entries));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
