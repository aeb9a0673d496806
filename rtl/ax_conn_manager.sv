// Connection manager

module ax_conn_manager
  import ax_pkg::*;
(
  input  logic clk_fab,
  input  logic fab_rst_n_sync,
  input  logic [PHYS-1:0] link_side_up,
  input  logic [PHYS-1:0] req_pending,
  input  logic [PHYS-1:0][223:0] req_body,
  output logic [PHYS-1:0] req_ack,
  output logic [PHYS-1:0] lookup_request,
  input  logic [PHYS-1:0] lookup_taken,
  input  logic result_valid,
  input  logic [3:0] result_phy,
  input  logic [1:0] result_verdict,
  input  logic [3:0] result_port,
  input  logic result_rate_3g,
  input  logic [PHYS-1:0] event_valid,
  input  logic [PHYS-1:0][2:0] event_code,
  output logic [PHYS-1:0] forward_start_next,
  output logic [PHYS-1:0][15:0] forward_awt,
  input  logic [PHYS-1:0] forward_busy,
  input  logic [PHYS-1:0] head_valid,
  input  logic [PHYS-1:0] egress_empty,
  output logic [PHYS-1:0] ingress_flush_next,
  output logic [PHYS-1:0] partner_valid,
  output logic [PHYS-1:0][3:0] partner,
  output logic [PHYS-1:0] pace,
  output logic [PHYS-1:0] resp_write,
  output logic [PHYS-1:0][3:0] resp_code,
  input  logic [PHYS-1:0][3:0] port_map,
  input  logic [PHYS-1:0] link_ready,
  input  logic [PHYS-1:0] link_rate,
  input  logic [3:0] ppt_us,
  input  logic us_tick
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LOOKUP = 3'd1;
  localparam logic [2:0] STATE_ROUTE = 3'd2;
  localparam logic [2:0] STATE_WAIT = 3'd3;
  localparam logic [2:0] STATE_PARTIAL = 3'd4;
  localparam logic [2:0] STATE_CONNECTED = 3'd5;
  localparam logic [2:0] STATE_CLOSING = 3'd6;
  localparam logic [2:0] STATE_ENDING = 3'd7;

  function automatic logic [PHYS-1:0] lowest(input logic [PHYS-1:0] vector);
    return vector & (~vector + PHYS'(1));
  endfunction

  function automatic logic [3:0] encode(input logic [PHYS-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < PHYS; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // Request and pathway state, indexed by the phy that received the OPEN
  logic [PHYS-1:0][2:0] state;
  logic [PHYS-1:0] ack_wait;
  logic [PHYS-1:0][14:0] awt;
  logic [PHYS-1:0][14:0] received_awt;
  logic [PHYS-1:0][PHYS-1:0] dest_mask;
  logic [PHYS-1:0] rate_3g;
  logic [PHYS-1:0][PHYS-1:0] blockers;
  logic [PHYS-1:0][PHYS-1:0] path;
  logic [PHYS-1:0] close_source;
  logic [PHYS-1:0] close_destination;
  logic [PHYS-1:0] drain_seen;
  logic [PHYS-1:0] drained_q;
  logic [PHYS-1:0] egress_drained_q;
  logic [PHYS-1:0][1:0] ending_q;
  logic [PHYS-1:0] granted;
  logic [PHYS-1:0][3:0] end_code;

  // Arbitration inputs, one cycle old
  logic [PHYS-1:0] idle_before;
  logic [PHYS-1:0] unsettled_before;
  logic [PHYS-1:0] eligible;
  logic [PHYS-1:0] eligible_idle;
  logic [PHYS-1:0] scan_idle;
  logic scan_fast;
  logic [3:0] rotate_start;

  // Grant stage after the arbitration scan
  logic grant_pending;
  logic [PHYS-1:0] grant_source;
  logic [PHYS-1:0] grant_usable;

  // Collision job
  logic collision_waiting_q;
  logic collision_path_q;
  logic [PHYS-1:0] collision_ends_q;
  logic collision_break;
  logic collision_backoff;

  logic [PHYS-1:0] phy_up;
  logic [PHYS-1:0] live;
  logic [PHYS-1:0] in_path;
  logic [PHYS-1:0] is_partial;
  logic [PHYS-1:0] is_waiting;
  logic [PHYS-1:0] dest_busy;
  logic [PHYS-1:0] dest_partial;
  logic [PHYS-1:0][PHYS-1:0] source_of;
  logic [PHYS-1:0] event_accept;
  logic [PHYS-1:0] event_reject;
  logic [PHYS-1:0] event_close;
  logic [PHYS-1:0] event_break;
  logic [PHYS-1:0] data_seen;
  logic [PHYS-1:0] idle;
  logic [PHYS-1:0] pre_arbitration;
  logic [PHYS-1:0] settled;

  logic [PHYS-1:0] path_break;
  logic [PHYS-1:0] path_reject;
  logic [PHYS-1:0] path_backoff;
  logic [PHYS-1:0] path_drained;
  logic [PHYS-1:0] path_stop;
  logic [PHYS-1:0] path_end;
  logic [PHYS-1:0] egress_drained;
  logic [PHYS-1:0] routing;
  logic [PHYS-1:0] carrying;
  logic [PHYS-1:0][3:0] stop_code;
  logic [PHYS-1:0] path_accept;
  logic [PHYS-1:0] path_closing;
  logic [PHYS-1:0] drained_now;
  logic [PHYS-1:0] close_source_next;
  logic [PHYS-1:0] close_destination_next;
  logic [PHYS-1:0] destination_end;
  logic [PHYS-1:0] destination_accept;
  logic [PHYS-1:0] destination_reject;

  logic [PHYS-1:0] result_here;
  logic [PHYS-1:0] route_ok;
  logic [PHYS-1:0] request_start;
  logic [PHYS-1:0] awt_count;
  logic [PHYS-1:0][2:0] state_next;
  logic [PHYS-1:0] is_closing;
  logic [PHYS-1:0] is_ending;
  logic [PHYS-1:0] result_mask;
  logic [PHYS-1:0] unsettled_phys;
  logic [PHYS-1:0] has_idle;
  logic [PHYS-1:0] port_unsettled;
  logic [PHYS-1:0] grant_commit;
  logic [PHYS-1:0] grant_phy;
  logic [PHYS-1:0] recovery_ready;
  logic [PHYS-1:0] recovery_reject;
  logic [PHYS-1:0] no_usable_phy;
  logic [PHYS-1:0] no_ready_phy;
  logic [PHYS-1:0] unreachable_tick;
  logic [PHYS-1:0] unreachable_q;
  logic [PHYS-1:0] unreachable_reject;
  logic recovery_any;
  logic recovery_finished;
  logic [PHYS-1:0] collision_lost;
  logic collision_base;
  logic collision_found;
  logic collision_valid;
  logic [PHYS-1:0] collision_source_onehot;
  logic [PHYS-1:0] collision_phy_onehot;

  logic [PHYS-1:0] source_valid;
  logic [PHYS-1:0][3:0] source_code;
  logic [PHYS-1:0] terminate;

  logic [PHYS-1:0] collision_pending;
  logic [PHYS-1:0] collision_ready;
  logic [PHYS-1:0] rotate_mask;
  logic [PHYS-1:0] first_eligible;
  logic [PHYS-1:0] arbitration_target;
  logic [PHYS-1:0] arbitration_mask;
  logic [PHYS-1:0] first_collision_onehot;
  logic [PHYS-1:0] first_collision_sources;

  logic start_arbitration;
  logic start_recovery;
  logic start_collision;
  logic [PHYS-1:0] start_mask;
  logic [PHYS-1:0] start_first;
  logic scan_busy;
  logic done_arbitration;
  logic done_recovery;
  logic done_collision;
  logic [3:0] best_phy;
  logic collision_wins;
  logic collision_reverse;
  logic [PHYS-1:0] best_onehot;
  logic [PHYS-1:0] winner_usable;

  logic search_request;
  logic [PHYS-1:0] on_cycle;
  logic search_clean;

  logic [PHYS-1:0][5:0] quiet_count;
  logic [PHYS-1:0] quiet;
  logic [PHYS-1:0] forward_seen;
  logic [PHYS-1:0] open_delivered;

  // Register the link side's state
  // The guard's enable arrives from one place for all phys, so the manager
  // keeps its own copy, one cycle late like the copies in the port units.
  // Link state and events come from every port unit across the die and
  // are registered here too, so teardown and arbitration start from local
  // flops one cycle after the ports report them.
  logic [PHYS-1:0] link_up_q;
  logic [PHYS-1:0] link_ready_q;
  logic [PHYS-1:0] link_rate_q;

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      link_up_q <= '0;
      phy_up <= '0;
      link_ready_q <= '0;
      link_rate_q <= '0;
      event_accept <= '0;
      event_reject <= '0;
      event_close <= '0;
      event_break <= '0;
      data_seen <= '0;
    end else begin
      link_up_q <= link_side_up;
      phy_up <= link_side_up & link_ready;
      link_ready_q <= link_ready;
      link_rate_q <= link_rate;
      for (int p = 0; p < PHYS; p++) begin
        event_accept[p] <= event_valid[p] && !quiet[p] && event_code[p] == EVENT_ACCEPT;
        event_reject[p] <= event_valid[p] && !quiet[p] && event_code[p] == EVENT_REJECT;
        event_close[p] <= event_valid[p] && !quiet[p] && event_code[p] == EVENT_CLOSE;
        event_break[p] <= event_valid[p] && !quiet[p] && event_code[p] == EVENT_BREAK;
      end
      data_seen <= head_valid;
    end
  end

  // Decode phy status
  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      live[p] = state[p] == STATE_PARTIAL || state[p] == STATE_CONNECTED || state[p] == STATE_CLOSING;
      in_path[p] = live[p] || state[p] == STATE_ENDING;
      is_partial[p] = state[p] == STATE_PARTIAL;
      is_waiting[p] = state[p] == STATE_WAIT;
      is_closing[p] = state[p] == STATE_CLOSING;
      is_ending[p] = state[p] == STATE_ENDING;
    end
  end

  // Find the source of each outbound phy
  for (genvar d = 0; d < PHYS; d++) begin : g_source
    for (genvar s = 0; s < PHYS; s++) begin : g_path
      assign source_of[d][s] = in_path[s] && path[s][d];
    end
    assign dest_busy[d] = |source_of[d];
    assign dest_partial[d] = |(source_of[d] & is_partial);
    assign received_awt[d] = req_body[d][174:160] | {15{req_body[d][175]}};
  end

  // Mark idle phys and requests still ahead of arbitration
  // Hold back the lookup of an OPEN received on the outbound phy of a pathway until the collision is settled or the pathway ends and its quiet time is over.
  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      idle[p] = phy_up[p] && state[p] == STATE_IDLE && !req_pending[p] && !ack_wait[p] && !dest_busy[p] && !quiet[p];
      lookup_request[p] = state[p] == STATE_LOOKUP && req_pending[p] && !dest_busy[p] && !quiet[p] && link_up_q[p];
      pre_arbitration[p] = state[p] == STATE_IDLE && req_pending[p] && !ack_wait[p] && phy_up[p];
      pre_arbitration[p] = pre_arbitration[p] || lookup_request[p] || state[p] == STATE_ROUTE;
      settled[p] = blockers[p] == '0;
      result_here[p] = result_valid && result_phy == 4'(p) && state[p] == STATE_ROUTE;
      result_mask[p] = port_map[p] == result_port;
      collision_pending[p] = state[p] == STATE_LOOKUP && req_pending[p] && dest_partial[p] && link_up_q[p] && open_delivered[p];
      collision_ready[p] = state[p] == STATE_LOOKUP && dest_partial[p] && link_up_q[p] && open_delivered[p];
    end
  end

  // Follow each pathway from its source
  // A destination sends dwords only once it has accepted, so its first
  // dword counts as the ACCEPT.
  always_comb begin
    for (int s = 0; s < PHYS; s++) begin
      destination_accept[s] = |(path[s] & (event_accept | data_seen));
      destination_reject[s] = |(path[s] & event_reject);
      close_source_next[s] = close_source[s] || event_close[s];
      close_destination_next[s] = close_destination[s] || |(path[s] & event_close);
      drained_now[s] = !head_valid[s] && !(|(path[s] & head_valid)) && !forward_busy[s];
      path_break[s] = live[s] && (event_break[s] || |(path[s] & event_break) || !phy_up[s] || |(path[s] & ~phy_up));
      path_reject[s] = is_partial[s] && destination_reject[s] && !path_break[s];
      path_drained[s] = state[s] == STATE_CLOSING && drain_seen[s] && drained_q[s];
      egress_drained[s] = egress_empty[s] && |(path[s] & egress_empty) && !forward_busy[s];
    end
  end

  // Keep the state of the collision's pair from last cycle
  // The pair is fixed for the whole scan, the source's pathway cannot be
  // replaced before the scan ends, and the opener's request ends only with
  // its link side, which also ends the pathway. Taking both checks a cycle
  // early therefore gives the same verdict, with less logic after the scan.
  // For the same reason both ends of the source's pathway are kept, so that
  // its break is found straight from the events.
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      collision_waiting_q <= 1'b0;
      collision_path_q <= 1'b0;
      collision_ends_q <= '0;
    end else begin
      collision_waiting_q <= |(collision_phy_onehot & collision_pending);
      collision_path_q <= 1'b0;
      collision_ends_q <= collision_source_onehot;
      for (int p = 0; p < PHYS; p++) begin
        if (collision_source_onehot[p] && |(path[p] & collision_phy_onehot)) begin
          collision_path_q <= 1'b1;
        end
        if (collision_source_onehot[p]) begin
          collision_ends_q <= collision_source_onehot | path[p];
        end
      end
    end
  end

  // Settle a collision on a destination phy
  // The backoff takes the answer of its own pathway and leaves the break
  // out, which keeps both off the path to the crossbar map. A break stops
  // the pathway and takes the end code anyway. A destination has at most
  // one source, so the backoff checks the state of its own phy only.
  always_comb begin
    collision_base = done_collision && collision_waiting_q && collision_path_q;
    collision_base = collision_base && |(collision_source_onehot & is_partial);
    collision_found = collision_base && !(|(collision_source_onehot & (destination_reject | destination_accept)));
    collision_break = |(collision_ends_q & (event_break | ~phy_up));
    collision_valid = collision_found && !collision_break;
    collision_backoff = done_collision && collision_waiting_q && collision_path_q && collision_wins;
    for (int s = 0; s < PHYS; s++) begin
      path_backoff[s] = collision_backoff && collision_source_onehot[s] && is_partial[s] && !destination_reject[s] && !destination_accept[s];
    end
    collision_lost = collision_valid && !collision_wins ? collision_phy_onehot : '0;
  end

  // Stop a pathway, then end it once both egress buffers are empty
  // The responses wait for the egress buffers, so that they reach the link layers after every dword that was delivered.
  // The port units register their buffer states, and the drain and egress
  // checks are registered again here, so both are two cycles old. The egress
  // check is taken only once the pair has spent two cycles in ENDING, after
  // the crossbar's last write for it has landed.
  // An accept needs no other stop term, because a reject, a backoff and a
  // drain never fall in the same cycle as the accept of one pathway.
  always_comb begin
    for (int s = 0; s < PHYS; s++) begin
      path_stop[s] = path_break[s] || is_partial[s] && destination_reject[s] || path_backoff[s] || path_drained[s];
      path_end[s] = is_ending[s] && ending_q[s][1] && egress_drained_q[s];
      path_accept[s] = is_partial[s] && destination_accept[s] && !path_break[s];
      path_closing[s] = !path_stop[s] && state[s] != STATE_CLOSING && live[s] && close_source_next[s] && close_destination_next[s];
      routing[s] = live[s] && !path_stop[s];
      if (path_reject[s]) begin
        stop_code[s] = RESP_OPEN_REJECT;
      end else if (path_break[s] || path_drained[s]) begin
        stop_code[s] = RESP_CLOSED;
      end else if (collision_reverse) begin
        stop_code[s] = RESP_BACKOFF_REVERSE_PATH;
      end else begin
        stop_code[s] = RESP_BACKOFF_RETRY;
      end
    end
    for (int d = 0; d < PHYS; d++) begin
      destination_end[d] = |(source_of[d] & path_end);
      carrying[d] = |(source_of[d] & routing);
    end
  end

  // Grant the winner the lowest usable idle phy
  // The idle phys are taken from the register of last cycle, which keeps
  // the pathway map off the grant. Grants are at least four cycles apart,
  // so a phy taken by one grant is never idle in the register at the next.
  // A phy whose own OPEN arrives in that cycle is then a collision, as it
  // would be had the OPEN come a cycle later.
  always_comb begin
    grant_phy = lowest(grant_usable & idle_before);
    grant_commit = grant_pending && |grant_phy ? grant_source : '0;
    for (int p = 0; p < PHYS; p++) begin
      grant_commit[p] = grant_commit[p] && state[p] == STATE_WAIT && req_pending[p];
    end
    for (int p = 0; p < PHYS; p++) begin
      recovery_ready[p] = done_recovery && best_onehot[p] && is_waiting[p];
    end
  end

  // Reject a blocked request a cycle after the recovery scan ends
  // The search's last check on its snapshot takes most of the cycle, so the
  // verdict is registered before it reaches the response, the state and the
  // timeouts. The phy still waits in that cycle, and no grant can come in
  // it, because the scan has only just finished the recovery job.
  // The search leaves its recovery state only in the cycle of the reject,
  // so that it never snapshots the candidates that the reject clears.
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      recovery_reject <= '0;
      recovery_any <= 1'b0;
      recovery_finished <= 1'b0;
    end else begin
      recovery_reject <= search_clean ? recovery_ready : '0;
      recovery_any <= search_clean && |recovery_ready;
      recovery_finished <= done_recovery;
    end
  end

  // Reject a waiting request whose port has no usable phy left
  // The reject waits for the second microsecond tick without a usable phy,
  // so that a phy that is down for less than a microsecond, as when it comes
  // back at a new rate, is judged by the state it returns in. The reject is
  // registered and skips the cycle after a scan that ends on the request, so
  // that no grant or pathway blocked reject falls in the same cycle.
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      unreachable_tick <= '0;
      unreachable_q <= '0;
    end else begin
      for (int p = 0; p < PHYS; p++) begin
        unreachable_tick[p] <= no_usable_phy[p] && (unreachable_tick[p] || us_tick);
        unreachable_q[p] <= no_usable_phy[p] && unreachable_tick[p] && us_tick && !((done_arbitration || done_recovery) && best_onehot[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      unreachable_reject[p] = unreachable_q[p] && is_waiting[p];
    end
  end

  // Give at most one response per phy as source
  // No two responses of a phy fall in the same cycle, so their order only
  // shapes the logic.
  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      source_valid[p] = 1'b0;
      source_code[p] = RESP_NONE;
      terminate[p] = 1'b0;
      if (result_here[p] && result_verdict != ROUTE_OK) begin
        source_valid[p] = 1'b1;
        terminate[p] = 1'b1;
        case (result_verdict)
          ROUTE_NO_DESTINATION: source_code[p] = RESP_REJECT_NO_DESTINATION;
          ROUTE_BAD_DESTINATION: source_code[p] = RESP_REJECT_BAD_DESTINATION;
          default: source_code[p] = RESP_REJECT_RATE;
        endcase
      end
      if (grant_commit[p]) begin
        source_valid[p] = 1'b1;
        source_code[p] = RESP_ARB_WON;
      end
      if (collision_lost[p]) begin
        source_valid[p] = 1'b1;
        source_code[p] = RESP_ARB_LOST;
        terminate[p] = 1'b1;
      end
      if (path_accept[p]) begin
        source_valid[p] = 1'b1;
        source_code[p] = RESP_OPEN_ACCEPT;
      end
      if (path_end[p]) begin
        source_valid[p] = 1'b1;
        source_code[p] = end_code[p];
        terminate[p] = 1'b1;
      end
      if (recovery_reject[p]) begin
        source_valid[p] = 1'b1;
        source_code[p] = RESP_REJECT_PATHWAY_BLOCKED;
        terminate[p] = 1'b1;
      end
      if (unreachable_reject[p]) begin
        source_valid[p] = 1'b1;
        source_code[p] = no_ready_phy[p] ? RESP_REJECT_NO_DESTINATION : RESP_REJECT_RATE;
        terminate[p] = 1'b1;
      end
    end
  end

  // Work out each phy's next state
  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      request_start[p] = state[p] == STATE_IDLE && phy_up[p] && req_pending[p] && !ack_wait[p];
      route_ok[p] = result_here[p] && result_verdict == ROUTE_OK;
      awt_count[p] = us_tick && awt[p] != 15'h7fff && (state[p] == STATE_LOOKUP && !dest_partial[p] || state[p] == STATE_ROUTE || state[p] == STATE_WAIT);
      state_next[p] = state[p];
      case (state[p])
        STATE_IDLE: begin
          if (request_start[p]) begin
            state_next[p] = STATE_LOOKUP;
          end
        end
        STATE_LOOKUP: begin
          if (!req_pending[p] || collision_lost[p]) begin
            state_next[p] = STATE_IDLE;
          end else if (lookup_taken[p] && lookup_request[p]) begin
            state_next[p] = STATE_ROUTE;
          end
        end
        STATE_ROUTE: begin
          if (!req_pending[p] || result_here[p] && !route_ok[p]) begin
            state_next[p] = STATE_IDLE;
          end else if (route_ok[p]) begin
            state_next[p] = STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!req_pending[p] || recovery_reject[p] || unreachable_reject[p]) begin
            state_next[p] = STATE_IDLE;
          end else if (grant_commit[p]) begin
            state_next[p] = STATE_PARTIAL;
          end
        end
        default: begin
          if (path_end[p]) begin
            state_next[p] = STATE_IDLE;
          end else if (path_stop[p]) begin
            state_next[p] = STATE_ENDING;
          end else if (path_closing[p]) begin
            state_next[p] = STATE_CLOSING;
          end else if (path_accept[p]) begin
            state_next[p] = STATE_CONNECTED;
          end
        end
      endcase
      if (!link_up_q[p]) begin
        state_next[p] = STATE_IDLE;
      end
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      state <= '0;
      ack_wait <= '0;
      granted <= '0;
      drain_seen <= '0;
      drained_q <= '0;
      egress_drained_q <= '0;
      ending_q <= '0;
      close_source <= '0;
      close_destination <= '0;
    end else begin
      state <= state_next;
      ack_wait <= (terminate | ack_wait & req_pending) & link_up_q;
      granted <= grant_commit;
      drain_seen <= is_closing & drained_q;
      drained_q <= drained_now;
      egress_drained_q <= egress_drained;
      for (int p = 0; p < PHYS; p++) begin
        ending_q[p] <= {ending_q[p][0], 1'b1} & {2{is_ending[p]}};
      end
      close_source <= close_source_next & ~grant_commit;
      close_destination <= close_destination_next & ~grant_commit;
    end
  end

  // Load the route, the outbound phy and the final response
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      dest_mask <= '0;
      rate_3g <= '0;
      path <= '0;
      end_code <= '0;
    end else begin
      for (int p = 0; p < PHYS; p++) begin
        if (route_ok[p]) begin
          dest_mask[p] <= result_mask;
          rate_3g[p] <= result_rate_3g;
        end
        if (grant_commit[p]) begin
          path[p] <= grant_phy;
        end
        if (path_stop[p]) begin
          end_code[p] <= stop_code[p];
        end
      end
    end
  end

  // Count AWT while the request waits, saturating at 7FFFh
  // A received AWT at or above 8000h starts the count saturated. The count
  // stops while a collision waits for its verdict, which compares the AWT
  // that the OPEN carried.
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      awt <= '0;
    end else begin
      for (int p = 0; p < PHYS; p++) begin
        if (request_start[p]) begin
          awt[p] <= received_awt[p];
        end else if (awt_count[p]) begin
          awt[p] <= awt[p] + 15'd1;
        end
      end
    end
  end

  // Track requests that were ahead of each one at its lookup
  // A request is not granted while one that was pending at its lookup is still unrouted, so that OPENs completed in the same cycle compete.
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      blockers <= '0;
    end else begin
      for (int p = 0; p < PHYS; p++) begin
        if (lookup_request[p] && lookup_taken[p]) begin
          blockers[p] <= pre_arbitration & ~(PHYS'(1) << p);
        end else begin
          blockers[p] <= blockers[p] & pre_arbitration;
        end
      end
    end
  end

  // Gather idle phys and ports with a request still settling
  always_comb begin
    unsettled_phys = '0;
    for (int w = 0; w < PHYS; w++) begin
      if (is_waiting[w] && !settled[w]) begin
        unsettled_phys = unsettled_phys | dest_mask[w];
      end
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      idle_before <= '0;
      unsettled_before <= '0;
    end else begin
      idle_before <= idle;
      unsettled_before <= unsettled_phys;
    end
  end

  // Choose waiting requests that have a usable idle phy and no request still ahead
  always_comb begin
    for (int w = 0; w < PHYS; w++) begin
      has_idle[w] = |(dest_mask[w] & idle_before & (link_rate_q | {PHYS{!rate_3g[w]}}));
      port_unsettled[w] = |(dest_mask[w] & unsettled_before);
    end
  end

  // Keep the idle phys that each eligible vector was taken from
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      eligible <= '0;
      eligible_idle <= '0;
    end else begin
      eligible <= is_waiting & settled & has_idle & ~port_unsettled;
      eligible_idle <= idle_before;
    end
  end

  // Pick the next job for the scan, collisions first
  // A collision starts without the request flag, which keeps the long wire
  // from the port units off the scan's start. A phy is in LOOKUP only if its
  // request was pending in the cycle before. A request withdrawn in this
  // cycle can still start a scan, and its verdict is dropped, because the
  // check at the end of the scan takes the flag.
  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      rotate_mask[p] = 4'(p) >= rotate_start;
    end
    if (|(eligible & rotate_mask)) begin
      first_eligible = lowest(eligible & rotate_mask);
    end else begin
      first_eligible = lowest(eligible);
    end
    arbitration_target = '0;
    for (int p = 0; p < PHYS; p++) begin
      if (first_eligible[p]) begin
        arbitration_target = arbitration_target | dest_mask[p];
      end
    end
    for (int p = 0; p < PHYS; p++) begin
      arbitration_mask[p] = eligible[p] && |(dest_mask[p] & arbitration_target);
    end
    first_collision_onehot = lowest(collision_ready);
    first_collision_sources = '0;
    for (int d = 0; d < PHYS; d++) begin
      if (first_collision_onehot[d]) begin
        first_collision_sources = first_collision_sources | source_of[d];
      end
    end
    start_collision = 1'b0;
    start_arbitration = 1'b0;
    start_recovery = 1'b0;
    if (!scan_busy && !grant_pending) begin
      if (|collision_ready) begin
        start_collision = 1'b1;
      end else if (|eligible) begin
        start_arbitration = 1'b1;
      end else if (search_request) begin
        start_recovery = 1'b1;
      end
    end
  end

  // Offer the scan its mask whatever job starts
  // The scan takes the mask only with an arbitration or recovery job and
  // ignores it otherwise, so the mask leaves the collision and busy terms
  // out.
  always_comb begin
    if (|eligible) begin
      start_mask = arbitration_mask;
      start_first = lowest(arbitration_mask);
    end else begin
      start_mask = on_cycle;
      start_first = lowest(on_cycle);
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      rotate_start <= 4'd0;
      scan_idle <= '0;
      collision_source_onehot <= '0;
      collision_phy_onehot <= '0;
    end else begin
      if (!scan_busy) begin
        scan_idle <= eligible_idle;
      end
      if (start_arbitration) begin
        for (int p = 0; p < PHYS; p++) begin
          if (first_eligible[p]) begin
            rotate_start <= p == PHYS - 1 ? 4'd0 : 4'(p + 1);
          end
        end
      end
      if (start_collision) begin
        collision_phy_onehot <= first_collision_onehot;
        collision_source_onehot <= first_collision_sources;
      end
    end
  end

  ax_cm_priority_scan u_scan (
    .clk_fab(clk_fab),
    .fab_rst_n_sync(fab_rst_n_sync),
    .us_tick(us_tick),
    .start_arbitration(start_arbitration),
    .start_recovery(start_recovery),
    .start_collision(start_collision),
    .start_mask(start_mask),
    .start_first(start_first),
    .collision_source(first_collision_sources),
    .collision_phy(first_collision_onehot),
    .awt(awt),
    .req_body(req_body),
    .busy(scan_busy),
    .done_arbitration(done_arbitration),
    .done_recovery(done_recovery),
    .done_collision(done_collision),
    .best_phy(best_phy),
    .collision_wins(collision_wins),
    .collision_reverse(collision_reverse)
  );

  // Hold the winner and the phys it could use
  // A phy that was not idle in the vector the scan's requests were chosen
  // from goes to the winner only if every request that can use it was in
  // the scan. A 3.0 Gbps phy therefore needs a 3.0 Gbps phy of the port in
  // that vector, or a 1.5 Gbps winner could take it from a waiting 3.0 Gbps
  // request of higher priority.
  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      best_onehot[p] = best_phy == 4'(p);
    end
    scan_fast = |(dest_mask[best_phy] & scan_idle & link_rate_q);
    winner_usable = dest_mask[best_phy] & link_ready_q & (link_rate_q | {PHYS{!rate_3g[best_phy]}});
    winner_usable = winner_usable & (scan_idle | ~link_rate_q | {PHYS{scan_fast}});
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      grant_pending <= 1'b0;
      grant_source <= '0;
      grant_usable <= '0;
    end else begin
      grant_pending <= done_arbitration;
      grant_source <= best_onehot;
      grant_usable <= winner_usable;
    end
  end

  ax_cm_blockage u_blockage (
    .clk_fab(clk_fab),
    .fab_rst_n_sync(fab_rst_n_sync),
    .us_tick(us_tick),
    .ppt_us(ppt_us),
    .waiting(is_waiting),
    .partial(is_partial),
    .path(path),
    .dest_mask(dest_mask),
    .rate_3g(rate_3g),
    .link_ready(link_ready_q),
    .link_rate(link_rate_q),
    .search_request(search_request),
    .on_cycle(on_cycle),
    .search_clean(search_clean),
    .no_usable_phy(no_usable_phy),
    .no_ready_phy(no_ready_phy),
    .recovery_start(start_recovery),
    .recovery_done(recovery_finished),
    .recovery_reject(recovery_any)
  );

  // Count the quiet time after a pathway ends
  // A link layer that has not yet seen the ending response may still present
  // dwords and events of the old pathway, so the phy drops them and is not
  // chosen as a destination meanwhile. A request made after the end stops
  // the quiet time, because its link layer presents an OPEN only after that
  // response. A request that the phy made before the end (a collision) is
  // not looked up until the quiet time is over, so that no late event of
  // the old pathway reaches its own.
  localparam logic [5:0] QUIET_CYCLES = 6'd32;

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      quiet_count <= '0;
    end else begin
      for (int p = 0; p < PHYS; p++) begin
        if (path_end[p] || destination_end[p]) begin
          quiet_count[p] <= QUIET_CYCLES;
        end else if (request_start[p]) begin
          quiet_count[p] <= '0;
        end else if (quiet[p]) begin
          quiet_count[p] <= quiet_count[p] - 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      quiet[p] = quiet_count[p] != '0;
    end
  end

  // Note when a forwarded OPEN has left the destination's egress buffer
  // ARB_LOST for a collision waits for this, so that it reaches the link
  // layer after the OPEN that it refers to.
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      forward_seen <= '0;
      open_delivered <= '0;
    end else begin
      for (int p = 0; p < PHYS; p++) begin
        forward_seen[p] <= (forward_seen[p] || forward_busy[p]) && !grant_commit[p];
        open_delivered[p] <= |(source_of[p] & is_partial & forward_seen & ~forward_busy) && egress_empty[p];
      end
    end
  end

  // Flush the ingress outside a live pathway
  // Stray dwords never reach a later partner that way. A destination's
  // dwords are never held, because its ingress has no entry to spare. The
  // source's port gives OPEN_ACCEPT with the first of them. The flush and
  // the forward start are registered in the port units, because they steer
  // the head that goes on to the crossbar in the same cycle. Only their
  // next values leave the manager.
  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      forward_start_next[p] = granted[p] && routing[p];
      ingress_flush_next[p] = !(routing[p] || carrying[p]);
    end
  end

  // Drive the crossbar map, pacing and port strobes
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      partner_valid <= '0;
      partner <= '0;
      pace <= '0;
      req_ack <= '0;
    end else begin
      for (int p = 0; p < PHYS; p++) begin
        partner_valid[p] <= routing[p] || carrying[p];
        partner[p] <= encode(in_path[p] ? path[p] : source_of[p]);
        pace[p] <= in_path[p] && !rate_3g[p] || |(source_of[p] & ~rate_3g);
        req_ack[p] <= terminate[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      forward_awt[p] = {1'b0, awt[p]};
    end
  end

  // Send responses, dropped while the link side is in reset
  // One register per phy is enough. The outbound phy of a pathway holds no request past lookup, and its ARB_LOST never falls in the cycle in which that pathway ends.
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      resp_write <= '0;
      resp_code <= '0;
    end else begin
      for (int p = 0; p < PHYS; p++) begin
        resp_write[p] <= link_up_q[p] && (destination_end[p] || source_valid[p]);
        resp_code[p] <= destination_end[p] ? RESP_CLOSED : source_code[p];
      end
    end
  end

endmodule
