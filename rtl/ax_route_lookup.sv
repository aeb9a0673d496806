// Route lookup

module ax_route_lookup
  import ax_pkg::*;
#(
  parameter int ROUTE_WAYS = 8
) (
  input  logic               clk_fab,
  input  logic               fab_rst_n_sync,
  input  logic               test_mode,

  input  logic [11:0]        lookup_request,
  input  logic [11:0][223:0] req_body,
  output logic [11:0]        lookup_taken,

  input  logic               table_write_valid,
  input  logic [7:0]         table_write_set,
  input  logic [3:0]         table_write_way,
  input  logic [63:0]        table_write_data,
  output logic               table_write_done,

  input  logic [11:0][3:0]   port_map,
  input  logic [11:0][63:0]  attached_address,
  input  logic [11:0]        attached_valid,
  input  logic               route_enable,
  input  logic               subtractive_enable,
  input  logic [3:0]         subtractive_port,
  input  logic [11:0]        link_ready,
  input  logic [11:0]        link_rate,

  output logic               result_valid,
  output logic [3:0]         result_phy,
  output logic [1:0]         result_verdict,
  output logic [3:0]         result_port,
  output logic               result_rate_3g
);

  function automatic logic [1:0] check_port(input logic own, input logic ready, input logic rate_ok);
    if (own) begin
      return ROUTE_BAD_DESTINATION;
    end else if (!ready) begin
      return ROUTE_NO_DESTINATION;
    end else if (!rate_ok) begin
      return ROUTE_RATE;
    end else begin
      return ROUTE_OK;
    end
  endfunction

  // Stage E
  logic [11:0] request_first;
  logic [11:0] request_pick_n;
  logic [63:0] selected_address;
  logic [3:0]  selected_rate;
  logic [3:0]  selected_phy;

  logic        e_lookup_q;
  logic        e_write_q;
  logic [63:0] e_word_q;
  logic [7:0]  e_set_q;
  logic [3:0]  e_index_q;
  logic        e_rate_valid_q;
  logic        e_rate_3g_q;

  logic [11:0] request_open;

  // Pick the lowest pending phy a cycle ahead
  // The requests come from the manager's state, and the pick fans out to
  // the 64-bit address mux, so the pick is registered. A phy taken in this
  // cycle is left out, and a write that claims the slot keeps the pick for
  // the next cycle. A pick whose request has ended in the meantime gives a
  // lookup that nobody waits for.
  // An inverted copy of the pick drives the address mux, which spans the
  // bodies of every port, and keeps that load off the pick's own loop.
  // The copy is inverted and resets low, so that synthesis cannot merge it
  // with the pick. Out of reset it selects every body for one cycle, in
  // which no lookup starts.
  assign request_open = lookup_request & ~lookup_taken;

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      request_first <= '0;
      request_pick_n <= '0;
    end else begin
      request_first <= request_open & ~(request_open - 12'd1);
      request_pick_n <= ~(request_open & ~(request_open - 12'd1));
    end
  end

  assign lookup_taken = table_write_valid ? 12'd0 : request_first;

  logic [11:0][63:0] body_address;
  logic [11:0][3:0]  body_rate;

  for (genvar phy = 0; phy < 12; phy++) begin : g_body
    assign body_address[phy] = {req_body[phy][63:32], req_body[phy][95:64]};
    assign body_rate[phy] = req_body[phy][19:16];
  end

  always_comb begin
    selected_address = '0;
    selected_rate = '0;
    selected_phy = '0;
    for (int phy = 0; phy < 12; phy++) begin
      selected_address |= {64{!request_pick_n[phy]}} & body_address[phy];
      selected_rate |= {4{!request_pick_n[phy]}} & body_rate[phy];
      selected_phy |= {4{!request_pick_n[phy]}} & 4'(phy);
    end
  end

  // Capture the address, or the table write
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      e_lookup_q <= 1'b0;
      e_write_q <= 1'b0;
      e_rate_valid_q <= 1'b0;
      e_rate_3g_q <= 1'b0;
    end else begin
      e_lookup_q <= ~table_write_valid & (|request_first);
      e_write_q <= table_write_valid;
      e_rate_valid_q <= (selected_rate == RATE_1G5) | (selected_rate == RATE_3G);
      e_rate_3g_q <= selected_rate == RATE_3G;
    end
  end

  // Capture the table word, set and way without a reset
  // They feed the macros' address and data registers in A, which must
  // change only at clock edges.
  always_ff @(posedge clk_fab) begin
    if (table_write_valid) begin
      e_word_q <= table_write_data;
      e_set_q <= table_write_set;
      e_index_q <= table_write_way;
    end else begin
      e_word_q <= selected_address;
      e_set_q <= selected_address[7:0];
      e_index_q <= selected_phy;
    end
  end

  // Register the link state of every phy
  // It comes from the port units across the die and changes only while a
  // phy carries nothing, so the lookup uses it a cycle late, as the manager
  // does.
  logic [11:0] link_ready_q;
  logic [11:0] link_rate_q;

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      link_ready_q <= '0;
      link_rate_q <= '0;
    end else begin
      link_ready_q <= link_ready;
      link_rate_q <= link_rate;
    end
  end

  // Stage A
  logic [11:0]           attached_match;

  logic                  a_lookup_q;
  logic                  a_write_q;
  logic [ROUTE_WAYS-1:0] a_way_select_q;
  logic [7:0]            a_set_q;
  logic [63:0]           a_word_q;
  logic [3:0]            a_phy_q;
  logic [3:0]            a_source_port_q;
  logic [11:0]           a_attached_q;
  logic                  a_rate_valid_q;
  logic                  a_rate_3g_q;
  logic                  a_table_enable_q;

  // Compare attached addresses
  always_comb begin
    for (int phy = 0; phy < 12; phy++) begin
      attached_match[phy] = attached_valid[phy] & link_ready_q[phy] & (attached_address[phy] == e_word_q);
    end
  end

  // Register the lookup state
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      a_write_q <= 1'b0;
      a_phy_q <= '0;
      a_source_port_q <= '0;
      a_attached_q <= '0;
      a_rate_valid_q <= 1'b0;
      a_rate_3g_q <= 1'b0;
    end else begin
      a_write_q <= e_write_q;
      a_phy_q <= e_index_q;
      a_source_port_q <= port_map[e_index_q];
      a_attached_q <= attached_match;
      a_rate_valid_q <= e_rate_valid_q;
      a_rate_3g_q <= e_rate_3g_q;
    end
  end

  // Register the table address beside the macros
  // clk_fab keeps clocking the macros through a fabric reset, so their pins
  // must change only at clock edges. The enables clear synchronously, and
  // the set and word, like their sources in E, keep their values when the
  // reset is asserted. A write that the reset catches here still goes to its
  // own set and way, and one caught in E is cleared here an edge later.
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n_sync) begin
      a_lookup_q <= 1'b0;
      a_way_select_q <= '0;
      a_table_enable_q <= 1'b0;
    end else begin
      a_lookup_q <= e_lookup_q;
      for (int way = 0; way < ROUTE_WAYS; way++) begin
        a_way_select_q[way] <= e_write_q & (e_index_q == 4'(way));
      end
      a_table_enable_q <= route_enable;
    end
  end

  always_ff @(posedge clk_fab) begin
    a_set_q <= e_set_q;
    a_word_q <= e_word_q;
  end

  // Stage S
  logic [11:0] attached_first;
  logic [3:0]  attached_port;

  logic        s_lookup_q;
  logic        s_write_q;
  logic [55:0] s_tag_q;
  logic [3:0]  s_phy_q;
  logic [3:0]  s_source_port_q;
  logic        s_attached_hit_q;
  logic [3:0]  s_attached_port_q;
  logic        s_rate_valid_q;
  logic        s_rate_3g_q;
  logic        s_table_enable_q;
  logic        s_read_q;

  // Pick the port of the lowest attached match
  assign attached_first = a_attached_q & ~(a_attached_q - 12'd1);

  always_comb begin
    attached_port = '0;
    for (int phy = 0; phy < 12; phy++) begin
      attached_port |= {4{attached_first[phy]}} & port_map[phy];
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      s_lookup_q <= 1'b0;
      s_write_q <= 1'b0;
      s_tag_q <= '0;
      s_phy_q <= '0;
      s_source_port_q <= '0;
      s_attached_hit_q <= 1'b0;
      s_attached_port_q <= '0;
      s_rate_valid_q <= 1'b0;
      s_rate_3g_q <= 1'b0;
      s_table_enable_q <= 1'b0;
      s_read_q <= 1'b0;
    end else begin
      s_lookup_q <= a_lookup_q;
      s_write_q <= a_write_q;
      s_tag_q <= a_word_q[63:8];
      s_phy_q <= a_phy_q;
      s_source_port_q <= a_source_port_q;
      s_attached_hit_q <= |a_attached_q;
      s_attached_port_q <= attached_port;
      s_rate_valid_q <= a_rate_valid_q;
      s_rate_3g_q <= a_rate_3g_q;
      s_table_enable_q <= a_table_enable_q;
      s_read_q <= a_lookup_q & a_table_enable_q;
    end
  end

  // The macros latch the write in S
  assign table_write_done = s_write_q;

  // Stage R
  logic [15:0] port_ready;
  logic [15:0] port_rate_ok;
  logic [1:0]  attached_verdict;
  logic [1:0]  miss_verdict;

  logic        r_lookup_q;
  logic [3:0]  r_phy_q;
  logic [3:0]  r_source_port_q;
  logic        r_rate_3g_q;
  logic        r_table_enable_q;
  logic        r_attached_hit_q;
  logic [3:0]  r_attached_port_q;
  logic [1:0]  r_attached_verdict_q;
  logic [3:0]  r_miss_port_q;
  logic [1:0]  r_miss_verdict_q;
  logic [15:0] r_port_ready_q;
  logic [15:0] r_port_rate_ok_q;

  // Summarize each port for the checks in C
  always_comb begin
    for (int port = 0; port < 16; port++) begin
      port_ready[port] = 1'b0;
      port_rate_ok[port] = 1'b0;
      for (int phy = 0; phy < 12; phy++) begin
        if (port_map[phy] == 4'(port) && link_ready_q[phy]) begin
          port_ready[port] = 1'b1;
          if (link_rate_q[phy] || !s_rate_3g_q) begin
            port_rate_ok[port] = s_rate_valid_q;
          end
        end
      end
    end
  end

  // Decide the attached hit and the miss ahead of the table
  assign attached_verdict = check_port(s_attached_port_q == s_source_port_q,
                                       port_ready[s_attached_port_q],
                                       port_rate_ok[s_attached_port_q]);

  always_comb begin
    if (!subtractive_enable || subtractive_port == s_source_port_q) begin
      miss_verdict = ROUTE_NO_DESTINATION;
    end else begin
      miss_verdict = check_port(1'b0, port_ready[subtractive_port], port_rate_ok[subtractive_port]);
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      r_lookup_q <= 1'b0;
      r_phy_q <= '0;
      r_source_port_q <= '0;
      r_rate_3g_q <= 1'b0;
      r_table_enable_q <= 1'b0;
      r_attached_hit_q <= 1'b0;
      r_attached_port_q <= '0;
      r_attached_verdict_q <= ROUTE_OK;
      r_miss_port_q <= '0;
      r_miss_verdict_q <= ROUTE_OK;
      r_port_ready_q <= '0;
      r_port_rate_ok_q <= '0;
    end else begin
      r_lookup_q <= s_lookup_q;
      r_phy_q <= s_phy_q;
      r_source_port_q <= s_source_port_q;
      r_rate_3g_q <= s_rate_3g_q;
      r_table_enable_q <= s_table_enable_q;
      r_attached_hit_q <= s_attached_hit_q;
      r_attached_port_q <= s_attached_port_q;
      r_attached_verdict_q <= attached_verdict;
      r_miss_port_q <= subtractive_port;
      r_miss_verdict_q <= miss_verdict;
      r_port_ready_q <= port_ready;
      r_port_rate_ok_q <= port_rate_ok;
    end
  end

  // Ways
  logic [ROUTE_WAYS-1:0]      way_hit;
  logic [ROUTE_WAYS-1:0][3:0] way_port;

  for (genvar way = 0; way < ROUTE_WAYS; way++) begin : g_way
    ax_route_way u_way (
      .clk            (clk_fab),
      .rst_n          (fab_rst_n_sync),
      .test_mode      (test_mode),
      .enable         ((a_lookup_q & a_table_enable_q) | a_way_select_q[way]),
      .write          (a_way_select_q[way]),
      .set            (a_set_q),
      .write_data     (a_word_q),
      .read_done      (s_read_q),
      .tag            (s_tag_q),
      .compare_enable (r_table_enable_q),
      .hit            (way_hit[way]),
      .port           (way_port[way])
    );
  end

  // Stage C
  logic [ROUTE_WAYS-1:0]      way_first;
  logic [ROUTE_WAYS-1:0][1:0] way_verdict;
  logic [3:0]                 table_port;
  logic [1:0]                 table_verdict;
  logic [3:0]                 found_port;
  logic [1:0]                 found_verdict;

  // Check every way's port while the tags compare
  always_comb begin
    for (int way = 0; way < ROUTE_WAYS; way++) begin
      way_verdict[way] = check_port(way_port[way] == r_source_port_q,
                                    r_port_ready_q[way_port[way]],
                                    r_port_rate_ok_q[way_port[way]]);
    end
  end

  // Select the lowest hitting way
  assign way_first = way_hit & ~(way_hit - 1'b1);

  always_comb begin
    table_port = '0;
    table_verdict = '0;
    for (int way = 0; way < ROUTE_WAYS; way++) begin
      table_port |= {4{way_first[way]}} & way_port[way];
      table_verdict |= {2{way_first[way]}} & way_verdict[way];
    end
  end

  // Merge with the attached hit and the subtractive default
  always_comb begin
    if (r_attached_hit_q) begin
      found_port = r_attached_port_q;
      found_verdict = r_attached_verdict_q;
    end else if (|way_hit) begin
      found_port = table_port;
      found_verdict = table_verdict;
    end else begin
      found_port = r_miss_port_q;
      found_verdict = r_miss_verdict_q;
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      result_valid <= 1'b0;
      result_phy <= '0;
      result_verdict <= ROUTE_OK;
      result_port <= '0;
      result_rate_3g <= 1'b0;
    end else begin
      result_valid <= r_lookup_q;
      result_phy <= r_phy_q;
      result_verdict <= found_verdict;
      result_port <= found_port;
      result_rate_3g <= r_rate_3g_q;
    end
  end

endmodule
