// AHB-Lite slave and bus side of the bridge

module swr_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_in_reset,
  input  logic        bridge_acknowledge_n,
  input  logic [31:0] bridge_rdata,
  output logic        bridge_request_n,
  output logic [9:0]  bridge_index,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata
);

  typedef enum logic [1:0] {
    READY,
    TRANSFER,
    ERROR
  } state_t;

  state_t     state;
  logic [9:0] transfer_index;
  logic       transfer_write;
  logic       accept;
  logic       listed;
  logic       valid_transfer;
  logic       acknowledged;

  // Decode the address phase
  assign accept = hsel && hready && htrans[1];
  assign listed = (haddr[1:0] == 2'b00)
                  && ((haddr[11:4] == 8'h00) || (haddr[11:7] == 5'b00010) || (haddr[11:10] == 2'b01));
  assign valid_transfer = listed && (hsize == 3'd2) && !core_in_reset;
  assign acknowledged = !bridge_acknowledge_n;

  // Run the transfer and the request level
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      transfer_index <= '0;
      transfer_write <= 1'b0;
      bridge_request_n <= 1'b1;
    end else begin
      hrdata <= '0;
      case (state)
        READY: begin
          hresp <= 1'b0;
          hreadyout <= 1'b1;
          if (accept) begin
            hreadyout <= 1'b0;
            if (valid_transfer) begin
              state <= TRANSFER;
              transfer_index <= haddr[11:2];
              transfer_write <= hwrite;
            end else begin
              state <= ERROR;
              hresp <= 1'b1;
            end
          end
        end
        TRANSFER: begin
          if (bridge_request_n) begin
            if (core_in_reset) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else if (!acknowledged) begin
              bridge_request_n <= 1'b0;
            end
          end else if (acknowledged) begin
            state <= READY;
            hreadyout <= 1'b1;
            bridge_request_n <= 1'b1;
            if (!transfer_write) begin
              hrdata <= bridge_rdata;
            end
          end else if (core_in_reset) begin
            state <= ERROR;
            hresp <= 1'b1;
            bridge_request_n <= 1'b1;
          end
        end
        default: begin
          state <= READY;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // These registers have no reset and change only while the core side is idle, so that a bus reset in the middle of
  // a core access cannot change the address or data under it.
  always_ff @(posedge hclk) begin
    if (state == TRANSFER && bridge_request_n && !core_in_reset && !acknowledged) begin
      bridge_index <= transfer_index;
      bridge_write <= transfer_write;
      bridge_wdata <= hwdata;
    end
  end

endmodule
