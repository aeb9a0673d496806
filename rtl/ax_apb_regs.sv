// APB slave and fabric register channel

module ax_apb_regs (
  input  logic        clk_apb,
  input  logic        apb_rst_n_sync,
  input  logic        all_rst_n_apb,
  input  logic        channel_enable,
  input  logic        channel_clear,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        rate_select,
  input  logic [3:0]  rate_status,

  output logic        request_toggle,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [31:0] ID_VALUE = 32'h4158_0001;

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] RATE_WORD = 10'h001;
  localparam logic [9:0] RATE_STATUS_WORD = 10'h002;

  logic        up_q;
  logic        busy_q;
  logic        waiting_q;
  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;
  logic        ack_seen_q;
  logic        ack_sync;

  logic [9:0]  word;
  logic        start;
  logic        complete;
  logic        local_access;
  logic        rate_write;
  logic        launch;
  logic        ack_event;
  logic [31:0] local_rdata;

  // Decode the access
  assign word = apb_addr[11:2];
  assign start = up_q & apb_sel & ~busy_q;
  assign complete = apb_sel & apb_enable & ready_q;
  assign local_access = (word == ID_WORD) | (word == RATE_WORD) | (word == RATE_STATUS_WORD);
  assign rate_write = start & apb_write & (word == RATE_WORD) & ~rate_status[0];
  assign launch = start & ~local_access & channel_enable;

  always_comb begin
    case (word)
      ID_WORD: local_rdata = ID_VALUE;
      RATE_WORD: local_rdata = {31'd0, rate_select};
      default: local_rdata = {28'd0, rate_status};
    endcase
  end

  // Open the port one cycle after the reset is released
  always_ff @(posedge clk_apb or negedge apb_rst_n_sync) begin
    if (!apb_rst_n_sync) begin
      up_q <= 1'b0;
    end else begin
      up_q <= 1'b1;
    end
  end

  // Keep the rate bit through an APB reset alone
  always_ff @(posedge clk_apb or negedge all_rst_n_apb) begin
    if (!all_rst_n_apb) begin
      rate_select <= 1'b0;
    end else if (rate_write) begin
      rate_select <= apb_wdata[0];
    end
  end

  // Hold the request for the fabric. These registers are read in the fabric
  // domain, so only the combined reset and the guard's clear may change them
  // outside a request. An APB reset alone would otherwise move them under
  // the fabric's synchronizer.
  always_ff @(posedge clk_apb or negedge all_rst_n_apb) begin
    if (!all_rst_n_apb) begin
      request_toggle <= 1'b0;
      request_address <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
    end else if (channel_clear) begin
      request_toggle <= 1'b0;
      request_address <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
      request_address <= word;
      request_write <= apb_write;
      request_wdata <= apb_wdata;
    end
  end

  // Watch for the answer
  ax_sync u_ack_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n_sync),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge clk_apb or negedge apb_rst_n_sync) begin
    if (!apb_rst_n_sync) begin
      ack_seen_q <= 1'b0;
    end else if (!channel_enable) begin
      ack_seen_q <= 1'b0;
    end else begin
      ack_seen_q <= ack_sync;
    end
  end

  assign ack_event = channel_enable & (ack_sync ^ ack_seen_q);

  // Answer the access. Local registers are decoded in the setup phase, so
  // ready is a register output and still comes without a wait state.
  always_ff @(posedge clk_apb or negedge apb_rst_n_sync) begin
    if (!apb_rst_n_sync) begin
      busy_q <= 1'b0;
      waiting_q <= 1'b0;
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= '0;
    end else if (complete) begin
      busy_q <= 1'b0;
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      if (local_access) begin
        ready_q <= 1'b1;
        slverr_q <= apb_write & (word == RATE_WORD) & rate_status[0];
        rdata_q <= apb_write ? 32'd0 : local_rdata;
      end else if (!channel_enable) begin
        ready_q <= 1'b1;
        slverr_q <= 1'b1;
      end else begin
        waiting_q <= 1'b1;
      end
    end else if (waiting_q) begin
      if (!channel_enable) begin
        waiting_q <= 1'b0;
        ready_q <= 1'b1;
        slverr_q <= 1'b1;
      end else if (ack_event) begin
        waiting_q <= 1'b0;
        ready_q <= 1'b1;
        slverr_q <= ack_error;
        rdata_q <= request_write ? 32'd0 : ack_rdata;
      end
    end
  end

  assign apb_ready = ready_q;
  assign apb_slverr = slverr_q;
  assign apb_rdata = rdata_q;

endmodule
