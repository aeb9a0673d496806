// Phy port unit

module ax_port
  import ax_pkg::*;
(
  input  logic          test_mode,

  input  logic          clk_link,
  input  logic          link_rst_n,
  input  logic          link_all_rst_n,
  input  logic          link_enable,
  input  logic          link_clear,
  input  logic          link_fast,

  input  logic [32:0]   rx_dword,
  input  logic          rx_valid,
  input  logic          rx_open,
  input  logic [2:0]    rx_event,
  input  logic          link_ready,
  input  logic          link_rate,
  input  logic          bcast_in_valid,
  input  logic [1:0]    bcast_in_type,
  output logic [32:0]   tx_dword,
  output logic          tx_valid,
  output logic          tx_open,
  output logic          resp_valid,
  output logic [3:0]    resp,
  output logic          bcast_out_valid,
  output logic [1:0]    bcast_out_type,

  input  logic          clk_fab,
  input  logic          fab_rst_n,
  input  logic          fab_all_rst_n,
  input  logic          fab_enable,
  input  logic          fab_clear,

  output logic          req_pending,
  output logic [223:0]  req_body,
  input  logic          req_ack,
  output logic          event_valid,
  output logic [2:0]    event_code,
  output logic          head_valid,
  output logic          head_valid_q,
  output logic [33:0]   head_data,
  input  logic          head_read,
  input  logic          forward_start_next,
  input  logic [15:0]   forward_awt,
  output logic          forward_busy,
  input  logic          ingress_flush_next,
  output logic          egress_full,
  output logic          egress_empty,
  input  logic          egress_write,
  input  logic [33:0]   egress_data,
  input  logic          resp_write,
  input  logic [3:0]    resp_code,
  input  logic          pace,
  output logic          link_ready_sync,
  output logic          link_rate_sync,
  output logic          bcast_valid,
  output logic [1:0]    bcast_type,
  input  logic          bcast_send,
  input  logic [1:0]    bcast_send_type,
  output logic          bcast_send_ready
);

  logic [32:0] rx_dword_q;
  logic        rx_valid_q;
  logic        rx_open_q;
  logic [2:0]  rx_event_q;
  logic [2:0]  event_delay_q;
  logic        bcast_in_valid_q;
  logic [1:0]  bcast_in_type_q;
  logic        link_ready_q;
  logic        link_rate_q;

  // Register the link inputs
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rx_dword_q <= '0;
      rx_valid_q <= 1'b0;
      rx_open_q <= 1'b0;
      rx_event_q <= EVENT_NONE;
      event_delay_q <= EVENT_NONE;
      bcast_in_valid_q <= 1'b0;
      bcast_in_type_q <= '0;
    end else begin
      rx_dword_q <= rx_dword;
      rx_valid_q <= rx_valid;
      rx_open_q <= rx_open;
      rx_event_q <= rx_event;
      event_delay_q <= (rx_event_q == EVENT_ACCEPT) ? EVENT_NONE : rx_event_q;
      bcast_in_valid_q <= bcast_in_valid;
      bcast_in_type_q <= bcast_in_type;
    end
  end

  // Hold the link state for the fabric
  // The rate bit is held as ready at 3.0 Gbps, so that a phy that comes
  // back at a lower rate raises only its ready bit.
  always_ff @(posedge clk_link or negedge link_all_rst_n) begin
    if (!link_all_rst_n) begin
      link_ready_q <= 1'b0;
      link_rate_q <= 1'b0;
    end else if (link_clear) begin
      link_ready_q <= 1'b0;
      link_rate_q <= 1'b0;
    end else begin
      link_ready_q <= link_ready;
      link_rate_q <= link_ready & link_rate;
    end
  end

  logic       fab_enable_q;
  logic       fab_clear_q;

  // Take a local copy of the guard's fabric enable and clear
  // One guard serves all twelve ports, so its outputs would otherwise feed
  // deep logic across the die in the same cycle. The guard is a handshake
  // between asynchronous clocks, so one more fabric cycle only moves the
  // moment the channel opens or closes on this side. The peer clears or
  // reuses nothing before it has seen the echo, which takes at least two
  // of its own cycles. The clear resets with the exported registers only.
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_enable_q <= 1'b0;
    end else begin
      fab_enable_q <= fab_enable;
    end
  end

  always_ff @(posedge clk_fab or negedge fab_all_rst_n) begin
    if (!fab_all_rst_n) begin
      fab_clear_q <= 1'b1;
    end else begin
      fab_clear_q <= fab_clear;
    end
  end

  logic [2:0] link_settle_q;
  logic       link_active;
  logic [1:0] fab_settle_q;
  logic       fab_active_next;
  logic       fab_active;

  // Act on the channels three cycles after they are enabled
  // Each synchronizer input opens with the enable and may catch a
  // multi-bit pointer step on its first edge, so its output is used only
  // once that sample has passed both stages.
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_settle_q <= '0;
    end else begin
      link_settle_q <= {link_settle_q[1:0], 1'b1} & {3{link_enable}};
    end
  end

  assign link_active = link_enable & link_settle_q[2];

  // Register the fabric side's active flag
  // The ingress, egress, event and response buffers keep their own copies,
  // which they take from the flag's next value.
  assign fab_active_next = fab_enable & fab_enable_q & fab_settle_q[1];

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_settle_q <= '0;
      fab_active <= 1'b0;
    end else begin
      fab_settle_q <= {fab_settle_q[0], 1'b1} & {2{fab_enable_q}};
      fab_active <= fab_active_next;
    end
  end

  logic link_accept;
  logic rx_open_dword;
  logic rx_data_dword;

  // Qualify the link inputs
  assign link_accept = link_active & link_ready_q;
  assign rx_open_dword = rx_valid_q & rx_open_q;
  assign rx_data_dword = rx_valid_q & ~rx_open_q & link_accept;

  logic [2:0]       open_index_q;
  logic             frame_keep_q;
  logic             frame_keep;
  logic             request_toggle_q;
  logic             ack_toggle_seen;
  logic             ack_toggle_q;
  logic             body_busy;
  logic             request_made;
  logic [6:0][31:0] body;

  assign body_busy = request_toggle_q ^ ack_toggle_seen;

  // Keep a frame only if it starts while the body is free
  assign frame_keep = (open_index_q == 3'd0) ? (link_accept & ~body_busy) : (frame_keep_q & link_accept);
  assign request_made = rx_open_dword & frame_keep & (open_index_q == 3'd6);

  // Count the dwords of each frame
  // Dropped frames are counted too, and any break in a frame restarts the
  // count, so that a frame cut by a reset is never taken from its middle.
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      open_index_q <= '0;
      frame_keep_q <= 1'b0;
    end else if (rx_open_dword) begin
      open_index_q <= (open_index_q == 3'd6) ? 3'd0 : open_index_q + 3'd1;
      frame_keep_q <= frame_keep;
    end else begin
      open_index_q <= '0;
      frame_keep_q <= 1'b0;
    end
  end

  // Hold the body dwords
  // Each dword has its own clock gate, because the body loads only seven
  // times per OPEN and otherwise holds for the whole request.
  for (genvar index = 0; index < OPEN_DWORDS; index++) begin : g_body
    logic load;
    logic body_clk;

    assign load = rx_open_dword & frame_keep & (open_index_q == index);

    ax_clock_gate u_gate (
      .clk         (clk_link),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (body_clk)
    );

    logic [31:0] dword_q;

    always_ff @(posedge body_clk or negedge link_all_rst_n) begin
      if (!link_all_rst_n) begin
        dword_q <= '0;
      end else begin
        dword_q <= rx_dword_q[31:0];
      end
    end

    assign body[index] = dword_q;
    assign req_body[32*index +: 32] = dword_q;
  end

  // Toggle the request
  always_ff @(posedge clk_link or negedge link_all_rst_n) begin
    if (!link_all_rst_n) begin
      request_toggle_q <= 1'b0;
    end else if (link_clear) begin
      request_toggle_q <= 1'b0;
    end else if (request_made) begin
      request_toggle_q <= ~request_toggle_q;
    end
  end

  // Bring the toggles across
  ax_sync u_ack_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (ack_toggle_q & link_enable),
    .q     (ack_toggle_seen)
  );

  logic request_toggle_seen;

  ax_sync u_request_sync (
    .clk   (clk_fab),
    .rst_n (fab_rst_n),
    .d     (request_toggle_q & fab_enable_q),
    .q     (request_toggle_seen)
  );

  assign req_pending = fab_active & (request_toggle_seen ^ ack_toggle_q);

  // Toggle the acknowledge
  always_ff @(posedge clk_fab or negedge fab_all_rst_n) begin
    if (!fab_all_rst_n) begin
      ack_toggle_q <= 1'b0;
    end else if (fab_clear_q) begin
      ack_toggle_q <= 1'b0;
    end else if (req_ack & req_pending) begin
      ack_toggle_q <= ~ack_toggle_q;
    end
  end

  logic        ingress_empty;
  logic [32:0] ingress_data;
  logic        ingress_read;
  logic        flush_active_q;
  logic        flushing;
  logic        forward_start;
  logic        ingress_flush;

  // Register the manager's controls for the head
  // The manager sends their next values, so that the head for the crossbar
  // starts from flops in this unit and not from the far end of the die.
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      forward_start <= 1'b0;
      ingress_flush <= 1'b0;
    end else begin
      forward_start <= forward_start_next;
      ingress_flush <= ingress_flush_next;
    end
  end

  // Buffer rx dwords towards the fabric
  ax_async_fifo #(.WIDTH(33), .RD_ACTIVE_AHEAD(1'b1), .RD_ONEHOT(1'b1)) u_ingress (
    .test_mode    (test_mode),
    .wr_clk       (clk_link),
    .wr_rst_n     (link_rst_n),
    .wr_all_rst_n (link_all_rst_n),
    .wr_enable    (link_enable),
    .wr_active    (link_active),
    .wr_clear     (link_clear),
    .wr_en        (rx_data_dword),
    .wr_data      (rx_dword_q),
    .wr_full      (),
    .wr_empty     (),
    .wr_spare     (),
    .rd_clk       (clk_fab),
    .rd_rst_n     (fab_rst_n),
    .rd_all_rst_n (fab_all_rst_n),
    .rd_enable    (fab_enable_q),
    .rd_active    (fab_active_next),
    .rd_clear     (fab_clear_q),
    .rd_en        (ingress_read),
    .rd_empty     (ingress_empty),
    .rd_data      (ingress_data)
  );

  // Drain the buffer after a flush request
  assign flushing = ingress_flush | flush_active_q;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      flush_active_q <= 1'b0;
    end else begin
      flush_active_q <= flushing & ~ingress_empty & fab_active;
    end
  end

  logic        forward_active_q;
  logic [6:1]  forward_select_q;
  logic [6:1]  forward_select_next;
  logic [6:0]  forward_select;
  logic [15:0] forward_awt_q;
  logic [15:0] forward_awt_next;
  logic [31:0] forward_dword_next;
  logic [31:0] forward_dword;

  // Step through the body while forwarding
  // Dword 0 is the one with no bit of the select set, which keeps every
  // bit a flop that resets low.
  always_comb begin
    forward_select_next = forward_select_q;
    forward_awt_next = forward_awt_q;
    if (!fab_active) begin
      forward_select_next = '0;
    end else if (forward_start) begin
      forward_select_next = '0;
      forward_awt_next = forward_awt;
    end else if (ingress_flush) begin
      forward_select_next = '0;
    end else if (forward_active_q & head_read) begin
      forward_select_next = {forward_select_q[5:1], ~|forward_select_q};
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      forward_active_q <= 1'b0;
    end else if (!fab_active) begin
      forward_active_q <= 1'b0;
    end else if (forward_start) begin
      forward_active_q <= 1'b1;
    end else if (ingress_flush) begin
      forward_active_q <= 1'b0;
    end else if (forward_active_q & head_read) begin
      forward_active_q <= ~forward_select_q[6];
    end
  end

  assign forward_busy = forward_active_q;

  // Patch the current AWT into dword 5
  // The dword for the next cycle is registered here, because it goes on to
  // the crossbar's mux at the far end of the die. It is the first dword when
  // a forward starts and the one after the current dword when the crossbar
  // reads, so the read only steers a two-way choice. The body is held for
  // as long as the request is open, so it is read a cycle early.
  assign forward_select = {forward_select_q, ~|forward_select_q};

  always_comb begin
    logic [31:0] word;

    forward_dword_next = '0;
    for (int index = 1; index < OPEN_DWORDS; index++) begin
      word = body[index];
      if (index == 5) begin
        word[15:0] = forward_awt_q;
      end
      forward_dword_next = forward_dword_next | ({32{forward_select[index-1]}} & word);
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      forward_select_q <= '0;
      forward_awt_q <= '0;
      forward_dword <= '0;
    end else begin
      forward_select_q <= forward_select_next;
      forward_awt_q <= forward_awt_next;
      if (forward_start) begin
        forward_dword <= body[0];
      end else if (forward_active_q & head_read) begin
        forward_dword <= forward_dword_next;
      end
    end
  end

  // Select the head, holding the ingress back while a forward starts
  assign head_valid = (forward_active_q & ~ingress_flush) | (~ingress_empty & ~flushing & ~forward_start);
  assign head_data = forward_active_q ? {2'b10, forward_dword} : {1'b0, ingress_data};
  assign ingress_read = (head_read & ~forward_active_q) | flushing;

  logic        egress_empty_now;
  logic        egress_link_empty;
  logic [33:0] egress_word;
  logic        egress_read;
  logic        pace_q;
  logic        pace_seen;
  logic        paced;
  logic [32:0] tx_dword_q;
  logic        tx_valid_q;
  logic        tx_open_q;

  // Buffer crossbar dwords towards the link
  // The crossbar writes the entry directly and egress_full comes straight
  // from the synchronized read pointer. A register added on either path
  // lengthens the slot loop past four link cycles and loses throughput.
  ax_async_fifo #(.WIDTH(34), .WR_ACTIVE_AHEAD(1'b1)) u_egress (
    .test_mode    (test_mode),
    .wr_clk       (clk_fab),
    .wr_rst_n     (fab_rst_n),
    .wr_all_rst_n (fab_all_rst_n),
    .wr_enable    (fab_enable_q),
    .wr_active    (fab_active_next),
    .wr_clear     (fab_clear_q),
    .wr_en        (egress_write),
    .wr_data      (egress_data),
    .wr_full      (egress_full),
    .wr_empty     (egress_empty_now),
    .wr_spare     (),
    .rd_clk       (clk_link),
    .rd_rst_n     (link_rst_n),
    .rd_all_rst_n (link_all_rst_n),
    .rd_enable    (link_enable),
    .rd_active    (link_active),
    .rd_clear     (link_clear),
    .rd_en        (egress_read),
    .rd_empty     (egress_link_empty),
    .rd_data      (egress_word)
  );

  // Register the buffer states that the manager reads
  // The manager uses them only for teardown, and the registers keep its
  // long wires off the flags on the crossbar's paths.
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      head_valid_q <= 1'b0;
      egress_empty <= 1'b1;
    end else begin
      head_valid_q <= head_valid;
      egress_empty <= egress_empty_now;
    end
  end

  // Hold the pace level for the link side
  always_ff @(posedge clk_fab or negedge fab_all_rst_n) begin
    if (!fab_all_rst_n) begin
      pace_q <= 1'b0;
    end else if (fab_clear_q) begin
      pace_q <= 1'b0;
    end else begin
      pace_q <= pace;
    end
  end

  ax_sync u_pace_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (pace_q & link_enable),
    .q     (pace_seen)
  );

  // Pace a 1.5 Gbps connection only on a 3.0 Gbps link at the 3.0 Gbps
  // link clock. The fabric's level says only that the phy carries a
  // 1.5 Gbps connection, which a change of mode leaves as it is.
  // link_fast is the link switch's enable of its 3.0 Gbps source, taken
  // without a register: the enable rises one source cycle before the first
  // edge that its clock gate passes and falls at the last such edge, so it
  // holds the link clock's source at every edge, the first after a restart
  // included.
  assign paced = pace_seen & link_rate_q & link_fast;

  // Skip the cycle after each paced dword
  assign egress_read = ~egress_link_empty & ~(paced & tx_valid_q);

  // Register the transmit dword, zero while not valid
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      tx_dword_q <= '0;
      tx_valid_q <= 1'b0;
      tx_open_q <= 1'b0;
    end else begin
      tx_valid_q <= egress_read;
      tx_dword_q <= egress_read ? egress_word[32:0] : '0;
      tx_open_q <= egress_read & egress_word[33];
    end
  end

  assign tx_dword = tx_dword_q;
  assign tx_valid = tx_valid_q;
  assign tx_open = tx_open_q;

  logic [2:0] event_word;
  logic event_write;
  logic event_empty;

  // Write events one cycle after the dwords they follow, because the
  // event and ingress pointers pass separate synchronizers and may resolve
  // one fabric cycle apart. ACCEPT is written at once instead, so that it
  // leads the dwords presented after it by a link cycle. A link layer gives
  // no other event in the cycle before an ACCEPT.
  assign event_word = (rx_event_q == EVENT_ACCEPT) ? rx_event_q : event_delay_q;
  assign event_write = link_accept & (event_word != EVENT_NONE) & (event_word <= EVENT_BREAK);

  ax_async_fifo #(.WIDTH(3), .GATED(1'b0), .RD_ACTIVE_AHEAD(1'b1)) u_event (
    .test_mode    (test_mode),
    .wr_clk       (clk_link),
    .wr_rst_n     (link_rst_n),
    .wr_all_rst_n (link_all_rst_n),
    .wr_enable    (link_enable),
    .wr_active    (link_active),
    .wr_clear     (link_clear),
    .wr_en        (event_write),
    .wr_data      (event_word),
    .wr_full      (),
    .wr_empty     (),
    .wr_spare     (),
    .rd_clk       (clk_fab),
    .rd_rst_n     (fab_rst_n),
    .rd_all_rst_n (fab_all_rst_n),
    .rd_enable    (fab_enable_q),
    .rd_active    (fab_active_next),
    .rd_clear     (fab_clear_q),
    .rd_en        (1'b1),
    .rd_empty     (event_empty),
    .rd_data      (event_code)
  );

  assign event_valid = ~event_empty;

  logic       resp_empty;
  logic [3:0] resp_word;
  logic       resp_read;
  logic       abort_now;
  logic       source_active_q;
  logic       destination_active_q;
  logic       abort_pending_q;
  logic       accept_due_q;
  logic       accept_now;
  logic       resp_drop;
  logic       resp_valid_q;
  logic [3:0] resp_q;

  // Pass responses to the link
  ax_async_fifo #(.WIDTH(4), .GATED(1'b0), .WR_ACTIVE_AHEAD(1'b1)) u_response (
    .test_mode    (test_mode),
    .wr_clk       (clk_fab),
    .wr_rst_n     (fab_rst_n),
    .wr_all_rst_n (fab_all_rst_n),
    .wr_enable    (fab_enable_q),
    .wr_active    (fab_active_next),
    .wr_clear     (fab_clear_q),
    .wr_en        (resp_write),
    .wr_data      (resp_code),
    .wr_full      (),
    .wr_empty     (),
    .wr_spare     (),
    .rd_clk       (clk_link),
    .rd_rst_n     (link_rst_n),
    .rd_all_rst_n (link_all_rst_n),
    .rd_enable    (link_enable),
    .rd_active    (link_active),
    .rd_clear     (link_clear),
    .rd_en        (resp_read),
    .rd_empty     (resp_empty),
    .rd_data      (resp_word)
  );

  // Give OPEN_ACCEPT with the destination's first dword
  // A destination sends frames only after OPEN_ACCEPT, so its first dword
  // stands for the acceptance. Taking it here, in the cycle in which the
  // dword leaves, keeps the order whatever the two synchronizers resolve.
  // The response buffer waits for that cycle, and the fabric's own
  // OPEN_ACCEPT for the pathway is dropped when it follows.
  assign abort_now = link_active & abort_pending_q;
  assign accept_now = accept_due_q & egress_read & ~egress_word[33];
  assign resp_drop = (resp_word == RESP_OPEN_ACCEPT) & ~accept_due_q;
  assign resp_read = ~resp_empty & ~abort_now & ~accept_now;

  // Register the response, zero while not valid
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      resp_valid_q <= 1'b0;
      resp_q <= RESP_NONE;
    end else begin
      resp_valid_q <= abort_now | accept_now | resp_read & ~resp_drop;
      if (abort_now) begin
        resp_q <= RESP_ABORTED;
      end else if (accept_now) begin
        resp_q <= RESP_OPEN_ACCEPT;
      end else if (resp_read & ~resp_drop) begin
        resp_q <= resp_word;
      end else begin
        resp_q <= RESP_NONE;
      end
    end
  end

  assign resp_valid = resp_valid_q;
  assign resp = resp_q;

  // Track what the link layer has open
  // A fabric reset loses the fabric's record, so the link side keeps its
  // own and answers ABORTED for it once the fabric is back. OPEN_ACCEPT is
  // due from ARB_WON to the next response.
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      source_active_q <= 1'b0;
      destination_active_q <= 1'b0;
      abort_pending_q <= 1'b0;
      accept_due_q <= 1'b0;
    end else if (!link_enable) begin
      source_active_q <= 1'b0;
      destination_active_q <= 1'b0;
      abort_pending_q <= abort_pending_q | source_active_q | destination_active_q;
      accept_due_q <= 1'b0;
    end else begin
      if (abort_now) begin
        abort_pending_q <= 1'b0;
      end
      if (abort_now || accept_now) begin
        accept_due_q <= 1'b0;
      end else if (resp_read) begin
        accept_due_q <= resp_word == RESP_ARB_WON;
      end
      if (resp_read) begin
        case (resp_word)
          RESP_NONE, RESP_ARB_WON, RESP_OPEN_ACCEPT: ;
          RESP_CLOSED: begin
            if (destination_active_q) begin
              destination_active_q <= 1'b0;
            end else begin
              source_active_q <= 1'b0;
            end
          end
          RESP_ABORTED: begin
            source_active_q <= 1'b0;
            destination_active_q <= 1'b0;
          end
          default: source_active_q <= 1'b0;
        endcase
      end
      if (request_made) begin
        source_active_q <= 1'b1;
      end
      if (egress_read & egress_word[33]) begin
        destination_active_q <= 1'b1;
      end
    end
  end

  // Bring the link state across
  // The two bits resolve independently, and the phy counts as 3.0 Gbps only
  // while both are set. No mix of old and new bits then shows a ready phy
  // above its real rate.
  logic link_ready_seen;
  logic link_rate_seen;

  ax_sync #(.WIDTH(2)) u_link_state_sync (
    .clk   (clk_fab),
    .rst_n (fab_rst_n),
    .d     ({link_ready_q, link_rate_q} & {2{fab_enable_q}}),
    .q     ({link_ready_seen, link_rate_seen})
  );

  assign link_ready_sync = link_ready_seen & fab_active;
  assign link_rate_sync = link_rate_seen & link_ready_seen & fab_active;

  logic bcast_in_empty;

  // Pass received broadcasts to the fabric
  ax_async_fifo #(.WIDTH(2), .GATED(1'b0)) u_bcast_in (
    .test_mode    (test_mode),
    .wr_clk       (clk_link),
    .wr_rst_n     (link_rst_n),
    .wr_all_rst_n (link_all_rst_n),
    .wr_enable    (link_enable),
    .wr_active    (link_active),
    .wr_clear     (link_clear),
    .wr_en        (bcast_in_valid_q & link_accept),
    .wr_data      (bcast_in_type_q),
    .wr_full      (),
    .wr_empty     (),
    .wr_spare     (),
    .rd_clk       (clk_fab),
    .rd_rst_n     (fab_rst_n),
    .rd_all_rst_n (fab_all_rst_n),
    .rd_enable    (fab_enable_q),
    .rd_active    (fab_active),
    .rd_clear     (fab_clear_q),
    .rd_en        (1'b1),
    .rd_empty     (bcast_in_empty),
    .rd_data      (bcast_type)
  );

  assign bcast_valid = ~bcast_in_empty;

  logic       bcast_out_spare;
  logic       bcast_out_empty;
  logic [1:0] bcast_out_word;
  logic       bcast_out_valid_q;
  logic [1:0] bcast_out_type_q;

  // Pass broadcasts to send to the link
  ax_async_fifo #(.WIDTH(2), .GATED(1'b0)) u_bcast_out (
    .test_mode    (test_mode),
    .wr_clk       (clk_fab),
    .wr_rst_n     (fab_rst_n),
    .wr_all_rst_n (fab_all_rst_n),
    .wr_enable    (fab_enable_q),
    .wr_active    (fab_active),
    .wr_clear     (fab_clear_q),
    .wr_en        (bcast_send),
    .wr_data      (bcast_send_type),
    .wr_full      (),
    .wr_empty     (),
    .wr_spare     (bcast_out_spare),
    .rd_clk       (clk_link),
    .rd_rst_n     (link_rst_n),
    .rd_all_rst_n (link_all_rst_n),
    .rd_enable    (link_enable),
    .rd_active    (link_active),
    .rd_clear     (link_clear),
    .rd_en        (1'b1),
    .rd_empty     (bcast_out_empty),
    .rd_data      (bcast_out_word)
  );

  // Offer the broadcast buffer only while two entries are free
  // The answer goes to the broadcast unit, whose send comes back in the same
  // cycle, so it is registered. With two entries free a cycle earlier, one
  // is still free for a send in this cycle, whatever was sent in between.
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      bcast_send_ready <= 1'b0;
    end else begin
      bcast_send_ready <= bcast_out_spare;
    end
  end

  // Register the broadcast output, zero while not valid
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      bcast_out_valid_q <= 1'b0;
      bcast_out_type_q <= '0;
    end else begin
      bcast_out_valid_q <= ~bcast_out_empty;
      bcast_out_type_q <= bcast_out_empty ? 2'd0 : bcast_out_word;
    end
  end

  assign bcast_out_valid = bcast_out_valid_q;
  assign bcast_out_type = bcast_out_type_q;

endmodule
