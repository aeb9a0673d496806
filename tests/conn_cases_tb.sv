// Connection, route table and link state cases

`timescale 1ns/1ps

`define CASE_PHY_PORTS(N) \
    .phy``N``_rx_dword(rx_dword[N]), \
    .phy``N``_rx_valid(rx_valid[N]), \
    .phy``N``_rx_open(rx_open[N]), \
    .phy``N``_event(link_event[N]), \
    .phy``N``_link_ready(link_ready[N]), \
    .phy``N``_link_rate(link_rate[N]), \
    .phy``N``_bcast_in_valid(bcast_in_valid[N]), \
    .phy``N``_bcast_in_type(bcast_in_type[N]), \
    .phy``N``_tx_dword(tx_dword[N]), \
    .phy``N``_tx_valid(tx_valid[N]), \
    .phy``N``_tx_open(tx_open[N]), \
    .phy``N``_resp_valid(resp_valid[N]), \
    .phy``N``_resp(resp[N]), \
    .phy``N``_bcast_out_valid(bcast_out_valid[N]), \
    .phy``N``_bcast_out_type(bcast_out_type[N])

module conn_cases_tb;

  localparam int PHYS = 12;
  localparam int PPT_US = 2;

  // Responses
  localparam int ARB_WON = 1;
  localparam int ARB_LOST = 2;
  localparam int REJECT_NO_DESTINATION = 3;
  localparam int REJECT_BAD_DESTINATION = 4;
  localparam int REJECT_RATE = 5;
  localparam int REJECT_PATHWAY_BLOCKED = 6;
  localparam int BACKOFF_RETRY = 7;
  localparam int BACKOFF_REVERSE_PATH = 8;
  localparam int OPEN_ACCEPT = 9;
  localparam int OPEN_REJECT = 10;
  localparam int CLOSED = 11;
  localparam int ABORTED = 12;

  // Link events
  localparam logic [2:0] EVENT_ACCEPT = 3'd1;
  localparam logic [2:0] EVENT_REJECT = 3'd2;
  localparam logic [2:0] EVENT_CLOSE = 3'd3;
  localparam logic [2:0] EVENT_BREAK = 3'd4;

  // Registers
  localparam logic [11:0] REG_RATE = 12'h004;
  localparam logic [11:0] REG_RATE_STATUS = 12'h008;
  localparam logic [11:0] REG_TABLE_DATA_LO = 12'h100;
  localparam logic [11:0] REG_TABLE_DATA_HI = 12'h104;
  localparam logic [11:0] REG_TABLE_CMD = 12'h108;
  localparam logic [11:0] REG_ROUTE_CTRL = 12'h010;
  localparam logic [11:0] REG_PPT = 12'h014;
  localparam logic [11:0] REG_PORT_MAP = 12'h040;
  localparam logic [11:0] REG_ATTACHED_LO = 12'h080;
  localparam logic [11:0] REG_ATTACHED_HI = 12'h084;
  localparam logic [11:0] REG_ATTACHED_VALID = 12'h0E0;

  // SAS addresses, the host below every drive
  localparam logic [63:0] HOST_ADDRESS = 64'h5000_C500_1000_0005;
  localparam logic [63:0] DRIVE_BASE = 64'h5000_C500_2000_0010;

  // Link layer states as the link layer sees them
  localparam int OWN_NONE = 0;
  localparam int OWN_REQUESTED = 1;
  localparam int OWN_WON = 2;
  localparam int OWN_OPEN = 3;
  localparam int DEST_NONE = 0;
  localparam int DEST_OFFERED = 1;
  localparam int DEST_CONNECTED = 2;

  // Answers of a destination link layer
  localparam int ANSWER_ACCEPT = 0;
  localparam int ANSWER_REJECT = 1;
  localparam int ANSWER_HOLD = 2;

  // Clocks
  logic fab_a = 1'b0;
  logic fab_b = 1'b0;
  logic link_a = 1'b0;
  logic link_b = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #3.521 fab_a = ~fab_a;
  always #7.0425 fab_b = ~fab_b;
  initial begin
    #4.6;
    forever #6.6665 link_a = ~link_a;
  end
  always #13.3335 link_b = ~link_b;
  always #10.0 pclk = ~pclk;
  always #20.0 tck = ~tck;

  // Resets, test and APB
  logic fab_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;
  wire link_clk_out;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = 12'h0;
  logic [31:0] apb_wdata = 32'h0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  // Phys
  logic [32:0] rx_dword [PHYS];
  logic rx_valid [PHYS];
  logic rx_open [PHYS];
  logic [2:0] link_event [PHYS];
  logic link_ready [PHYS];
  logic link_rate [PHYS];
  logic bcast_in_valid [PHYS];
  logic [1:0] bcast_in_type [PHYS];
  wire [32:0] tx_dword [PHYS];
  wire tx_valid [PHYS];
  wire tx_open [PHYS];
  wire resp_valid [PHYS];
  wire [3:0] resp [PHYS];
  wire bcast_out_valid [PHYS];
  wire [1:0] bcast_out_type [PHYS];

  ammer_xbar dut (
    .fab_a(fab_a),
    .fab_b(fab_b),
    .link_a(link_a),
    .link_b(link_b),
    .pclk(pclk),
    .tck(tck),
    .link_clk_out(link_clk_out),
    .fab_rst_n(fab_rst_n),
    .link_rst_n(link_rst_n),
    .apb_rst_n(apb_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    `CASE_PHY_PORTS(0),
    `CASE_PHY_PORTS(1),
    `CASE_PHY_PORTS(2),
    `CASE_PHY_PORTS(3),
    `CASE_PHY_PORTS(4),
    `CASE_PHY_PORTS(5),
    `CASE_PHY_PORTS(6),
    `CASE_PHY_PORTS(7),
    `CASE_PHY_PORTS(8),
    `CASE_PHY_PORTS(9),
    `CASE_PHY_PORTS(10),
    `CASE_PHY_PORTS(11)
  );

  // One link cycle of input for one phy
  typedef struct packed {
    logic valid;
    logic open;
    logic [32:0] dword;
    logic [2:0] event_code;
  } item_t;

  // One request, from OPEN to its terminating response
  typedef struct {
    int made_cycle;
    int won_cycle;
    int accept_cycle;
    int end_cycle;
    int end_code;
    bit accepted;
    bit source_closed;
    bit dest_closed;
    bit broken;
    int received_by_source;
    int received_by_dest;
    int forwarded_phy;
    int forwarded_awt;
    int lost_by_source;
    int lost_by_dest;
  } request_t;

  // Inputs still to present, a ring per phy
  localparam int RING = 4096;

  item_t ring [PHYS][RING];
  int ring_head [PHYS];
  int ring_tail [PHYS];
  request_t requests [256];
  int next_serial = 1;

  // Link layer view of each phy
  int own_state [PHYS];
  int own_serial [PHYS];
  int dest_state [PHYS];
  int dest_serial [PHYS];
  int open_count [PHYS];
  logic [31:0] open_body [PHYS][7];
  int next_index_from_dest [PHYS];
  int next_index_from_source [PHYS];

  // Link layer behaviour, a plan per forwarded OPEN or the phy's default
  typedef struct {
    int answer;
    int delay;
    int dwords;
    bit close;
    int early;
    int accept_after;
  } plan_t;

  plan_t default_plan [PHYS];
  plan_t plans [PHYS][64];
  int plan_head [PHYS];
  int plan_tail [PHYS];
  int answer_pending [PHYS];
  int source_dwords [PHYS];
  int stream_after_won [PHYS];
  int presenting_index [PHYS];
  int presenting_serial [PHYS];
  int response_count [PHYS][16];
  int dest_closed_cycle [PHYS];

  // Pacing of 1.5 Gbps connections
  bit half_rate [PHYS];
  bit gap_due [PHYS];
  bit paced_by_clock [PHYS];
  int data_presented [PHYS];
  realtime last_rise = 0.0;

  int link_cycle = 0;
  bit tracing = 1'b0;
  bit sanity = 1'b0;
  bit aborts_allowed = 1'b0;
  int errors = 0;
  int case_errors = 0;
  string case_name = "";
  string first_error = "";
  bit running = 1'b0;
  int host_phys = 2;
  bit table_enable = 1'b0;

  event sampled;

  initial begin
    for (int p = 0; p < PHYS; p++) begin
      rx_dword[p] = '0;
      rx_valid[p] = 1'b0;
      rx_open[p] = 1'b0;
      link_event[p] = 3'd0;
      link_ready[p] = p < 10;
      link_rate[p] = 1'b1;
      bcast_in_valid[p] = 1'b0;
      bcast_in_type[p] = 2'd0;
    end
  end

  // Report
  function automatic void note(string message);
    $display("%9.3f us  %s: %s", $realtime / 1000.0, case_name, message);
    $fflush();
  endfunction

  function automatic void fail(string message);
    if (case_errors == 0) first_error = message;
    if (case_errors < 12) $display("%9.3f us  %s: ERROR %s", $realtime / 1000.0, case_name, message);
    case_errors++;
    errors++;
    $fflush();
  endfunction

  function automatic logic [63:0] drive_address(int phy);
    return DRIVE_BASE + 64'(phy) * 64'h100;
  endfunction

  function automatic logic [63:0] phy_address(int phy);
    return phy >= 8 ? HOST_ADDRESS : drive_address(phy);
  endfunction

  // Queue the inputs of one phy
  function automatic void push_item(int phy, logic valid, logic open, logic [32:0] dword, logic [2:0] code);
    item_t item;
    item.valid = valid;
    item.open = open;
    item.dword = dword;
    item.event_code = code;
    ring[phy][ring_tail[phy] % RING] = item;
    ring_tail[phy]++;
  endfunction

  function automatic void push_idle(int phy, int cycles);
    repeat (cycles) push_item(phy, 1'b0, 1'b0, 33'h0, 3'd0);
  endfunction

  function automatic void push_event(int phy, logic [2:0] code);
    push_item(phy, 1'b0, 1'b0, 33'h0, code);
  endfunction

  // Data dwords carry the serial of their request and a running index
  function automatic logic [32:0] data_word(int phy, int serial, int index);
    return {1'b0, 8'(phy), 8'(serial), 16'(index)};
  endfunction

  function automatic void push_data(int phy, int serial, int first, int count);
    for (int i = 0; i < count; i++) push_item(phy, 1'b1, 1'b0, data_word(phy, serial, first + i), 3'd0);
  endfunction

  // Present an OPEN address frame, serial and source phy in bytes 2 and 3
  // Rate 9h is 3.0 Gbps and 8h is 1.5 Gbps.
  function automatic int push_open(int phy, logic [63:0] destination, logic [3:0] rate = 4'h9,
                                   logic [15:0] awt = 16'h0000);
    int serial = next_serial++;
    logic [31:0] body [7];
    logic [63:0] source = phy_address(phy);
    if (next_serial > 255) next_serial = 1;
    body[0] = {8'h81, 4'h1, rate, 8'(phy), 8'(serial)};
    body[1] = destination[63:32];
    body[2] = destination[31:0];
    body[3] = source[63:32];
    body[4] = source[31:0];
    body[5] = {16'h0000, awt};
    body[6] = 32'h0;
    for (int d = 0; d < 7; d++) push_item(phy, 1'b1, 1'b1, {1'b0, body[d]}, 3'd0);
    requests[serial] = '{made_cycle: -1, won_cycle: -1, accept_cycle: -1, end_cycle: -1, end_code: 0, accepted: 1'b0,
                         source_closed: 1'b0, dest_closed: 1'b0, broken: 1'b0, received_by_source: 0,
                         received_by_dest: 0, forwarded_phy: -1, forwarded_awt: -1, lost_by_source: -1,
                         lost_by_dest: -1};
    return serial;
  endfunction

  function automatic plan_t make_plan(int answer, int delay = 3, int dwords = 4, bit close = 1'b1, int early = 0,
                                      int accept_after = 0);
    plan_t plan;
    plan.answer = answer;
    plan.delay = delay;
    plan.dwords = dwords;
    plan.close = close;
    plan.early = early;
    plan.accept_after = accept_after;
    return plan;
  endfunction

  function automatic void add_plan(int phy, plan_t plan);
    plans[phy][plan_tail[phy] % 64] = plan;
    plan_tail[phy]++;
  endfunction

  // Answer a forwarded OPEN as the destination
  // Early dwords go out from the first cycle after the delay, and the
  // ACCEPT comes accept_after cycles after the first of them, no earlier
  // than the last.
  function automatic void push_answer(int phy);
    int serial = dest_serial[phy];
    int span;
    plan_t plan = default_plan[phy];
    if (plan_head[phy] != plan_tail[phy]) begin
      plan = plans[phy][plan_head[phy] % 64];
      plan_head[phy]++;
    end
    push_idle(phy, plan.delay);
    if (plan.answer == ANSWER_ACCEPT) begin
      span = plan.accept_after + 1;
      if (span < plan.early) span = plan.early;
      if (plan.early == 0) span = 1;
      for (int c = 0; c < span; c++) begin
        logic [2:0] code = 3'd0;
        if (c == span - 1) code = EVENT_ACCEPT;
        if (c < plan.early) push_item(phy, 1'b1, 1'b0, data_word(phy, serial, c), code);
        else push_item(phy, 1'b0, 1'b0, 33'h0, code);
      end
      push_data(phy, serial, plan.early, plan.dwords);
      if (plan.close) push_event(phy, EVENT_CLOSE);
    end else if (plan.answer == ANSWER_REJECT) begin
      push_event(phy, EVENT_REJECT);
    end
  endfunction

  // Record what the driven inputs mean for the requests
  function automatic void presented(int phy, item_t item);
    int serial;
    if (item.valid && item.open && presenting_index[phy] == 6) begin
      serial = presenting_serial[phy];
      if (tracing) note($sformatf("phy %0d: request %0d made", phy, serial));
      requests[serial].made_cycle = link_cycle;
      own_state[phy] = OWN_REQUESTED;
      own_serial[phy] = serial;
    end
    if (tracing && item.event_code != 3'd0) note($sformatf("phy %0d: event %0d", phy, item.event_code));
    // Take the destination's first dword as its ACCEPT
    if ((item.event_code == EVENT_ACCEPT || item.valid && !item.open) && dest_state[phy] == DEST_OFFERED) begin
      requests[dest_serial[phy]].accepted = 1'b1;
      dest_state[phy] = DEST_CONNECTED;
    end
    if (item.event_code == EVENT_CLOSE) begin
      if (dest_state[phy] == DEST_CONNECTED) requests[dest_serial[phy]].dest_closed = 1'b1;
      else if (own_state[phy] == OWN_OPEN) requests[own_serial[phy]].source_closed = 1'b1;
    end
    if (item.event_code == EVENT_BREAK) begin
      if (dest_state[phy] != DEST_NONE) requests[dest_serial[phy]].broken = 1'b1;
      else if (own_state[phy] >= OWN_WON) requests[own_serial[phy]].broken = 1'b1;
    end
  endfunction

  // Drive one item per phy and link cycle
  // A phy that carries a 1.5 Gbps connection leaves a cycle out after each
  // dword while its link_rate is 1 or the link clock runs at 3.0 Gbps. The
  // first edge after the clock stopped is taken as 3.0 Gbps, which can only
  // add a gap. A phy with paced_by_clock set leaves the cycle out only at the
  // 3.0 Gbps clock, whatever its link_rate, as the mode alone decides there.
  always @(posedge link_clk_out) begin
    bit fast_clock;
    fast_clock = $realtime - last_rise < 20.0 || $realtime - last_rise > 40.0;
    last_rise = $realtime;
    #2.0;
    for (int p = 0; p < PHYS; p++) begin
      item_t item;
      item = '0;
      if (ring_head[p] != ring_tail[p]) begin
        item = ring[p][ring_head[p] % RING];
        if (gap_due[p] && (fast_clock || !paced_by_clock[p]) && item.valid && !item.open) item = '0;
        else ring_head[p]++;
      end
      gap_due[p] = half_rate[p] && (paced_by_clock[p] || link_rate[p] || fast_clock) && item.valid && !item.open;
      if (item.valid && !item.open) data_presented[p]++;
      if (item.valid && item.open) begin
        if (presenting_index[p] == 0) presenting_serial[p] = int'(item.dword[7:0]);
        presented(p, item);
        presenting_index[p] = (presenting_index[p] + 1) % 7;
      end else begin
        presenting_index[p] = 0;
        presented(p, item);
      end
      rx_valid[p] = item.valid;
      rx_open[p] = item.open;
      rx_dword[p] = item.dword;
      link_event[p] = item.event_code;
    end
  end

  // Follow the responses of one phy
  function automatic void take_response(int phy, int code);
    int serial;
    if (tracing) note($sformatf("phy %0d: response %0d", phy, code));
    response_count[phy][code]++;
    if (open_count[phy] != 0) begin
      fail($sformatf("phy %0d: response %0d after %0d dwords of a forwarded OPEN", phy, code, open_count[phy]));
      open_count[phy] = 0;
    end
    if (code == ABORTED) begin
      if (!aborts_allowed) fail($sformatf("phy %0d: ABORTED", phy));
      if (own_state[phy] != OWN_NONE) begin
        requests[own_serial[phy]].end_cycle = link_cycle;
        requests[own_serial[phy]].end_code = code;
      end
      own_state[phy] = OWN_NONE;
      own_serial[phy] = 0;
      dest_state[phy] = DEST_NONE;
      dest_serial[phy] = 0;
      answer_pending[phy] = 0;
      return;
    end
    if (code == CLOSED && dest_state[phy] != DEST_NONE) begin
      serial = dest_serial[phy];
      if (dest_state[phy] == DEST_CONNECTED && !requests[serial].broken
          && !(requests[serial].source_closed && requests[serial].dest_closed))
        fail($sformatf("phy %0d: CLOSED as destination of request %0d before its connection ended", phy, serial));
      dest_state[phy] = DEST_NONE;
      dest_serial[phy] = 0;
      dest_closed_cycle[phy] = link_cycle;
      answer_pending[phy] = 0;
      return;
    end
    if (own_state[phy] == OWN_NONE) begin
      fail($sformatf("phy %0d: response %0d with nothing open", phy, code));
      return;
    end
    serial = own_serial[phy];
    case (code)
      ARB_WON: begin
        if (own_state[phy] != OWN_REQUESTED) fail($sformatf("phy %0d: ARB_WON out of turn", phy));
        own_state[phy] = OWN_WON;
        requests[serial].won_cycle = link_cycle;
        next_index_from_dest[phy] = 0;
        if (stream_after_won[phy] > 0) begin
          push_idle(phy, 2);
          push_data(phy, serial, 0, stream_after_won[phy]);
        end
      end
      OPEN_ACCEPT: begin
        if (own_state[phy] != OWN_WON) fail($sformatf("phy %0d: OPEN_ACCEPT out of turn", phy));
        if (!requests[serial].accepted)
          fail($sformatf("phy %0d: OPEN_ACCEPT for request %0d, which its destination never accepted", phy, serial));
        own_state[phy] = OWN_OPEN;
        requests[serial].accept_cycle = link_cycle;
        if (source_dwords[phy] >= 0) begin
          push_data(phy, serial, stream_after_won[phy], source_dwords[phy]);
          push_event(phy, EVENT_CLOSE);
        end
      end
      CLOSED: begin
        if (own_state[phy] == OWN_OPEN && !requests[serial].broken
            && !(requests[serial].source_closed && requests[serial].dest_closed))
          fail($sformatf("phy %0d: CLOSED for request %0d before its connection ended", phy, serial));
        if (own_state[phy] == OWN_REQUESTED) fail($sformatf("phy %0d: CLOSED for a request that was never won", phy));
        own_state[phy] = OWN_NONE;
      end
      default: begin
        own_state[phy] = OWN_NONE;
      end
    endcase
    if (own_state[phy] == OWN_NONE) begin
      requests[serial].end_cycle = link_cycle;
      requests[serial].end_code = code;
      own_serial[phy] = 0;
      if (answer_pending[phy] && dest_state[phy] == DEST_OFFERED) begin
        answer_pending[phy] = 0;
        push_answer(phy);
      end
    end
  endfunction

  // Check one tx dword against the connection that the link layer has open
  function automatic void take_dword(int phy, logic open, logic [32:0] dword);
    int serial;
    int index;
    if (open) begin
      if (dest_state[phy] != DEST_NONE) fail($sformatf("phy %0d: forwarded OPEN while it is a destination", phy));
      if (open_count[phy] == 0 && dword[19:16] == 4'h9 && link_rate[phy] == 1'b0)
        fail($sformatf("phy %0d: 3.0 Gbps OPEN of phy %0d forwarded while link_rate is 0 (1.5 Gbps)", phy,
                       int'(dword[15:8])));
      open_body[phy][open_count[phy]] = dword[31:0];
      open_count[phy]++;
      if (open_count[phy] == 7) begin
        serial = int'(open_body[phy][0][7:0]);
        if (tracing) note($sformatf("phy %0d: forwarded OPEN of request %0d", phy, serial));
        open_count[phy] = 0;
        dest_state[phy] = DEST_OFFERED;
        dest_serial[phy] = serial;
        requests[serial].forwarded_phy = phy;
        requests[serial].forwarded_awt = int'(open_body[phy][5][15:0]);
        next_index_from_source[phy] = 0;
        if (own_state[phy] == OWN_REQUESTED) answer_pending[phy] = 1;
        else push_answer(phy);
      end
      return;
    end
    serial = int'(dword[23:16]);
    index = int'(dword[15:0]);
    if (dest_state[phy] != DEST_NONE) begin
      if (serial != dest_serial[phy]) begin
        fail($sformatf("phy %0d: dword %h of request %0d reached the destination of request %0d", phy, dword,
                       serial, dest_serial[phy]));
      end else if (index != next_index_from_source[phy]) begin
        fail($sformatf("phy %0d: dword %0d of request %0d, expected %0d", phy, index, serial,
                       next_index_from_source[phy]));
        if (index > next_index_from_source[phy] && requests[serial].lost_by_dest < 0)
          requests[serial].lost_by_dest = next_index_from_source[phy];
      end
      next_index_from_source[phy] = index + 1;
      requests[serial].received_by_dest++;
    end else if (own_state[phy] == OWN_OPEN) begin
      if (serial != own_serial[phy]) begin
        fail($sformatf("phy %0d: dword %h of request %0d reached the source of request %0d", phy, dword, serial,
                       own_serial[phy]));
      end else if (index != next_index_from_dest[phy]) begin
        fail($sformatf("phy %0d: dword %0d of request %0d, expected %0d", phy, index, serial,
                       next_index_from_dest[phy]));
        if (index > next_index_from_dest[phy] && requests[serial].lost_by_source < 0)
          requests[serial].lost_by_source = next_index_from_dest[phy];
      end
      next_index_from_dest[phy] = index + 1;
      requests[serial].received_by_source++;
    end else if (own_state[phy] == OWN_WON) begin
      fail($sformatf("phy %0d: dword %h reached the source of request %0d before OPEN_ACCEPT", phy, dword,
                     own_serial[phy]));
    end else begin
      fail($sformatf("phy %0d: dword %h with no connection open", phy, dword));
    end
  endfunction

  // Spacing of tx dwords on paced phys
  bit spacing_check [PHYS];
  bit tx_valid_before [PHYS];
  int spacing_faults [PHYS];
  string spacing_first = "";

  function automatic void check_spacing(int phy);
    string message;
    if (tx_valid[phy] && tx_valid_before[phy]) begin
      message = $sformatf("phy %0d: tx_valid in consecutive link cycles %0d and %0d after the change to 3.0 Gbps mode",
                          phy, link_cycle - 1, link_cycle);
      if (spacing_first == "") spacing_first = message;
      if (spacing_faults[phy] == 0) fail(message);
      spacing_faults[phy]++;
    end
    tx_valid_before[phy] = tx_valid[phy];
  endfunction

  // Sample the outputs one link cycle at a time
  always @(posedge link_clk_out) begin
    #1.0;
    link_cycle++;
    if (running) begin
      for (int p = 0; p < PHYS; p++) begin
        if (spacing_check[p]) check_spacing(p);
        if (resp_valid[p] && resp[p] == 4'(OPEN_ACCEPT) && tx_valid[p] && !tx_open[p]) begin
          take_response(p, OPEN_ACCEPT);
          take_dword(p, tx_open[p], tx_dword[p]);
        end else begin
          if (tx_valid[p]) take_dword(p, tx_open[p], tx_dword[p]);
          if (resp_valid[p]) take_response(p, int'(resp[p]));
        end
      end
    end
    -> sampled;
  end

  // Sample tx at every edge of link_clk_out
  // The samples are taken in the edge's own time step, ahead of the block's
  // output registers, so each one is the dword registered at the edge before.
  // A period under 20 ns is a 75 MHz edge, and a gap over 40 ns is a restart.
  bit edge_watch [PHYS];
  bit edge_valid_before [PHYS];
  logic [32:0] edge_dword_before [PHYS];
  int edge_faults [PHYS];
  int edge_taken [PHYS];
  int restart_taken [PHYS];
  logic [32:0] edge_dwords [PHYS][1024];
  string edge_history [PHYS];
  string edge_first = "";
  int edge_count = 0;
  int restart_edge = 0;
  realtime edge_last = 0.0;

  always @(posedge link_clk_out) begin
    realtime period;
    bit fast_edge, restart;
    period = $realtime - edge_last;
    edge_last = $realtime;
    fast_edge = period < 20.0;
    restart = period > 40.0;
    edge_count++;
    if (restart) restart_edge = edge_count;
    for (int p = 0; p < PHYS; p++) begin
      string message;
      if (!edge_watch[p]) continue;
      if (restart) restart_taken[p] = edge_taken[p];

      // Two dwords at consecutive 75 MHz edges
      if (fast_edge && tx_valid[p] && edge_valid_before[p]) begin
        message = $sformatf("phy %0d: tx_valid sampled high at edges %0d and %0d after the restart, dwords %h and %h",
                            p, edge_count - restart_edge, edge_count - restart_edge + 1, edge_dword_before[p],
                            tx_dword[p]);
        if (edge_first == "") edge_first = message;
        if (edge_faults[p] < 4) fail(message);
        edge_faults[p]++;
      end
      edge_valid_before[p] = tx_valid[p];
      edge_dword_before[p] = tx_dword[p];

      // Keep the data dwords and the last few samples
      if (tx_valid[p] && !tx_open[p]) begin
        if (edge_taken[p] < 1024) edge_dwords[p][edge_taken[p]] = tx_dword[p];
        edge_taken[p]++;
      end
      edge_history[p] = {edge_history[p], restart ? " " : "", tx_valid[p] ? "1" : "0"};
      if (edge_history[p].len() > 32) edge_history[p] = edge_history[p].substr(edge_history[p].len() - 32,
                                                                               edge_history[p].len() - 1);
    end
  end

  function automatic void watch_edges(int phy);
    edge_watch[phy] = 1'b1;
    edge_valid_before[phy] = 1'b0;
    edge_dword_before[phy] = '0;
    edge_faults[phy] = 0;
    edge_taken[phy] = 0;
    restart_taken[phy] = 0;
    edge_history[phy] = "";
  endfunction

  // APB access, slverr returned to the caller
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                            output bit slverr);
    int waits = 0;
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #1.0;
    apb_enable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_ready === 1'b1) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %h never ends", address));
        break;
      end
    end
    slverr = apb_slverr === 1'b1;
    rdata = apb_rdata;
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, data, rdata, slverr);
    if (slverr) fail($sformatf("APB write to %h ended with slverr", address));
  endtask

  // Repeat a write that a reset window refuses
  task automatic apb_write_retry(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr = 1'b1;
    for (int attempt = 0; attempt < 20 && slverr; attempt++) apb_access(1'b1, address, data, rdata, slverr);
    if (slverr) fail($sformatf("APB write to %h refused 20 times", address));
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(sampled);
  endtask

  // Program the port map, attached addresses and route control
  task automatic program_fabric();
    int last = 8 + host_phys;
    for (int p = 8; p < last; p++) apb_write_retry(REG_PORT_MAP + 12'(4 * p), 32'd8);
    for (int p = 0; p < last; p++) begin
      apb_write_retry(REG_ATTACHED_LO + 12'(8 * p), phy_address(p)[31:0]);
      apb_write_retry(REG_ATTACHED_HI + 12'(8 * p), phy_address(p)[63:32]);
    end
    apb_write_retry(REG_ATTACHED_VALID, (32'd1 << last) - 32'd1);
    apb_write_retry(REG_PPT, 32'(PPT_US));
    apb_write_retry(REG_ROUTE_CTRL, {24'h0, 4'd8, 2'b00, 1'b1, table_enable});
  endtask

  // Reset the block, bring up phys 0 to 7 and a host port of the given width
  task automatic start_case(string name, int hosts = 2, int skew_cycles = 0);
    int count;
    int first_cycle;
    case_name = sanity ? {name, " sanity"} : name;
    case_errors = 0;
    first_error = "";
    spacing_first = "";
    running = 1'b0;
    aborts_allowed = 1'b0;
    table_enable = 1'b0;
    host_phys = hosts;
    fab_rst_n = 1'b0;
    link_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    for (int p = 0; p < PHYS; p++) begin
      ring_head[p] = 0;
      ring_tail[p] = 0;
      own_state[p] = OWN_NONE;
      own_serial[p] = 0;
      dest_state[p] = DEST_NONE;
      dest_serial[p] = 0;
      open_count[p] = 0;
      presenting_index[p] = 0;
      default_plan[p] = make_plan(ANSWER_ACCEPT);
      plan_head[p] = 0;
      plan_tail[p] = 0;
      answer_pending[p] = 0;
      source_dwords[p] = 4;
      stream_after_won[p] = 0;
      dest_closed_cycle[p] = -1;
      half_rate[p] = 1'b0;
      gap_due[p] = 1'b0;
      paced_by_clock[p] = 1'b0;
      spacing_check[p] = 1'b0;
      edge_watch[p] = 1'b0;
      tx_valid_before[p] = 1'b0;
      spacing_faults[p] = 0;
      data_presented[p] = 0;
      link_ready[p] = p < 8 + hosts;
      link_rate[p] = 1'b1;
      for (int c = 0; c < 16; c++) response_count[p][c] = 0;
    end
    #200.3;
    first_cycle = link_cycle;
    fab_rst_n = 1'b1;
    #31.4;
    link_rst_n = 1'b1;
    #31.4;
    apb_rst_n = 1'b1;
    count = 0;
    for (int wait_ns = 0; wait_ns < 5000 && count < 20; wait_ns += 20) begin
      #20.0;
      count = link_cycle - first_cycle;
    end
    if (count < 20) fail("link_clk_out does not run after reset");
    program_fabric();
    wait_link(10 + skew_cycles);
    running = 1'b1;
    case_started = $realtime;
    note("programmed, starting");
  endtask

  // Switch the block to 1.5 Gbps or back
  task automatic set_rate(bit slow);
    logic [31:0] status;
    bit slverr;
    apb_write_reg(REG_RATE, {31'd0, slow});
    for (int poll = 0; poll < 200; poll++) begin
      apb_access(1'b0, REG_RATE_STATUS, 32'h0, status, slverr);
      if (!status[0] && status[2] == slow && status[3]) break;
    end
    if (status[0] || status[2] != slow || !status[3]) fail($sformatf("rate change never finished, status %h", status));
    wait_link(10);
    note(slow ? "running at 1.5 Gbps" : "running at 3.0 Gbps");
  endtask

  // Wait until every phy is idle as its link layer sees it
  function automatic bit all_idle();
    for (int p = 0; p < PHYS; p++)
      if (own_state[p] != OWN_NONE || dest_state[p] != DEST_NONE || ring_head[p] != ring_tail[p]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(real timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (!all_idle()) begin
      @(sampled);
      if ($realtime > limit) begin
        for (int p = 0; p < PHYS; p++)
          if (own_state[p] != OWN_NONE || dest_state[p] != DEST_NONE)
            fail($sformatf("phy %0d still busy after %0.0f us (own state %0d, destination state %0d)", p,
                           timeout_us, own_state[p], dest_state[p]));
        return;
      end
    end
  endtask

  task automatic wait_request_end(int serial, real timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (requests[serial].end_cycle < 0 && $realtime < limit) @(sampled);
  endtask

  // Give the verdict of one case
  task automatic end_case(string reason);
    wait_link(40);
    running = 1'b0;
    if (case_errors == 0) begin
      $display("PASS conn case %s", case_name);
    end else begin
      if (reason == "") reason = first_error;
      $display("FAIL conn case %s, %s (%0d errors)", case_name, reason, case_errors);
    end
    $fflush();
  endtask

  // Stop a case that hangs
  realtime case_started = 0.0;
  real case_limit_us = 1500.0;

  always begin
    #10000.0;
    if (running && $realtime - case_started > case_limit_us * 1000.0) begin
      $display("FAIL conn case %s, did not finish in %0.0f us", case_name, case_limit_us);
      $finish;
    end
  end

  function automatic string response_name(int code);
    case (code)
      0: return "nothing";
      ARB_WON: return "ARB_WON";
      ARB_LOST: return "ARB_LOST";
      REJECT_NO_DESTINATION: return "REJECT_NO_DESTINATION";
      REJECT_BAD_DESTINATION: return "REJECT_BAD_DESTINATION";
      REJECT_RATE: return "REJECT_RATE";
      REJECT_PATHWAY_BLOCKED: return "REJECT_PATHWAY_BLOCKED";
      BACKOFF_RETRY: return "BACKOFF_RETRY";
      BACKOFF_REVERSE_PATH: return "BACKOFF_REVERSE_PATH";
      OPEN_ACCEPT: return "OPEN_ACCEPT";
      OPEN_REJECT: return "OPEN_REJECT";
      CLOSED: return "CLOSED";
      ABORTED: return "ABORTED";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  // Destination dwords presented before its ACCEPT
  task automatic case_dest_before_accept();
    int serial, runs, lossy, errors_at_start, total, early_first, early_last;
    string reason = "";
    start_case("dest_before_accept");
    early_first = sanity ? 0 : 1;
    early_last = sanity ? 0 : 6;
    runs = 0;
    lossy = 0;
    for (int slow = 0; slow < 2; slow++) begin
      // Every phy reports 1.5 Gbps in 1.5 Gbps mode
      if (slow == 1) begin
        set_rate(1'b1);
        for (int p = 0; p < PHYS; p++) link_rate[p] = 1'b0;
      end
      for (int early = early_first; early <= early_last; early++) begin
        for (int after = early > 0 ? early - 1 : 0; after <= 12; after++) begin
          errors_at_start = case_errors;
          total = early + 20;
          add_plan(6, make_plan(ANSWER_ACCEPT, 1, 20, 1'b1, early, after));
          serial = push_open(3, drive_address(6), slow ? 4'h8 : 4'h9);
          wait_idle(40.0);
          runs++;
          if (requests[serial].received_by_source != total || requests[serial].accept_cycle < 0
              || case_errors != errors_at_start) begin
            lossy++;
            if (reason == "")
              reason = $sformatf("%s Gbps, %0d dwords before the ACCEPT, ACCEPT %0d cycles after the first: phy 3 received %0d of %0d dwords",
                                 slow ? "1.5" : "3.0", early, after, requests[serial].received_by_source, total);
            if (case_errors == errors_at_start) fail(reason);
          end
        end
      end
    end
    note($sformatf("%0d of %0d connections lost or reordered destination dwords", lossy, runs));
    if (lossy != 0) reason = $sformatf("%0d of %0d connections lost dwords, first at %s", lossy, runs, reason);
    end_case(reason);
  endtask

  // A waiting request whose destination port loses its only phy
  // Variant 0 keeps link_ready low, variant 1 brings the phy back at 1.5 Gbps.
  localparam real ANSWER_BOUND_US = 100.0;

  task automatic case_wait_port_down(int variant);
    int first, second, expected, terminating;
    realtime dropped_at;
    real waited_us;
    string reason = "";
    start_case(variant == 0 ? "wait_port_down" : "wait_port_down_rate");
    add_plan(5, make_plan(ANSWER_ACCEPT, 3, 0, 1'b0));
    source_dwords[6] = -1;
    first = push_open(6, drive_address(5));
    while (own_state[6] != OWN_OPEN) @(sampled);
    push_data(6, first, 0, 200);
    second = push_open(0, drive_address(5));
    while (requests[second].made_cycle < 0) @(sampled);
    wait_link(20);
    push_event(5, EVENT_CLOSE);
    while (ring_head[6] != ring_tail[6]) @(sampled);
    push_event(6, EVENT_CLOSE);
    while (response_count[5][CLOSED] == 0) @(sampled);
    wait_link(1);
    #1.0;
    dropped_at = $realtime;
    if (!sanity) begin
      link_ready[5] = 1'b0;
      note("phy 5 dropped link_ready in the cycle after its CLOSED");
      if (variant == 1) begin
        wait_link(20);
        #1.0;
        link_rate[5] = 1'b0;
        link_ready[5] = 1'b1;
        note("phy 5 back at 1.5 Gbps");
      end
    end
    if (sanity) begin
      expected = CLOSED;
      wait_request_end(second, ANSWER_BOUND_US);
    end else begin
      expected = variant == 0 ? REJECT_NO_DESTINATION : REJECT_RATE;
      wait_request_end(second, ANSWER_BOUND_US);
    end
    waited_us = ($realtime - dropped_at) / 1000.0;
    if (requests[second].end_cycle < 0) begin
      reason = $sformatf("drive 0 received no terminating response in %0.0f us after phy 5 went down", ANSWER_BOUND_US);
      fail(reason);
    end else begin
      note($sformatf("drive 0 received %s %0.2f us after drive 5's CLOSED", response_name(requests[second].end_code),
                     waited_us));
      if (requests[second].end_code != expected) begin
        reason = $sformatf("drive 0 received %s, expected %s", response_name(requests[second].end_code),
                           response_name(expected));
        fail(reason);
      end
      wait_idle(20.0);
      wait_link(400);
      terminating = 0;
      for (int code = ARB_LOST; code <= ABORTED; code++)
        if (code != OPEN_ACCEPT) terminating += response_count[0][code];
      if (terminating != 1) fail($sformatf("drive 0 received %0d terminating responses, expected one", terminating));
    end
    end_case(reason);
  endtask

  // A collision waits while the source streams
  task automatic case_collision_awt();
    int forwarded, own, runs, wrong, stream, awt_own, stream_count, awt_count, forwarded_awt;
    bit own_wins, own_won;
    string detail;
    int streams [4] = '{100, 300, 500, 700};
    int awts [3] = '{16'h03FD, 16'h03FE, 16'h03FF};
    string reason = "";
    start_case("collision_awt");
    runs = 0;
    wrong = 0;
    stream_count = sanity ? 2 : 4;
    awt_count = sanity ? 1 : 3;
    for (int s = 0; s < stream_count; s++) begin
      for (int a = 0; a < awt_count; a++) begin
        stream = streams[s];
        awt_own = awts[a];
        if (sanity) begin
          stream = s == 0 ? 0 : 300;
          awt_own = s == 0 ? 16'h03FD : 16'h0500;
        end
        plan_head[2] = plan_tail[2];
        add_plan(2, make_plan(ANSWER_HOLD, 0));
        stream_after_won[5] = stream;
        source_dwords[5] = 0;
        forwarded = push_open(5, drive_address(2), 4'h9, 16'h0400);
        while (dest_state[2] != DEST_OFFERED) @(sampled);
        wait_link(2);
        add_plan(2, make_plan(ANSWER_ACCEPT, 2, 4));
        answer_pending[2] = 1;
        own = push_open(2, drive_address(7), 4'h9, 16'(awt_own));
        wait_idle(60.0);
        runs++;
        forwarded_awt = requests[forwarded].forwarded_awt;
        own_wins = awt_own > forwarded_awt || awt_own == forwarded_awt && drive_address(2) > drive_address(5);
        own_won = requests[own].end_code != ARB_LOST;
        note($sformatf("stream of %0d dwords, i forwarded with AWT %h, k with AWT %h: phy 2 %s, source %s", stream,
                       16'(forwarded_awt), 16'(awt_own), response_name(requests[own].end_code == ARB_LOST ? ARB_LOST
                       : requests[own].won_cycle >= 0 ? ARB_WON : requests[own].end_code),
                       response_name(requests[forwarded].end_code)));
        detail = "";
        if (own_won && !own_wins)
          detail = $sformatf("k with AWT %h won against i forwarded with AWT %h after a stream of %0d dwords (source got %s)",
                             16'(awt_own), 16'(forwarded_awt), stream, response_name(requests[forwarded].end_code));
        else if (!own_won && own_wins)
          detail = $sformatf("k with AWT %h lost against i forwarded with AWT %h", 16'(awt_own), 16'(forwarded_awt));
        else if (own_wins && requests[forwarded].end_code != BACKOFF_RETRY)
          detail = $sformatf("k won but the source got %s", response_name(requests[forwarded].end_code));
        else if (!own_wins && requests[forwarded].accept_cycle < 0)
          detail = $sformatf("k lost but i was never accepted (source got %s)",
                             response_name(requests[forwarded].end_code));
        if (detail != "") begin
          wrong++;
          if (reason == "") reason = detail;
          fail(detail);
        end
        stream_after_won[5] = 0;
        wait_link(30 + runs);
      end
    end
    if (wrong != 0) reason = $sformatf("%0d of %0d collisions decided wrongly, first: %s", wrong, runs, reason);
    end_case(reason);
  endtask

  // Host phys at mixed rates free one after the other
  // Phys 8 and 11 run at 3.0 Gbps, 9 and 10 at 1.5 Gbps.
  task automatic case_mixed_rate_grant();
    int held [12];
    int fast, slow, runs, wrong, first_free, second_free, kept_errors;
    string kept_first = "";
    string reason = "";
    runs = 0;
    wrong = 0;
    kept_errors = 0;
    for (int gap = 1; gap <= 3; gap++) begin
      for (int skew = 0; skew < 4; skew++) begin
        start_case("mixed_rate_grant", 4, skew);
        link_rate[9] = 1'b0;
        link_rate[10] = 1'b0;
        wait_link(8);
        for (int h = 8; h < 12; h++) begin
          add_plan(h - 4, make_plan(ANSWER_ACCEPT, 2, 0, 1'b0));
          source_dwords[h] = -1;
          default_plan[h] = make_plan(ANSWER_ACCEPT, 2, 0);
          held[h] = push_open(h, drive_address(h - 4), h == 9 || h == 10 ? 4'h8 : 4'h9);
        end
        while (own_state[8] != OWN_OPEN || own_state[9] != OWN_OPEN || own_state[10] != OWN_OPEN
               || own_state[11] != OWN_OPEN) @(sampled);
        source_dwords[0] = 0;
        source_dwords[1] = 0;
        fast = push_open(0, HOST_ADDRESS, 4'h9, 16'h0200);
        slow = push_open(1, HOST_ADDRESS, 4'h8, 16'h0010);
        while (requests[fast].made_cycle < 0 || requests[slow].made_cycle < 0) @(sampled);
        wait_link(40);
        first_free = sanity ? 8 : 9;
        second_free = sanity ? 9 : 8;
        push_event(first_free, EVENT_CLOSE);
        push_event(first_free - 4, EVENT_CLOSE);
        wait_link(gap);
        push_event(second_free, EVENT_CLOSE);
        push_event(second_free - 4, EVENT_CLOSE);
        wait_request_end(fast, 40.0);
        wait_request_end(slow, 40.0);
        runs++;
        note($sformatf("phy %0d freed, phy %0d %0d cycles later: 3.0 Gbps OPEN on phy %0d, 1.5 Gbps OPEN on phy %0d",
                       first_free, second_free, gap, requests[fast].forwarded_phy, requests[slow].forwarded_phy));
        if (requests[fast].forwarded_phy != 8 || requests[slow].forwarded_phy != 9) begin
          string detail;
          detail = $sformatf("phy %0d freed %0d cycles before phy %0d: the 1.5 Gbps OPEN went out on phy %0d and the 3.0 Gbps OPEN on phy %0d, expected 9 and 8",
                             first_free, gap, second_free, requests[slow].forwarded_phy,
                             requests[fast].forwarded_phy);
          wrong++;
          if (reason == "") reason = detail;
          fail(detail);
        end
        if (requests[fast].end_code != CLOSED || requests[slow].end_code != CLOSED)
          fail($sformatf("the waiting requests ended with %s and %s, expected CLOSED", response_name(requests[fast].end_code),
                         response_name(requests[slow].end_code)));
        wait_link(20);
        running = 1'b0;
        if (kept_first == "") kept_first = first_error;
        kept_errors += case_errors;
      end
    end
    case_errors = kept_errors;
    first_error = kept_first;
    if (wrong != 0) reason = $sformatf("%0d of %0d runs, first: %s", wrong, runs, reason);
    end_case(reason);
  endtask

  // A BREAK of pathway i that arrives after the collision chose k
  task automatic case_collision_late_break();
    int forwarded, own, runs, broken_runs, wrong, last_delay;
    bit past_close;
    int quiet_delays = 0;
    string reason = "";
    string detail;
    start_case("collision_late_break");
    runs = 0;
    broken_runs = 0;
    wrong = 0;
    last_delay = sanity ? 1 : 40;
    for (int delay = 1; delay <= last_delay; delay++) begin
      past_close = 1'b1;
      for (int phase = 0; phase < 4; phase++) begin
        bit gave_break = 1'b0;
        plan_head[2] = plan_tail[2];
        add_plan(2, make_plan(ANSWER_HOLD, 0));
        source_dwords[1] = 0;
        source_dwords[2] = 4;
        forwarded = push_open(1, drive_address(2), 4'h9, 16'h0000);
        while (dest_state[2] != DEST_OFFERED) @(sampled);
        wait_link(2);
        own = push_open(2, drive_address(7), 4'h9, 16'h0100);
        while (requests[own].made_cycle < 0) @(sampled);
        if (!sanity) begin
          wait_link(delay);
          // Give BREAK only while the link layer still holds pathway i
          if (dest_closed_cycle[2] < requests[own].made_cycle || dest_closed_cycle[2] == link_cycle) begin
            push_event(2, EVENT_BREAK);
            gave_break = 1'b1;
            broken_runs++;
          end
        end
        wait_idle(30.0);
        runs++;
        detail = "";
        if (requests[own].forwarded_phy != 7)
          detail = $sformatf("BREAK %0d cycles after k: k's OPEN was never forwarded to phy 7 (phy 2 got %s)", delay,
                             response_name(requests[own].end_code));
        else if (requests[own].accept_cycle < 0 || requests[own].end_code != CLOSED)
          detail = $sformatf("BREAK %0d cycles after k: k's pathway ended with %s", delay,
                             response_name(requests[own].end_code));
        if (detail != "") begin
          wrong++;
          if (reason == "") reason = detail;
          fail(detail);
        end
        wait_link(20 + phase + delay % 3);
        if (sanity || gave_break) past_close = 1'b0;
      end
      if (past_close) quiet_delays++;
      if (quiet_delays == 2) break;
    end
    note($sformatf("%0d runs, %0d with a BREAK while pathway i was held, %0d lost k's pathway", runs, broken_runs,
                   wrong));
    if (reason != "" && wrong != 0) reason = $sformatf("%0d of %0d runs, first: %s", wrong, runs, reason);
    end_case(reason);
  endtask

  // Watch the control, address and data pins of every route table macro
  localparam int WAYS = 6;

  realtime macro_rise [WAYS];
  logic macro_enable [WAYS];
  logic macro_write [WAYS];
  bit pin_check = 1'b0;
  int pin_faults = 0;
  string pin_first = "";

  for (genvar w = 0; w < WAYS; w++) begin : g_probe
    wire macro_clk = dut.u_route.g_way[w].u_way.u_sram.u_macro.A_CLK;
    wire [138:0] pins = {dut.u_route.g_way[w].u_way.u_sram.u_macro.A_MEN,
                         dut.u_route.g_way[w].u_way.u_sram.u_macro.A_WEN,
                         dut.u_route.g_way[w].u_way.u_sram.u_macro.A_REN,
                         dut.u_route.g_way[w].u_way.u_sram.u_macro.A_ADDR,
                         dut.u_route.g_way[w].u_way.u_sram.u_macro.A_DIN,
                         dut.u_route.g_way[w].u_way.u_sram.u_macro.A_BM};

    assign macro_enable[w] = pins[138];
    assign macro_write[w] = pins[137];

    always @(posedge macro_clk) macro_rise[w] = $realtime;

    always @(pins) begin
      if (pin_check && $realtime - macro_rise[w] > 0.001) begin
        pin_faults++;
        if (pin_first == "")
          pin_first = $sformatf("way %0d: A_MEN %b A_WEN %b A_REN %b A_ADDR %h changed at %0.3f ns, %0.3f ns after the rising edge of A_CLK",
                                w, pins[138], pins[137], pins[136], pins[135:128], $realtime,
                                $realtime - macro_rise[w]);
        if (pin_faults <= 5)
          note($sformatf("way %0d: macro pins changed %0.3f ns after the rising edge of A_CLK, A_MEN %b A_WEN %b A_ADDR %h",
                         w, $realtime - macro_rise[w], pins[138], pins[137], pins[135:128]));
      end
    end
  end

  // Route table entries of the table case, unique per way and set
  function automatic logic [55:0] entry_tag(int way, int set);
    return {40'h50_00C5_0030, 8'(way), 8'(set)};
  endfunction

  function automatic int entry_port(int way, int set, bit renewed);
    return 1 + (way + set + (renewed ? 3 : 0)) % 7;
  endfunction

  function automatic logic [63:0] entry_word(int way, int set, bit renewed);
    return {3'b000, 4'(entry_port(way, set, renewed)), 1'b1, entry_tag(way, set)};
  endfunction

  task automatic write_entry(int way, int set, bit renewed);
    logic [63:0] word = entry_word(way, set, renewed);
    apb_write_retry(REG_TABLE_DATA_LO, word[31:0]);
    apb_write_retry(REG_TABLE_DATA_HI, word[63:32]);
    apb_write_retry(REG_TABLE_CMD, {20'h0, 4'(way), 8'(set)});
  endtask

  // Pulse fab_rst_n alone and set the fabric up again
  task automatic pulse_fabric_reset(real offset_ns, int way, bit on_write);
    int first_cycle;
    if (on_write) wait (macro_enable[way] === 1'b1 && macro_write[way] === 1'b1);
    else wait (macro_enable[way] === 1'b1 && macro_write[way] === 1'b0);
    if (offset_ns > 0.0) #(offset_ns);
    fab_rst_n = 1'b0;
    #57.0;
    fab_rst_n = 1'b1;
  endtask

  // Fabric resets while the route table is written and read
  localparam int TABLE_SET = 8'h5A;
  localparam int TABLE_WAY = 3;

  task automatic case_reset_sram_pins();
    int serial, expected, checked, altered, pulses;
    real offsets [5] = '{1.1, 2.3, 3.5, 4.7, 5.9};
    logic [31:0] rdata;
    bit slverr;
    string reason = "";
    start_case("reset_sram_pins");
    for (int p = 0; p < 8; p++) default_plan[p] = make_plan(ANSWER_REJECT, 1);
    table_enable = 1'b1;

    // Fill the sets below TABLE_SET in every way
    for (int set = 0; set < 256; set++)
      if ((set & ~TABLE_SET) == 0)
        for (int way = 0; way < WAYS; way++) write_entry(way, set, 1'b0);
    note("table written");

    // Cut table writes and lookups with fabric resets between clock edges
    pin_check = 1'b1;
    aborts_allowed = 1'b1;
    pulses = 0;
    for (int o = 0; o < 5; o++) begin
      real offset = sanity ? 0.0 : offsets[o];
      logic [63:0] word = entry_word(TABLE_WAY, TABLE_SET, o % 2 == 0);
      apb_write_retry(REG_TABLE_DATA_LO, word[31:0]);
      apb_write_retry(REG_TABLE_DATA_HI, word[63:32]);
      fork
        apb_access(1'b1, REG_TABLE_CMD, {20'h0, 4'(TABLE_WAY), 8'(TABLE_SET)}, rdata, slverr);
        pulse_fabric_reset(offset, TABLE_WAY, 1'b1);
      join
      pulses++;
      wait_link(12);
      program_fabric();
      wait_link(10);
      serial = push_open(0, {entry_tag(o, TABLE_SET & 8'h0F), 8'(TABLE_SET & 8'h0F)});
      pulse_fabric_reset(offset, 0, 1'b0);
      pulses++;
      wait_link(12);
      program_fabric();
      wait_idle(20.0);
      wait_link(10);
    end
    note($sformatf("%0d fabric resets, %0d off-edge changes of macro pins", pulses, pin_faults));
    pin_check = 1'b0;
    aborts_allowed = 1'b0;
    if (pin_faults != 0) begin
      reason = $sformatf("%0d macro pin changes between clock edges, first %s", pin_faults, pin_first);
      fail(reason);
    end

    // Read every entry back through lookups
    checked = 0;
    altered = 0;
    for (int set = 0; set < 256; set++) begin
      if ((set & ~TABLE_SET) != 0 || set == TABLE_SET) continue;
      for (int way = 0; way < WAYS; way++) begin
        expected = entry_port(way, set, 1'b0);
        serial = push_open(0, {entry_tag(way, set), 8'(set)});
        wait_request_end(serial, 10.0);
        wait_idle(10.0);
        checked++;
        if (requests[serial].forwarded_phy != expected) begin
          altered++;
          fail($sformatf("entry of way %0d, set %h: the OPEN went to phy %0d (%s), expected phy %0d", way, set,
                         requests[serial].forwarded_phy, response_name(requests[serial].end_code), expected));
        end
      end
    end
    note($sformatf("%0d entries read back through lookups, %0d altered", checked, altered));
    if (reason == "" && altered != 0) reason = $sformatf("%0d of %0d entries altered", altered, checked);
    end_case(reason);
  endtask

  // A host phy comes back at 1.5 Gbps while a 3.0 Gbps request waits
  task automatic case_link_state_cross();
    int held_8, held_11, held_10, waiting, runs, on_nine, trials;
    string reason = "";
    if (!$value$plusargs("trials=%d", trials)) trials = 1080;
    start_case("link_state_cross", 4);
    link_ready[9] = 1'b0;
    wait_link(8);
    add_plan(4, make_plan(ANSWER_ACCEPT, 2, 0, 1'b0));
    add_plan(7, make_plan(ANSWER_ACCEPT, 2, 0, 1'b0));
    source_dwords[8] = -1;
    source_dwords[11] = -1;
    held_8 = push_open(8, drive_address(4));
    held_11 = push_open(11, drive_address(7));
    while (own_state[8] != OWN_OPEN || own_state[11] != OWN_OPEN) @(sampled);
    default_plan[9] = make_plan(ANSWER_ACCEPT, 1, 0);
    default_plan[10] = make_plan(ANSWER_ACCEPT, 1, 0);
    source_dwords[0] = 0;
    source_dwords[10] = -1;
    runs = 0;
    on_nine = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int offset = 11 + trial % 9;
      add_plan(3, make_plan(ANSWER_ACCEPT, 1, 0, 1'b0));
      held_10 = push_open(10, drive_address(3));
      while (own_state[10] != OWN_OPEN) @(sampled);
      waiting = push_open(0, HOST_ADDRESS, 4'h9);
      while (requests[waiting].made_cycle < 0) @(sampled);
      wait_link(30);
      push_event(10, EVENT_CLOSE);
      push_event(3, EVENT_CLOSE);
      while (requests[held_10].end_cycle < 0) @(sampled);
      wait_link(offset);
      #1.0;
      link_rate[9] = 1'b0;
      link_ready[9] = 1'b1;
      wait_request_end(waiting, 20.0);
      wait_link(4);
      runs++;
      if (requests[waiting].forwarded_phy == 9) on_nine++;
      if (requests[waiting].end_code != CLOSED)
        fail($sformatf("trial %0d: the waiting request ended with %s", trial, response_name(requests[waiting].end_code)));
      while (own_state[9] != OWN_NONE || dest_state[9] != DEST_NONE || dest_state[10] != DEST_NONE) @(sampled);
      wait_link(40);
      #1.0;
      link_ready[9] = 1'b0;
      link_rate[9] = 1'b1;
      wait_link(10 + trial % 3);
      if (case_errors != 0 && reason == "")
        reason = $sformatf("trial %0d, phy 9 up %0d cycles after phy 10's CLOSED: %s", trial, offset, first_error);
      if (requests[waiting].forwarded_phy == 9) note($sformatf("trial %0d: phy 9 up %0d cycles after phy 10's CLOSED took the OPEN", trial, offset));
    end
    note($sformatf("%0d trials, %0d 3.0 Gbps OPENs forwarded on phy 9", runs, on_nine));
    end_case(reason);
  endtask

  // A 1.5 Gbps connection across a change to 1.5 Gbps
  // Variant 0 streams from drive 3 to drive 4 and back while the rate
  // changes. Variant 1 has drive 7 wait for drive 2 across the change and
  // streams once the request is granted.
  localparam int PACED_STREAM = 400;

  task automatic wait_link_restart();
    realtime last = $realtime;
    forever begin
      @(posedge link_clk_out);
      if ($realtime - last > 40.0) break;
      last = $realtime;
    end
  endtask

  // Name the first dword of one direction that never arrived
  function automatic string stream_loss(int receiver, int sender, int received, int lost, int before_restart);
    string after = "";
    if (lost < 0 && received == PACED_STREAM) return "";
    if (lost < 0 && received > PACED_STREAM)
      return $sformatf("phy %0d received %0d dwords of the %0d that phy %0d sent", receiver, received, PACED_STREAM,
                       sender);
    if (lost < 0) lost = received;
    if (before_restart >= 0 && lost >= before_restart)
      after = $sformatf(", %0d after the link clock restarted", lost - before_restart);
    return $sformatf("phy %0d received %0d of the %0d dwords that phy %0d sent, first lost dword %0d%s", receiver,
                     received, PACED_STREAM, sender, lost, after);
  endfunction

  task automatic case_rate_change_pacing(int variant);
    int serial, held, source, dest, source_before, dest_before;
    string to_source, to_dest;
    string reason = "";
    source = variant == 0 ? 3 : 7;
    dest = variant == 0 ? 4 : 2;
    source_before = -1;
    dest_before = -1;
    start_case(variant == 0 ? "rate_change_pacing" : "rate_change_pacing_wait");
    half_rate[source] = 1'b1;
    half_rate[dest] = 1'b1;
    source_dwords[source] = PACED_STREAM;

    if (variant == 0) begin
      // Open drive 4, a 1.5 Gbps link, and change the rate mid-stream
      link_rate[4] = 1'b0;
      wait_link(8);
      add_plan(4, make_plan(ANSWER_ACCEPT, 2, PACED_STREAM));
      serial = push_open(3, drive_address(4), 4'h8);
      while (own_state[3] != OWN_OPEN && requests[serial].end_cycle < 0) @(sampled);
      wait_link(40);
      if (!sanity) begin
        fork
          set_rate(1'b1);
          begin
            wait_link_restart();
            source_before = data_presented[3];
            dest_before = data_presented[4];
          end
        join
        note($sformatf("stream crossed the restart after phy 3 presented %0d and phy 4 %0d of %0d dwords",
                       source_before, dest_before, PACED_STREAM));
        if (source_before > PACED_STREAM - 50 || dest_before > PACED_STREAM - 50)
          fail("the streams were nearly over when the link clock restarted");
      end
    end else begin
      // Hold drive 2 in a connection from drive 5
      add_plan(2, make_plan(ANSWER_ACCEPT, 2, 0, 1'b0));
      source_dwords[5] = -1;
      held = push_open(5, drive_address(2));
      while (own_state[5] != OWN_OPEN && requests[held].end_cycle < 0) @(sampled);

      // Let drive 7 wait for drive 2 across the change
      add_plan(2, make_plan(ANSWER_ACCEPT, 2, PACED_STREAM));
      serial = push_open(7, drive_address(2), 4'h8);
      while (requests[serial].made_cycle < 0) @(sampled);
      wait_link(20);
      if (!sanity) set_rate(1'b1);
      if (requests[serial].forwarded_phy >= 0) fail("drive 7's OPEN was forwarded while drive 2 was busy");

      // Free drive 2, which comes back at 1.5 Gbps
      push_event(2, EVENT_CLOSE);
      push_event(5, EVENT_CLOSE);
      while (response_count[2][CLOSED] == 0) @(sampled);
      wait_link(1);
      #1.0;
      link_rate[2] = 1'b0;
      while (response_count[5][CLOSED] == 0) @(sampled);
      wait_link(1);
      #1.0;
      link_rate[5] = 1'b0;
      note("drive 2 idle at link_rate 0");
    end

    // Report 1.5 Gbps on every idle phy
    if (!sanity)
      for (int p = 0; p < PHYS; p++)
        if (own_state[p] == OWN_NONE && dest_state[p] == DEST_NONE && ring_head[p] == ring_tail[p]) link_rate[p] = 1'b0;

    wait_idle(100.0);
    note($sformatf("stream of %0d dwords each way: phy %0d received %0d, phy %0d received %0d, request ended with %s",
                   PACED_STREAM, source, requests[serial].received_by_source, dest, requests[serial].received_by_dest,
                   response_name(requests[serial].end_code)));
    if (requests[serial].accept_cycle < 0 || requests[serial].end_code != CLOSED) begin
      reason = $sformatf("drive %0d's request ended with %s", source, response_name(requests[serial].end_code));
      fail(reason);
    end else begin
      to_source = stream_loss(source, dest, requests[serial].received_by_source, requests[serial].lost_by_source,
                              dest_before);
      to_dest = stream_loss(dest, source, requests[serial].received_by_dest, requests[serial].lost_by_dest,
                            source_before);
      reason = to_source == "" ? to_dest : to_dest == "" ? to_source : {to_source, ", and ", to_dest};
      if (reason != "") fail(reason);
    end
    end_case(reason);
  endtask

  // A 1.5 Gbps connection on 3.0 Gbps phys across a change to 3.0 Gbps
  // Variant 0 starts in 3.0 Gbps mode and changes to 1.5 Gbps and back while
  // drive 4 and drive 1 stream. Variant 1 starts in 1.5 Gbps mode. Both phys
  // keep link_rate 1 throughout.
  task automatic case_rate_change_back(int variant);
    int serial, source_before, dest_before, slow_source, slow_dest;
    string to_source, to_dest, spacing;
    string reason = "";
    source_before = -1;
    dest_before = -1;
    start_case(variant == 0 ? "rate_change_back" : "rate_change_back_slow", 4);
    if (variant == 1) set_rate(1'b1);
    half_rate[1] = 1'b1;
    half_rate[4] = 1'b1;
    paced_by_clock[1] = 1'b1;
    paced_by_clock[4] = 1'b1;

    // Open drive 1 at 1.5 Gbps and stream both ways
    source_dwords[4] = PACED_STREAM;
    add_plan(1, make_plan(ANSWER_ACCEPT, 2, PACED_STREAM));
    serial = push_open(4, drive_address(1), 4'h8);
    while (own_state[4] != OWN_OPEN && requests[serial].end_cycle < 0) @(sampled);
    wait_link(40);

    // Go to 1.5 Gbps mode first in variant 0
    if (variant == 0 && !sanity) begin
      fork
        set_rate(1'b1);
        begin
          wait_link_restart();
          slow_source = data_presented[4];
          slow_dest = data_presented[1];
        end
      join
      note($sformatf("stream crossed the restart at 37.5 MHz after phy 4 presented %0d and phy 1 %0d of %0d dwords",
                     slow_source, slow_dest, PACED_STREAM));
      wait_link(100);
    end

    // Change to 3.0 Gbps and watch tx_valid from the first edge on
    if (!sanity) begin
      fork
        set_rate(1'b0);
        begin
          wait_link_restart();
          spacing_check[1] = 1'b1;
          spacing_check[4] = 1'b1;
          source_before = data_presented[4];
          dest_before = data_presented[1];
        end
      join
      note($sformatf("stream crossed the restart at 75 MHz after phy 4 presented %0d and phy 1 %0d of %0d dwords",
                     source_before, dest_before, PACED_STREAM));
      if (source_before > PACED_STREAM - 50 || dest_before > PACED_STREAM - 50)
        fail("the streams were nearly over when the link clock restarted at 75 MHz");
    end else if (variant == 0) begin
      spacing_check[1] = 1'b1;
      spacing_check[4] = 1'b1;
    end

    // Check spacing and loss once the pathway has ended
    wait_idle(100.0);
    spacing_check[1] = 1'b0;
    spacing_check[4] = 1'b0;
    note($sformatf("stream of %0d dwords each way: phy 4 received %0d, phy 1 received %0d, request ended with %s",
                   PACED_STREAM, requests[serial].received_by_source, requests[serial].received_by_dest,
                   response_name(requests[serial].end_code)));
    note($sformatf("tx_valid in consecutive link cycles at 3.0 Gbps: %0d times on phy 1, %0d on phy 4",
                   spacing_faults[1], spacing_faults[4]));
    if (requests[serial].accept_cycle < 0 || requests[serial].end_code != CLOSED) begin
      reason = $sformatf("drive 4's request ended with %s", response_name(requests[serial].end_code));
      fail(reason);
    end else begin
      to_source = stream_loss(4, 1, requests[serial].received_by_source, requests[serial].lost_by_source, dest_before);
      to_dest = stream_loss(1, 4, requests[serial].received_by_dest, requests[serial].lost_by_dest, source_before);
      reason = to_source == "" ? to_dest : to_dest == "" ? to_source : {to_source, ", and ", to_dest};
      if (reason != "") fail(reason);
    end
    if (spacing_faults[1] + spacing_faults[4] != 0) begin
      spacing = $sformatf("%0d consecutive tx dword pairs on phy 1 and %0d on phy 4, first %s", spacing_faults[1],
                          spacing_faults[4], spacing_first);
      reason = reason == "" ? spacing : {spacing, ", and ", reason};
    end
    end_case(reason);
  endtask

  // Compare the dwords that one phy took with the stream of the other
  function automatic string edge_sequence_fault(int receiver, int sender, int serial, int before_restart);
    string after = "";
    for (int i = 0; i < edge_taken[receiver] && i < PACED_STREAM && i < 1024; i++) begin
      if (edge_dwords[receiver][i] != data_word(sender, serial, i)) begin
        if (i >= before_restart) after = $sformatf(", %0d after the last restart", i - before_restart);
        return $sformatf("phy %0d took dword %h as dword %0d of phy %0d's stream, expected %h%s", receiver,
                         edge_dwords[receiver][i], i, sender, data_word(sender, serial, i), after);
      end
    end
    if (edge_taken[receiver] != PACED_STREAM)
      return $sformatf("phy %0d took %0d dwords of the %0d that phy %0d sent", receiver, edge_taken[receiver],
                       PACED_STREAM, sender);
    return "";
  endfunction

  // Change the rate under the stream and show the edges around the restart
  task automatic restart_under_stream(bit slow);
    string clock = slow ? "37.5 MHz" : "75 MHz";
    fork
      set_rate(slow);
      begin
        wait_link_restart();
        repeat (15) @(posedge link_clk_out);
        note($sformatf("stream crossed the restart at %s after phy 1 took %0d and phy 4 took %0d dwords", clock,
                       restart_taken[1], restart_taken[4]));
        note($sformatf("phy 1 tx_valid at 16 edges before and 15 after the restart: %s", edge_history[1]));
        note($sformatf("phy 4 tx_valid at 16 edges before and 15 after the restart: %s", edge_history[4]));
      end
    join
    if (restart_taken[1] > PACED_STREAM - 50 || restart_taken[4] > PACED_STREAM - 50)
      fail($sformatf("the streams were nearly over when the link clock restarted at %s", clock));
  endtask

  // Link layer view of a 1.5 Gbps connection on 3.0 Gbps phys across restarts
  // Variant 0 starts in 3.0 Gbps mode and changes to 1.5 Gbps and back while
  // drive 4 and drive 1 stream. Variant 1 starts in 1.5 Gbps mode and changes
  // to 3.0 Gbps. Both phys keep link_rate 1. The tx ports of phys 1 and 4
  // are sampled at every edge of link_clk_out, so the first and the second
  // edge after a restart at 75 MHz are checked as a pair like any other.
  task automatic case_rate_change_restart(int variant);
    int serial;
    string to_source, to_dest, spacing;
    string reason = "";
    start_case(variant == 0 ? "rate_change_restart" : "rate_change_restart_slow", 4);
    edge_first = "";
    if (variant == 1) set_rate(1'b1);
    half_rate[1] = 1'b1;
    half_rate[4] = 1'b1;
    paced_by_clock[1] = 1'b1;
    paced_by_clock[4] = 1'b1;
    watch_edges(1);
    watch_edges(4);

    // Open drive 1 at 1.5 Gbps and stream both ways
    source_dwords[4] = PACED_STREAM;
    add_plan(1, make_plan(ANSWER_ACCEPT, 2, PACED_STREAM));
    serial = push_open(4, drive_address(1), 4'h8);
    while (own_state[4] != OWN_OPEN && requests[serial].end_cycle < 0) @(sampled);
    wait_link(40);

    // Restart at 37.5 MHz first in variant 0, then at 75 MHz
    if (!sanity) begin
      if (variant == 0) begin
        restart_under_stream(1'b1);
        wait_link(100);
      end
      restart_under_stream(1'b0);
    end

    // Check spacing and order once the pathway has ended
    wait_idle(100.0);
    edge_watch[1] = 1'b0;
    edge_watch[4] = 1'b0;
    note($sformatf("stream of %0d dwords each way: phy 4 took %0d, phy 1 took %0d, request ended with %s",
                   PACED_STREAM, edge_taken[4], edge_taken[1], response_name(requests[serial].end_code)));
    note($sformatf("tx dword pairs at consecutive 75 MHz edges: %0d on phy 1, %0d on phy 4", edge_faults[1],
                   edge_faults[4]));
    if (requests[serial].accept_cycle < 0 || requests[serial].end_code != CLOSED) begin
      reason = $sformatf("drive 4's request ended with %s", response_name(requests[serial].end_code));
      fail(reason);
    end else begin
      to_source = edge_sequence_fault(4, 1, serial, restart_taken[4]);
      to_dest = edge_sequence_fault(1, 4, serial, restart_taken[1]);
      reason = to_source == "" ? to_dest : to_dest == "" ? to_source : {to_source, ", and ", to_dest};
      if (reason != "") fail(reason);
    end
    if (edge_faults[1] + edge_faults[4] != 0) begin
      spacing = $sformatf("%0d consecutive tx dword pairs on phy 1 and %0d on phy 4, first %s", edge_faults[1],
                          edge_faults[4], edge_first);
      reason = reason == "" ? spacing : {spacing, ", and ", reason};
    end
    end_case(reason);
  endtask

  // Run the cases named by +case=, or all of them
  initial begin
    string only;
    int ran = 0;
    if (!$value$plusargs("case=%s", only)) only = "all";
    tracing = $test$plusargs("trace");
    sanity = $test$plusargs("sanity");
`ifdef CONN_SYNC_SKEW
    if (only == "all" || only == "link_state_cross") begin
      case_limit_us = 20000.0;
      case_link_state_cross();
      ran++;
    end
`else
    if (only == "all" || only == "dest_before_accept") begin
      case_dest_before_accept();
      ran++;
    end
    if (only == "all" || only == "wait_port_down") begin
      case_wait_port_down(0);
      case_wait_port_down(1);
      ran++;
    end
    if (only == "all" || only == "collision_awt") begin
      case_collision_awt();
      ran++;
    end
    if (only == "all" || only == "mixed_rate_grant") begin
      case_mixed_rate_grant();
      ran++;
    end
    if (only == "all" || only == "collision_late_break") begin
      case_collision_late_break();
      ran++;
    end
    if (only == "all" || only == "reset_sram_pins") begin
      case_reset_sram_pins();
      ran++;
    end
    if (only == "all" || only == "rate_change_pacing") begin
      case_rate_change_pacing(0);
      case_rate_change_pacing(1);
      ran++;
    end
    if (only == "rate_change_pacing_wait") begin
      case_rate_change_pacing(1);
      ran++;
    end
    if (only == "all" || only == "rate_change_back") begin
      case_rate_change_back(0);
      case_rate_change_back(1);
      ran++;
    end
    if (only == "rate_change_back_slow") begin
      case_rate_change_back(1);
      ran++;
    end
    if (only == "all" || only == "rate_change_restart") begin
      case_rate_change_restart(0);
      case_rate_change_restart(1);
      ran++;
    end
    if (only == "rate_change_restart_slow") begin
      case_rate_change_restart(1);
      ran++;
    end
    if (only == "link_state_cross") begin
      note("this build keeps the RTL synchronizer, whose bits resolve together");
      case_limit_us = 20000.0;
      case_link_state_cross();
      ran++;
    end
`endif
    if (ran == 0) $display("FAIL conn case %s, no such case in this build", only);
    $finish;
  end

endmodule
