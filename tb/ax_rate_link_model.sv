// Link layer model for the rate switch testbench

`timescale 1ns/1ps

module ax_rate_link_model #(
  parameter int PHY = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        initiator,
  input  logic        open_start,
  input  logic        stream,
  input  logic [3:0]  partner,
  input  logic [63:0] own_address,
  input  logic [63:0] partner_address,

  output logic [32:0] rx_dword,
  output logic        rx_valid,
  output logic        rx_open,
  output logic [2:0]  event_code,
  input  logic [32:0] tx_dword,
  input  logic        tx_valid,
  input  logic        tx_open,
  input  logic        resp_valid,
  input  logic [3:0]  resp,

  output logic        connected,
  output int          sent,
  output int          received,
  output int          repeated,
  output int          skipped,
  output int          errors
);

  import ax_pkg::*;

  typedef enum int {
    LINK_IDLE,
    LINK_OPENING,
    LINK_WAIT_WON,
    LINK_WAIT_ACCEPT,
    LINK_CONNECTED
  } link_state_t;

  link_state_t state;
  int open_index;
  int open_received;
  logic [31:0] frame [7];
  logic [27:0] next_sent;
  logic [27:0] next_expected;

  // Build the OPEN address frame body: SSP initiator, 3.0 Gbps, AWT zero
  always_comb begin
    frame[0] = {8'h91, 8'h09, 16'h0040 + 16'(PHY)};
    frame[1] = partner_address[63:32];
    frame[2] = partner_address[31:0];
    frame[3] = own_address[63:32];
    frame[4] = own_address[31:0];
    frame[5] = 32'h0000_0000;
    frame[6] = 32'h0000_0000;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 5) begin
      $display("  ERROR phy%0d at %0d ns: %s", PHY, $time, text);
    end
  endtask

  // Present the OPEN, then the stream
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LINK_IDLE;
      open_index <= 0;
      rx_dword <= '0;
      rx_valid <= 1'b0;
      rx_open <= 1'b0;
      event_code <= EVENT_NONE;
      connected <= 1'b0;
      next_sent <= '0;
      sent <= 0;
    end else begin
      rx_valid <= 1'b0;
      rx_open <= 1'b0;
      event_code <= EVENT_NONE;
      case (state)
        LINK_IDLE: begin
          if (initiator && open_start) begin
            state <= LINK_OPENING;
            open_index <= 0;
          end
          if (!initiator && open_received == 7) begin
            event_code <= EVENT_ACCEPT;
            connected <= 1'b1;
            state <= LINK_CONNECTED;
          end
        end
        LINK_OPENING: begin
          rx_dword <= {1'b0, frame[open_index]};
          rx_valid <= 1'b1;
          rx_open <= 1'b1;
          open_index <= open_index + 1;
          if (open_index == 6) begin
            state <= LINK_WAIT_WON;
          end
        end
        LINK_WAIT_WON: begin
          if (resp_valid && resp == RESP_ARB_WON) begin
            state <= LINK_WAIT_ACCEPT;
          end
        end
        LINK_WAIT_ACCEPT: begin
          if (resp_valid && resp == RESP_OPEN_ACCEPT) begin
            connected <= 1'b1;
            state <= LINK_CONNECTED;
          end
        end
        default: begin
          if (stream) begin
            rx_dword <= {1'b0, 4'(PHY), next_sent};
            rx_valid <= 1'b1;
            next_sent <= next_sent + 28'd1;
            sent <= sent + 1;
          end
        end
      endcase
    end
  end

  // Check what the block transmits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_received <= 0;
      next_expected <= '0;
      received <= 0;
      repeated <= 0;
      skipped <= 0;
    end else begin
      if (tx_valid && tx_open) begin
        if (initiator || open_received >= 7) begin
          report("unexpected OPEN dword");
        end else begin
          if (open_received == 1 && tx_dword[31:0] != own_address[63:32]) report("OPEN destination high differs");
          if (open_received == 2 && tx_dword[31:0] != own_address[31:0]) report("OPEN destination low differs");
          if (open_received == 3 && tx_dword[31:0] != partner_address[63:32]) report("OPEN source high differs");
          if (open_received == 4 && tx_dword[31:0] != partner_address[31:0]) report("OPEN source low differs");
          open_received <= open_received + 1;
        end
      end else if (tx_valid) begin
        if (tx_dword != {1'b0, partner, next_expected}) begin
          report($sformatf("dword %h, expected sequence %0d from phy %0d", tx_dword, next_expected, partner));
          if (tx_dword[27:0] < next_expected) begin
            repeated <= repeated + int'(next_expected - tx_dword[27:0]);
          end else begin
            skipped <= skipped + int'(tx_dword[27:0] - next_expected);
          end
        end
        next_expected <= tx_dword[27:0] + 28'd1;
        received <= received + 1;
      end
      if (resp_valid) begin
        if (!initiator || (resp != RESP_ARB_WON && resp != RESP_OPEN_ACCEPT)) begin
          report($sformatf("response %0d", resp));
        end
      end
    end
  end

endmodule
