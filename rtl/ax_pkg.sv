// AMMER-XBAR shared definitions

package ax_pkg;

  localparam int PHYS = 12;
  localparam int DWORD_BITS = 33;
  localparam int OPEN_DWORDS = 7;

  // Link events
  localparam logic [2:0] EVENT_NONE = 3'd0;
  localparam logic [2:0] EVENT_ACCEPT = 3'd1;
  localparam logic [2:0] EVENT_REJECT = 3'd2;
  localparam logic [2:0] EVENT_CLOSE = 3'd3;
  localparam logic [2:0] EVENT_BREAK = 3'd4;

  // Responses to the link layers
  localparam logic [3:0] RESP_NONE = 4'd0;
  localparam logic [3:0] RESP_ARB_WON = 4'd1;
  localparam logic [3:0] RESP_ARB_LOST = 4'd2;
  localparam logic [3:0] RESP_REJECT_NO_DESTINATION = 4'd3;
  localparam logic [3:0] RESP_REJECT_BAD_DESTINATION = 4'd4;
  localparam logic [3:0] RESP_REJECT_RATE = 4'd5;
  localparam logic [3:0] RESP_REJECT_PATHWAY_BLOCKED = 4'd6;
  localparam logic [3:0] RESP_BACKOFF_RETRY = 4'd7;
  localparam logic [3:0] RESP_BACKOFF_REVERSE_PATH = 4'd8;
  localparam logic [3:0] RESP_OPEN_ACCEPT = 4'd9;
  localparam logic [3:0] RESP_OPEN_REJECT = 4'd10;
  localparam logic [3:0] RESP_CLOSED = 4'd11;
  localparam logic [3:0] RESP_ABORTED = 4'd12;

  // Route lookup verdicts
  localparam logic [1:0] ROUTE_OK = 2'd0;
  localparam logic [1:0] ROUTE_NO_DESTINATION = 2'd1;
  localparam logic [1:0] ROUTE_BAD_DESTINATION = 2'd2;
  localparam logic [1:0] ROUTE_RATE = 2'd3;

  // OPEN address frame connection rates
  localparam logic [3:0] RATE_1G5 = 4'h8;
  localparam logic [3:0] RATE_3G = 4'h9;

endpackage
