// Core registers and core side of the bridge

module swr_registers
  import swr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bridge_request_n,
  input  logic                  bus_active,
  input  logic                  bus_view_running,
  input  logic [9:0]            bridge_index,
  input  logic                  bridge_write,
  input  logic [31:0]           bridge_wdata,
  output logic                  bridge_acknowledge_n,
  output logic [31:0]           bridge_rdata,
  output logic [PORTS-1:0]      port_enable,
  input  logic [PORTS-1:0]      link_running,
  input  logic [PORTS-1:0]      output_locked,
  input  logic [PORTS-1:0]      packet_event,
  input  logic [PORTS-1:0]      discard_event,
  output logic                  rt_valid,
  output logic                  rt_write,
  output logic [7:0]            rt_address,
  output logic [31:0]           rt_wdata,
  input  logic [GROUPS-1:0]     rt_ack,
  input  logic [GROUPS*32-1:0]  rt_rdata,
  input  logic [GROUPS-1:0]     rt_ready
);

  localparam logic [31:0] ID_VALUE = 32'h5357_5200 | 32'(PLANES);

  typedef enum logic [1:0] {
    RELEASE_WAIT,
    IDLE,
    TABLE,
    DONE
  } state_t;

  state_t                  state;
  logic                    bus_reset_seen;
  logic                    bus_reset_hold;
  logic                    access_done;
  logic                    start;
  logic                    table_access;
  logic                    register_write;
  logic [31:0]             read_value;
  logic                    table_mismatch;
  logic                    table_ready;
  logic [GROUPS-1:0]       acked;
  logic [GROUPS-1:0]       arriving;
  logic                    reference_valid;
  logic [31:0]             first_arrival;
  logic [31:0]             compare_base;
  logic                    difference;
  logic                    mismatch_found;
  logic                    table_complete;
  logic                    mismatch_set;
  logic                    mismatch_clear;
  logic [15:0]             packets [PORTS];
  logic [15:0]             discards [PORTS];

  // Start an access on a new request
  assign start = state == IDLE && !bridge_request_n;
  assign table_access = bridge_index[9:8] == 2'b01;
  assign register_write = start && !table_access && bridge_write;

  // Collect the table acknowledges
  assign arriving = rt_ack & {GROUPS{state == TABLE}};
  assign table_complete = state == TABLE && ((acked | arriving) == '1);

  always_comb begin
    first_arrival = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (arriving[g]) begin
        first_arrival = rt_rdata[g*32 +: 32];
      end
    end
  end

  // Compare every copy with the first to arrive. Partition 0's copy then replaces it as the read data, which changes
  // the value only after a mismatch has been found.
  assign compare_base = reference_valid ? bridge_rdata : first_arrival;

  always_comb begin
    difference = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      difference = difference | (arriving[g] && (rt_rdata[g*32 +: 32] != compare_base));
    end
  end

  // Step through the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE_WAIT;
      rt_valid <= 1'b0;
      rt_write <= 1'b0;
      rt_address <= '0;
      rt_wdata <= '0;
      acked <= '0;
      reference_valid <= 1'b0;
      mismatch_found <= 1'b0;
    end else begin
      rt_valid <= 1'b0;
      case (state)
        // After reset, wait for the request to be idle and for the bus side to have seen the reset
        RELEASE_WAIT: begin
          if (bridge_request_n && bus_view_running) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            if (table_access) begin
              state <= TABLE;
              rt_valid <= 1'b1;
              rt_write <= bridge_write;
              rt_address <= bridge_index[7:0];
              rt_wdata <= bridge_wdata;
              acked <= '0;
              reference_valid <= 1'b0;
              mismatch_found <= 1'b0;
            end else begin
              state <= DONE;
            end
          end
        end
        TABLE: begin
          acked <= acked | arriving;
          if (|arriving) begin
            reference_valid <= 1'b1;
          end
          mismatch_found <= mismatch_found | difference;
          if (table_complete) begin
            state <= DONE;
          end
        end
        default: begin
          if (bridge_request_n) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the acknowledge from a bus reset until the core side is idle, so that the bus side, which resets its view
  // of the acknowledge to asserted, raises no request while an older access is still running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_reset_seen <= 1'b0;
    end else if (state == RELEASE_WAIT) begin
      bus_reset_seen <= 1'b0;
    end else if (!bus_active) begin
      bus_reset_seen <= 1'b1;
    end else if (state == IDLE) begin
      bus_reset_seen <= 1'b0;
    end
  end

  // Acknowledge from the end of an access until the request falls, and while a bus reset is pending
  assign access_done = (start && !table_access) || table_complete || (state == DONE && !bridge_request_n);
  assign bus_reset_hold = bus_reset_seen || (!bus_active && state != RELEASE_WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_acknowledge_n <= 1'b1;
    end else begin
      bridge_acknowledge_n <= !(access_done || bus_reset_hold);
    end
  end

  // Read data has no reset, so that a read which completed just before a core reset still returns its value. During a
  // table read it holds the first copy to arrive until partition 0 answers.
  always_ff @(posedge clk) begin
    if (start && !table_access) begin
      bridge_rdata <= read_value;
    end else if (state == TABLE && arriving[0]) begin
      bridge_rdata <= rt_rdata[31:0];
    end else if (state == TABLE && |arriving && !reference_valid) begin
      bridge_rdata <= first_arrival;
    end
  end

  // Select the register read
  always_comb begin
    read_value = '0;
    case (bridge_index[9:6])
      4'b0000: begin
        case (bridge_index[5:0])
          6'd0: read_value = ID_VALUE;
          6'd1: read_value = 32'(port_enable);
          6'd2: read_value = {30'd0, table_mismatch, table_ready};
          6'd3: read_value = {output_locked, link_running};
          default: read_value = '0;
        endcase
      end
      4'b0001: begin
        if (bridge_index[4]) begin
          read_value = {16'd0, discards[bridge_index[3:0]]};
        end else begin
          read_value = {16'd0, packets[bridge_index[3:0]]};
        end
      end
      default: read_value = '0;
    endcase
  end

  // Port enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '1;
    end else if (register_write && bridge_index == 10'd1) begin
      port_enable <= bridge_wdata[PORTS-1:0];
    end
  end

  // Table status
  assign mismatch_set = table_complete && !rt_write && (mismatch_found || difference);
  assign mismatch_clear = register_write && bridge_index == 10'd2 && bridge_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ready <= 1'b0;
      table_mismatch <= 1'b0;
    end else begin
      table_ready <= &rt_ready;
      if (mismatch_set) begin
        table_mismatch <= 1'b1;
      end else if (mismatch_clear) begin
        table_mismatch <= 1'b0;
      end
    end
  end

  // Packet and discard counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        packets[p] <= '0;
        discards[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (register_write && bridge_index == 10'(10'h040 + p)) begin
          packets[p] <= '0;
        end else if (packet_event[p]) begin
          packets[p] <= packets[p] + 1'b1;
        end
        if (register_write && bridge_index == 10'(10'h050 + p)) begin
          discards[p] <= '0;
        end else if (discard_event[p]) begin
          discards[p] <= discards[p] + 1'b1;
        end
      end
    end
  end

endmodule
