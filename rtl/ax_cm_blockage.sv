// Pathway blockage search

module ax_cm_blockage
  import ax_pkg::*;
(
  input  logic clk_fab,
  input  logic fab_rst_n_sync,
  input  logic us_tick,
  input  logic [3:0] ppt_us,
  input  logic [PHYS-1:0] waiting,
  input  logic [PHYS-1:0] partial,
  input  logic [PHYS-1:0][PHYS-1:0] path,
  input  logic [PHYS-1:0][PHYS-1:0] dest_mask,
  input  logic [PHYS-1:0] rate_3g,
  input  logic [PHYS-1:0] link_ready,
  input  logic [PHYS-1:0] link_rate,
  output logic search_request,
  output logic [PHYS-1:0] on_cycle,
  output logic search_clean,
  output logic [PHYS-1:0] no_usable_phy,
  output logic [PHYS-1:0] no_ready_phy,
  input  logic recovery_start,
  input  logic recovery_done,
  input  logic recovery_reject
);

  localparam logic [2:0] SEARCH_IDLE = 3'd0;
  localparam logic [2:0] SEARCH_BUILD = 3'd1;
  localparam logic [2:0] SEARCH_CLOSURE = 3'd2;
  localparam logic [2:0] SEARCH_CHECK = 3'd3;
  localparam logic [2:0] SEARCH_REQUEST = 3'd4;
  localparam logic [2:0] SEARCH_RECOVERY = 3'd5;

  logic [3:0] check_row;
  logic [PHYS-1:0] check_eligible;
  logic check_ready;
  logic check_all_held;
  logic [PHYS-1:0] all_held;
  logic [PHYS-1:0][4:0] ppt_count;
  logic [PHYS-1:0] expired;
  logic [PHYS-1:0] candidate;

  logic [2:0] search_state;
  logic [PHYS-1:1] row_q;
  logic [PHYS-1:0] row;
  logic [PHYS-1:0] row_after;
  logic row_candidate;
  logic row_partial;
  logic [1:0] pass;
  logic [PHYS-1:0][PHYS-1:0] wait_for;
  logic [PHYS-1:0] snap_candidate;
  logic [PHYS-1:0] snap_partial;
  logic snap_fresh;
  logic [PHYS-1:0] nodes;
  logic [PHYS-1:0] moved;
  logic [PHYS-1:0] moved_now;
  logic stale;
  logic changed;
  logic [PHYS-1:0] held;
  logic [PHYS-1:0] build_bits;
  logic [PHYS-1:0] row_port;
  logic [PHYS-1:0] holds_row_port;
  logic [PHYS-1:0] row_bits;
  logic [PHYS-1:0] closure_bits;
  logic [PHYS-1:0] diagonal;

  // Mark held phys
  // A phy is held by a partial pathway at either end or by its own waiting
  // request. Two requests that wait for each other's phy hold no partial
  // pathway, so without their own phys as holders they would never become
  // candidates.
  always_comb begin
    held = partial | waiting;
    for (int s = 0; s < PHYS; s++) begin
      if (partial[s]) begin
        held = held | path[s];
      end
    end
  end

  // Check one waiting request per cycle for a port whose phys are all held
  // The same check marks a request whose port has no usable or no ready phy.
  always_comb begin
    check_eligible = dest_mask[check_row] & link_ready & (link_rate | {PHYS{!rate_3g[check_row]}});
    check_ready = |(dest_mask[check_row] & link_ready);
    check_all_held = |check_eligible && &(~check_eligible | held);
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      check_row <= 4'd0;
      all_held <= '0;
      no_usable_phy <= '0;
      no_ready_phy <= '0;
    end else begin
      if (check_row == 4'(PHYS - 1)) begin
        check_row <= 4'd0;
      end else begin
        check_row <= check_row + 4'd1;
      end
      for (int p = 0; p < PHYS; p++) begin
        if (check_row == 4'(p)) begin
          all_held[p] <= waiting[p] && check_all_held;
          no_usable_phy[p] <= waiting[p] && !(|check_eligible);
          no_ready_phy[p] <= waiting[p] && !check_ready;
        end else begin
          all_held[p] <= all_held[p] && waiting[p];
          no_usable_phy[p] <= no_usable_phy[p] && waiting[p];
          no_ready_phy[p] <= no_ready_phy[p] && waiting[p];
        end
      end
    end
  end

  // Copy the timeout beside the counters
  // The register is written over APB at the far end of the die.
  logic [3:0] ppt_limit_q;

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      ppt_limit_q <= 4'd7;
    end else begin
      ppt_limit_q <= ppt_us;
    end
  end

  // Count the partial pathway timeout in microsecond ticks
  // A reject restarts every count, so that the pathways it frees, here or
  // in an expander upstream, get a whole timeout before the next reject.
  logic [PHYS-1:0][4:0] ppt_count_next;

  always_comb begin
    for (int p = 0; p < PHYS; p++) begin
      ppt_count_next[p] = ppt_count[p];
      if (!(waiting[p] && all_held[p])) begin
        ppt_count_next[p] = 5'd0;
      end else if (us_tick && ppt_count[p] != 5'd31) begin
        ppt_count_next[p] = ppt_count[p] + 5'd1;
      end
    end
  end

  // Wait one tick past the timeout, because the first tick can come at once
  // The compare is taken on the next count and registered, so that the
  // search and the reject start from a flop. A new timeout therefore takes
  // effect two cycles after its register write. A reject clears the counts
  // and the flags after the compare.
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      ppt_count <= '0;
      expired <= '0;
    end else begin
      for (int p = 0; p < PHYS; p++) begin
        ppt_count[p] <= recovery_reject ? 5'd0 : ppt_count_next[p];
        expired[p] <= !recovery_reject && ppt_count_next[p] > {1'b0, ppt_limit_q};
      end
    end
  end

  assign candidate = waiting & all_held & expired;

  // Build one row of the wait-for matrix
  // The row is kept one-hot, because it selects from every row of the
  // matrix in each cycle of the search. Row 0 is the one with no bit set,
  // which keeps every bit a flop that resets low.
  assign row = {row_q, ~|row_q};

  // Select the next row's port and matrix row a cycle ahead
  // Rows are taken in order from row 0, and a cycle writes only the current
  // row of the matrix, so the next row's bits are final a cycle early. A
  // port mask changes only as its phy starts to wait, and such a phy is
  // neither partial nor a candidate in the next cycle, so its row builds
  // nothing either way.
  assign row_after = search_state == SEARCH_IDLE ? PHYS'(1) : {row[PHYS-2:0], row[PHYS-1]};

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      row_port <= '0;
      row_bits <= '0;
    end else begin
      row_port <= '0;
      row_bits <= '0;
      for (int r = 0; r < PHYS; r++) begin
        if (row_after[r]) begin
          row_port <= dest_mask[r];
          row_bits <= wait_for[r];
        end
      end
    end
  end

  always_comb begin
    row_candidate = |(row & candidate);
    row_partial = |(row & partial);
    for (int b = 0; b < PHYS; b++) begin
      holds_row_port[b] = row_port[b] || |(path[b] & row_port);
    end
    build_bits = {PHYS{row_candidate}} & (partial & holds_row_port | waiting & row_port);
    build_bits = build_bits | {PHYS{row_partial}} & candidate & row_port;
  end

  // Extend one row by every row that it reaches
  always_comb begin
    closure_bits = row_bits;
    for (int b = 0; b < PHYS; b++) begin
      if (row_bits[b]) begin
        closure_bits = closure_bits | wait_for[b];
      end
    end
  end

  for (genvar a = 0; a < PHYS; a++) begin : g_diagonal
    assign diagonal[a] = wait_for[a][a];
  end

  // Find phys of the snapshot that changed state since it was taken
  // Only these void the search, so that traffic on other phys cannot keep
  // it from ever finishing.
  assign changed = candidate != snap_candidate || partial != snap_partial;
  assign moved_now = (candidate ^ snap_candidate) | (partial ^ snap_partial);
  assign stale = |((moved | moved_now) & nodes);
  assign search_request = search_state == SEARCH_REQUEST && !stale;
  assign search_clean = !stale;

  // Run the search on a snapshot and drop it when a phy in it moves
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      search_state <= SEARCH_IDLE;
      row_q <= '0;
      pass <= 2'd0;
      wait_for <= '0;
      snap_candidate <= '0;
      snap_partial <= '0;
      snap_fresh <= 1'b0;
      nodes <= '0;
      moved <= '0;
      on_cycle <= '0;
    end else begin
      moved <= moved | moved_now;
      case (search_state)
        SEARCH_IDLE: begin
          if (|candidate && (changed || !snap_fresh)) begin
            search_state <= SEARCH_BUILD;
            snap_candidate <= candidate;
            snap_partial <= partial;
            snap_fresh <= 1'b1;
            nodes <= '0;
            moved <= '0;
            row_q <= '0;
          end
        end
        SEARCH_BUILD: begin
          for (int r = 0; r < PHYS; r++) begin
            if (row[r]) begin
              wait_for[r] <= build_bits;
            end
          end
          nodes <= nodes | build_bits | (|build_bits ? row : '0);
          if (row[PHYS-1]) begin
            search_state <= SEARCH_CLOSURE;
            row_q <= '0;
            pass <= 2'd0;
          end else begin
            row_q <= row[PHYS-2:0];
          end
        end
        SEARCH_CLOSURE: begin
          // Four in-place passes cover every path of up to 16 steps, and a cycle has at most 12 nodes
          for (int r = 0; r < PHYS; r++) begin
            if (row[r]) begin
              wait_for[r] <= closure_bits;
            end
          end
          if (row[PHYS-1]) begin
            row_q <= '0;
            pass <= pass + 2'd1;
            if (pass == 2'd3) begin
              search_state <= SEARCH_CHECK;
            end
          end else begin
            row_q <= row[PHYS-2:0];
          end
        end
        SEARCH_CHECK: begin
          on_cycle <= diagonal & snap_candidate;
          if (|(diagonal & snap_candidate)) begin
            search_state <= SEARCH_REQUEST;
          end else begin
            search_state <= SEARCH_IDLE;
          end
        end
        SEARCH_REQUEST: begin
          if (recovery_start) begin
            search_state <= SEARCH_RECOVERY;
          end else if (stale) begin
            search_state <= SEARCH_IDLE;
            snap_fresh <= 1'b0;
          end
        end
        default: begin
          if (recovery_done) begin
            search_state <= SEARCH_IDLE;
            snap_fresh <= 1'b0;
          end
        end
      endcase
      if ((search_state == SEARCH_BUILD || search_state == SEARCH_CLOSURE || search_state == SEARCH_CHECK) && stale) begin
        search_state <= SEARCH_IDLE;
        snap_fresh <= 1'b0;
      end
    end
  end

endmodule
