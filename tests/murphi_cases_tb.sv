// Connection protocol trace cases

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

module murphi_cases_tb;

  localparam int PHYS = 12;
  localparam int PPT_US = 2;

  // Responses
  localparam int ARB_WON = 1;
  localparam int ARB_LOST = 2;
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
  } plan_t;

  plan_t default_plan [PHYS];
  plan_t plans [PHYS][64];
  int plan_head [PHYS];
  int plan_tail [PHYS];
  int answer_pending [PHYS];
  int source_dwords [PHYS];
  bit stop_after_won [PHYS];
  int presenting_index [PHYS];
  int presenting_serial [PHYS];
  int response_count [PHYS][16];

  int link_cycle = 0;
  int same_cycle_accepts = 0;
  int early_dwords = 0;
  bit accept_order_checked = 1'b1;
  bit tracing = 1'b0;
  int errors = 0;
  int case_errors = 0;
  string case_name = "";
  bit running = 1'b0;

  event sampled;

  // Keep phys 10 and 11 down, so that the host port has two usable phys as in the models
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
    $display("%9.3f us  %s: ERROR %s", $realtime / 1000.0, case_name, message);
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
  function automatic int push_open(int phy, logic [63:0] destination, logic [7:0] blocked = 8'd0);
    int serial = next_serial++;
    logic [31:0] body [7];
    logic [63:0] source = phy_address(phy);
    body[0] = {8'h81, 8'h19, 8'(phy), 8'(serial)};
    body[1] = destination[63:32];
    body[2] = destination[31:0];
    body[3] = source[63:32];
    body[4] = source[31:0];
    body[5] = {8'h00, blocked, 16'h0000};
    body[6] = 32'h0;
    for (int d = 0; d < 7; d++) push_item(phy, 1'b1, 1'b1, {1'b0, body[d]}, 3'd0);
    requests[serial] = '{made_cycle: -1, won_cycle: -1, accept_cycle: -1, end_cycle: -1, end_code: 0, accepted: 1'b0,
                         source_closed: 1'b0, dest_closed: 1'b0, broken: 1'b0, received_by_source: 0,
                         received_by_dest: 0};
    return serial;
  endfunction

  function automatic plan_t make_plan(int answer, int delay = 3, int dwords = 4, bit close = 1'b1);
    plan_t plan;
    plan.answer = answer;
    plan.delay = delay;
    plan.dwords = dwords;
    plan.close = close;
    return plan;
  endfunction

  function automatic void add_plan(int phy, plan_t plan);
    plans[phy][plan_tail[phy] % 64] = plan;
    plan_tail[phy]++;
  endfunction

  // Answer a forwarded OPEN as the destination
  function automatic void push_answer(int phy);
    int serial = dest_serial[phy];
    plan_t plan = default_plan[phy];
    if (plan_head[phy] != plan_tail[phy]) begin
      plan = plans[phy][plan_head[phy] % 64];
      plan_head[phy]++;
    end
    push_idle(phy, plan.delay);
    if (plan.answer == ANSWER_ACCEPT) begin
      push_event(phy, EVENT_ACCEPT);
      push_data(phy, serial, 0, plan.dwords);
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
    if (item.event_code == EVENT_ACCEPT && dest_state[phy] == DEST_OFFERED) begin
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
  always @(posedge link_clk_out) begin
    #2.0;
    for (int p = 0; p < PHYS; p++) begin
      item_t item;
      if (ring_head[p] != ring_tail[p]) begin
        item = ring[p][ring_head[p] % RING];
        ring_head[p]++;
      end else begin
        item.valid = 1'b0;
        item.open = 1'b0;
        item.dword = 33'h0;
        item.event_code = 3'd0;
      end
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
    if (code == CLOSED && dest_state[phy] != DEST_NONE) begin
      serial = dest_serial[phy];
      if (dest_state[phy] == DEST_CONNECTED && !requests[serial].broken
          && !(requests[serial].source_closed && requests[serial].dest_closed))
        fail($sformatf("phy %0d: CLOSED as destination of request %0d before its connection ended", phy, serial));
      dest_state[phy] = DEST_NONE;
      dest_serial[phy] = 0;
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
        if (stop_after_won[phy]) begin
          push_idle(phy, 1);
          push_event(phy, EVENT_BREAK);
        end
      end
      OPEN_ACCEPT: begin
        if (own_state[phy] != OWN_WON) fail($sformatf("phy %0d: OPEN_ACCEPT out of turn", phy));
        if (!requests[serial].accepted)
          fail($sformatf("phy %0d: OPEN_ACCEPT for request %0d, which its destination never accepted", phy, serial));
        own_state[phy] = OWN_OPEN;
        requests[serial].accept_cycle = link_cycle;
        if (source_dwords[phy] >= 0) begin
          push_data(phy, serial, 0, source_dwords[phy]);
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
      ABORTED: fail($sformatf("phy %0d: ABORTED", phy));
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
      open_body[phy][open_count[phy]] = dword[31:0];
      open_count[phy]++;
      if (open_count[phy] == 7) begin
        if (tracing) note($sformatf("phy %0d: forwarded OPEN of request %0d", phy, int'(open_body[phy][0][7:0])));
        open_count[phy] = 0;
        dest_state[phy] = DEST_OFFERED;
        dest_serial[phy] = int'(open_body[phy][0][7:0]);
        next_index_from_source[phy] = 0;
        if (own_state[phy] == OWN_REQUESTED) answer_pending[phy] = 1;
        else push_answer(phy);
      end
      return;
    end
    serial = int'(dword[23:16]);
    index = int'(dword[15:0]);
    if (dest_state[phy] != DEST_NONE) begin
      if (serial != dest_serial[phy])
        fail($sformatf("phy %0d: dword %h of request %0d reached the destination of request %0d", phy, dword,
                       serial, dest_serial[phy]));
      else if (index != next_index_from_source[phy])
        fail($sformatf("phy %0d: dword %0d of request %0d, expected %0d", phy, index, serial,
                       next_index_from_source[phy]));
      next_index_from_source[phy] = index + 1;
      requests[serial].received_by_dest++;
    end else if (own_state[phy] == OWN_OPEN) begin
      if (serial != own_serial[phy])
        fail($sformatf("phy %0d: dword %h of request %0d reached the source of request %0d", phy, dword, serial,
                       own_serial[phy]));
      else if (index != next_index_from_dest[phy])
        fail($sformatf("phy %0d: dword %0d of request %0d, expected %0d", phy, index, serial,
                       next_index_from_dest[phy]));
      next_index_from_dest[phy] = index + 1;
      requests[serial].received_by_source++;
    end else if (own_state[phy] == OWN_WON && serial != own_serial[phy]) begin
      fail($sformatf("phy %0d: dword %h of request %0d reached the source of request %0d before OPEN_ACCEPT", phy,
                     dword, serial, own_serial[phy]));
    end else if (own_state[phy] == OWN_WON) begin
      if (accept_order_checked)
        fail($sformatf("phy %0d: dword %h reached the source of request %0d before OPEN_ACCEPT", phy, dword,
                       own_serial[phy]));
      else
        early_dwords++;
      if (index == next_index_from_dest[phy]) begin
        next_index_from_dest[phy] = index + 1;
        requests[serial].received_by_source++;
      end
    end else begin
      fail($sformatf("phy %0d: dword %h with no connection open", phy, dword));
    end
  endfunction

  // Sample the outputs one link cycle at a time
  always @(posedge link_clk_out) begin
    #1.0;
    link_cycle++;
    if (running) begin
      for (int p = 0; p < PHYS; p++) begin
        if (resp_valid[p] && resp[p] == 4'(OPEN_ACCEPT) && tx_valid[p] && !tx_open[p]) begin
          same_cycle_accepts++;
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

  // APB writes
  task automatic apb_write_reg(logic [11:0] address, logic [31:0] data);
    int waits = 0;
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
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
        fail($sformatf("APB write to %h never ends", address));
        break;
      end
    end
    if (apb_slverr === 1'b1) fail($sformatf("APB write to %h ended with slverr", address));
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(sampled);
  endtask

  // Reset the block and program a narrow port per drive and a host port on phys 8 and 9
  task automatic start_case(string name, int skew_cycles = 0);
    int count;
    int first_cycle;
    case_name = name;
    case_errors = 0;
    running = 1'b0;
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
      stop_after_won[p] = 1'b0;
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
    for (int p = 8; p < 10; p++) apb_write_reg(REG_PORT_MAP + 12'(4 * p), 32'd8);
    for (int p = 0; p < 10; p++) begin
      apb_write_reg(REG_ATTACHED_LO + 12'(8 * p), phy_address(p)[31:0]);
      apb_write_reg(REG_ATTACHED_HI + 12'(8 * p), phy_address(p)[63:32]);
    end
    apb_write_reg(REG_ATTACHED_VALID, 32'h3FF);
    apb_write_reg(REG_PPT, 32'(PPT_US));
    apb_write_reg(REG_ROUTE_CTRL, {24'h0, 4'd8, 2'b00, 1'b1, 1'b0});
    wait_link(10 + skew_cycles);
    running = 1'b1;
    case_started = $realtime;
    note("programmed, starting");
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
            fail($sformatf("phy %0d still busy (own state %0d, destination state %0d)", p, own_state[p],
                           dest_state[p]));
        return;
      end
    end
  endtask

  task automatic end_case();
    wait_link(40);
    running = 1'b0;
    if (case_errors == 0) $display("CASE %s PASS", case_name);
    else $display("CASE %s FAIL (%0d errors)", case_name, case_errors);
    $fflush();
  endtask

  // Stop a case that hangs
  realtime case_started = 0.0;

  always begin
    #10000.0;
    if (running && $realtime - case_started > 600000.0) begin
      fail("the case did not finish in 600 us");
      $display("FAIL murphi cases (%0d errors)", errors);
      $finish;
    end
  end

  function automatic int count_responses(int code);
    int total = 0;
    for (int p = 0; p < PHYS; p++) total += response_count[p][code];
    return total;
  endfunction

  // Check one pathway-blocked reject against the timeout
  function automatic void check_blocked(int serial, int expected_phy);
    real waited_us;
    if (requests[serial].end_code != REJECT_PATHWAY_BLOCKED) begin
      fail($sformatf("phy %0d: request %0d ended with %0d, expected REJECT_PATHWAY_BLOCKED", expected_phy, serial,
                     requests[serial].end_code));
      return;
    end
    waited_us = real'(requests[serial].end_cycle - requests[serial].made_cycle) * 13.333 / 1000.0;
    note($sformatf("phy %0d rejected for pathway blocked after %0.2f us", expected_phy, waited_us));
    if (waited_us < real'(PPT_US) - 1.05 || waited_us > real'(PPT_US) + 2.0)
      fail($sformatf("reject after %0.2f us, outside %0d us to %0d us", waited_us, PPT_US - 1, PPT_US + 2));
  endfunction

  // Drive 0 and drive 1 open each other in the same cycle
  task automatic case_mutual_wait();
    int to_drive_1, to_drive_0;
    start_case("mutual_wait");
    to_drive_1 = push_open(0, drive_address(1));
    to_drive_0 = push_open(1, drive_address(0));
    wait_idle(real'(PPT_US) + 4.0);
    if (count_responses(REJECT_PATHWAY_BLOCKED) != 1)
      fail($sformatf("%0d pathway blocked rejects, expected 1", count_responses(REJECT_PATHWAY_BLOCKED)));
    check_blocked(to_drive_1, 0);
    if (requests[to_drive_0].accept_cycle < 0) fail("drive 1's request was never accepted");
    else if (requests[to_drive_0].won_cycle < requests[to_drive_1].end_cycle)
      fail("drive 1's request won before drive 0's reject");
    end_case();
  endtask

  // Host phys 8 and 9 open drive 0 while drive 0 opens the host
  task automatic case_pipeline_mutual_wait();
    int from_8, from_9, from_0;
    start_case("pipeline_mutual_wait");
    from_8 = push_open(8, drive_address(0));
    from_9 = push_open(9, drive_address(0));
    from_0 = push_open(0, HOST_ADDRESS);
    wait_idle(3.0 * real'(PPT_US) + 6.0);
    if (count_responses(REJECT_PATHWAY_BLOCKED) != 1)
      fail($sformatf("%0d pathway blocked rejects, expected exactly one", count_responses(REJECT_PATHWAY_BLOCKED)));
    check_blocked(from_9, 9);
    if (requests[from_0].accept_cycle < 0) fail("drive 0's request was never accepted");
    if (requests[from_8].accept_cycle < 0) fail("phy 8's request was never accepted");
    end_case();
  endtask

  // A CLOSE or BREAK given after the pathway ended must not touch the next one
  task automatic case_stale_event(int late_code, bit at_arrival);
    int first, second;
    string name = "stale_event";
    if (late_code == EVENT_CLOSE) name = {name, "_close"};
    else name = {name, "_break"};
    if (at_arrival) name = {name, "_late"};
    else name = {name, "_early"};
    start_case(name);
    add_plan(0, make_plan(ANSWER_ACCEPT, 3, 0, 1'b0));
    add_plan(1, make_plan(ANSWER_ACCEPT, 2, 30));
    source_dwords[1] = -1;
    source_dwords[2] = 8;
    first = push_open(1, drive_address(0));
    wait_link(3);
    second = push_open(2, drive_address(1));
    while (own_state[1] != OWN_OPEN) @(sampled);
    wait_link(4);
    push_event(0, EVENT_BREAK);
    if (!at_arrival) begin
      push_idle(1, 2);
      push_event(1, 3'(late_code));
    end else begin
      while (response_count[1][CLOSED] == 0) @(sampled);
      push_event(1, 3'(late_code));
    end
    wait_idle(10.0);
    if (response_count[1][CLOSED] != 2)
      fail($sformatf("phy 1 received %0d CLOSED, expected 2 (one per pathway)", response_count[1][CLOSED]));
    if (requests[second].accept_cycle < 0) fail("phy 2's request to phy 1 was never accepted");
    if (requests[second].received_by_source != 30 || requests[second].received_by_dest != 8)
      fail($sformatf("phy 2's connection carried %0d and %0d dwords, expected 30 and 8",
                     requests[second].received_by_source, requests[second].received_by_dest));
    end_case();
  endtask

  // ACCEPT of an ended pathway must not answer the next OPEN on that phy
  task automatic case_stale_accept(int skew);
    int first, second;
    start_case($sformatf("stale_accept_%0d", skew), skew);
    add_plan(0, make_plan(ANSWER_HOLD, 0));
    add_plan(0, make_plan(ANSWER_HOLD, 0));
    stop_after_won[1] = 1'b1;
    first = push_open(1, drive_address(0));
    wait_link(4);
    second = push_open(8, drive_address(0));
    while (response_count[0][CLOSED] == 0) @(sampled);
    push_event(0, EVENT_ACCEPT);
    while (dest_state[0] != DEST_OFFERED) @(sampled);
    wait_link(100);
    add_plan(0, make_plan(ANSWER_REJECT, 0));
    push_answer(0);
    wait_idle(10.0);
    if (requests[second].end_code != OPEN_REJECT)
      fail($sformatf("phy 8's request ended with %0d, expected OPEN_REJECT", requests[second].end_code));
    end_case();
  endtask

  // Dwords given after a BREAK, up to the cycle in which CLOSED arrives, must reach no later pathway
  task automatic case_stale_dword(int skew);
    int first, second, index;
    start_case($sformatf("stale_dword_%0d", skew), skew);
    add_plan(0, make_plan(ANSWER_ACCEPT, 3, 0, 1'b0));
    add_plan(0, make_plan(ANSWER_ACCEPT, 3, 6));
    source_dwords[1] = -1;
    source_dwords[8] = 6;
    first = push_open(1, drive_address(0));
    wait_link(4);
    second = push_open(8, drive_address(0));
    while (own_state[1] != OWN_OPEN) @(sampled);
    wait_link(3);
    push_event(1, EVENT_BREAK);
    index = 0;
    wait_link(1);
    while (response_count[0][CLOSED] == 0) begin
      push_data(0, first, index++, 1);
      @(sampled);
    end
    push_data(0, first, index++, 1);
    note($sformatf("phy 0 gave %0d dwords after the BREAK", index));
    wait_idle(10.0);
    if (requests[second].received_by_source != 6 || requests[second].received_by_dest != 6)
      fail($sformatf("phy 8's connection carried %0d and %0d dwords, expected 6 each",
                     requests[second].received_by_source, requests[second].received_by_dest));
    end_case();
  endtask

  // A dword given in the cycle in which CLOSED reaches drive 0
  task automatic case_quiet_dword(int skew);
    int first, second;
    start_case($sformatf("quiet_dword_%0d", skew), skew);
    add_plan(8, make_plan(ANSWER_ACCEPT, 3, 0, 1'b0));
    add_plan(0, make_plan(ANSWER_ACCEPT, 3, 6));
    source_dwords[0] = -1;
    source_dwords[9] = 6;
    first = push_open(0, HOST_ADDRESS);
    wait_link(4);
    second = push_open(9, drive_address(0));
    while (own_state[0] != OWN_OPEN) @(sampled);
    wait_link(3);
    push_event(8, EVENT_BREAK);
    while (response_count[0][CLOSED] == 0) @(sampled);
    push_data(0, first, 0, 1);
    wait_idle(10.0);
    if (requests[second].received_by_source != 6 || requests[second].received_by_dest != 6)
      fail($sformatf("phy 9's connection carried %0d and %0d dwords, expected 6 each",
                     requests[second].received_by_source, requests[second].received_by_dest));
    end_case();
  endtask

  // ARB_LOST must follow the whole forwarded OPEN that caused it
  task automatic case_response_order();
    int forwarded, own, last_open_cycle, lost_rounds;
    start_case("response_order");
    lost_rounds = 0;
    for (int offset = 4; offset < 20; offset++) begin
      forwarded = push_open(1, drive_address(0));
      push_idle(0, offset);
      own = push_open(0, drive_address(2));
      last_open_cycle = -1;
      while (requests[own].end_cycle < 0 && requests[own].won_cycle < 0) begin
        @(sampled);
        if (tx_valid[0] && tx_open[0]) last_open_cycle = link_cycle;
      end
      if (requests[own].end_code == ARB_LOST) begin
        lost_rounds++;
        if (last_open_cycle < 0 || dest_state[0] != DEST_OFFERED)
          fail($sformatf("offset %0d: ARB_LOST before the forwarded OPEN had arrived (%0d of 7 dwords)", offset,
                         open_count[0]));
        else if (last_open_cycle >= link_cycle)
          fail($sformatf("offset %0d: ARB_LOST in the cycle of the last forwarded OPEN dword", offset));
      end
      wait_idle(10.0);
    end
    note($sformatf("%0d of 16 offsets met the forwarded OPEN and lost", lost_rounds));
    if (lost_rounds < 3) fail("too few collisions to judge the order");
    end_case();
  endtask

  // OPEN_ACCEPT must reach the source ahead of the destination's first dword
  task automatic case_accept_order();
    int serial, rounds;
    if (!$value$plusargs("accept_rounds=%d", rounds)) rounds = 32;
    start_case("accept_order");
    same_cycle_accepts = 0;
    for (int delay = 0; delay < rounds; delay++) begin
      add_plan(0, make_plan(ANSWER_ACCEPT, delay % 16, 40));
      serial = push_open(1, drive_address(0));
      wait_idle(10.0);
      if (requests[serial].received_by_source != 40)
        fail($sformatf("delay %0d: the source received %0d of 40 dwords", delay, requests[serial].received_by_source));
    end
    note($sformatf("%0d of %0d connections had their first dword in the cycle of OPEN_ACCEPT", same_cycle_accepts,
                   rounds));
    end_case();
  endtask

  // An OPEN accepted during the search must not be rejected
  task automatic case_stale_search();
    int held_open, waiting, accept_at, rejects;
    start_case("stale_search");
    rejects = 0;
    for (int step = 0; step < 36; step++) begin
      add_plan(8, make_plan(ANSWER_HOLD, 0));
      held_open = push_open(0, HOST_ADDRESS);
      while (dest_state[8] != DEST_OFFERED) @(sampled);
      waiting = push_open(9, drive_address(0));
      while (requests[waiting].made_cycle < 0) @(sampled);
      wait_link(PPT_US * 75 + 4 * step);
      accept_at = link_cycle;
      add_plan(8, make_plan(ANSWER_ACCEPT, 0));
      push_answer(8);
      wait_idle(12.0);
      if (requests[waiting].end_code == REJECT_PATHWAY_BLOCKED) begin
        rejects++;
        if (requests[waiting].end_cycle > accept_at + 12)
          fail($sformatf("step %0d: reject %0d link cycles after the ACCEPT was given", step,
                         requests[waiting].end_cycle - accept_at));
      end
    end
    note($sformatf("%0d of 36 steps rejected before the ACCEPT could count", rejects));
    end_case();
  endtask

  // Traffic elsewhere must not keep the search from finishing
  bit background = 1'b0;
  int pairs_running = 0;

  task automatic run_pair(int source, int target);
    int serial;
    pairs_running++;
    while (background) begin
      serial = push_open(source, drive_address(target));
      while (requests[serial].end_cycle < 0 || dest_state[target] != DEST_NONE) @(sampled);
      wait_link(1);
    end
    pairs_running--;
  endtask

  task automatic case_search_starvation();
    int held_open, waiting, deadline;
    start_case("search_starvation");
    default_plan[8] = make_plan(ANSWER_HOLD, 0);
    for (int p = 2; p < 8; p++) begin
      default_plan[p] = make_plan(ANSWER_ACCEPT, 1, 2);
      source_dwords[p] = 2;
    end
    held_open = push_open(0, HOST_ADDRESS);
    while (dest_state[8] != DEST_OFFERED) @(sampled);
    background = 1'b1;
    fork
      run_pair(2, 3);
      run_pair(4, 5);
      run_pair(6, 7);
    join_none
    waiting = push_open(9, drive_address(0));
    while (requests[waiting].made_cycle < 0) @(sampled);
    deadline = requests[waiting].made_cycle + (PPT_US + 4) * 75;
    while (requests[waiting].end_cycle < 0 && link_cycle < deadline) @(sampled);
    background = 1'b0;
    while (pairs_running != 0) @(sampled);
    if (requests[waiting].end_cycle < 0) fail("the blockage was never broken while other phys carried traffic");
    else check_blocked(waiting, 9);
    add_plan(8, make_plan(ANSWER_ACCEPT, 0));
    push_answer(8);
    wait_idle(12.0);
    end_case();
  endtask

  // Run the cases named by +case=, or all of them
  initial begin
    string only;
    int ran = 0;
    if (!$value$plusargs("case=%s", only)) only = "all";
    tracing = $test$plusargs("trace");
    if ($test$plusargs("no_accept_order")) begin
      accept_order_checked = 1'b0;
      $display("dwords ahead of OPEN_ACCEPT are counted, not failed");
    end
    if (only == "all" || only == "mutual_wait") begin
      case_mutual_wait();
      ran++;
    end
    if (only == "all" || only == "pipeline_mutual_wait") begin
      case_pipeline_mutual_wait();
      ran++;
    end
    if (only == "all" || only == "stale_event") begin
      case_stale_event(EVENT_CLOSE, 1'b0);
      case_stale_event(EVENT_CLOSE, 1'b1);
      case_stale_event(EVENT_BREAK, 1'b1);
      ran++;
    end
    if (only == "all" || only == "stale_accept") begin
      for (int skew = 0; skew < 4; skew++) case_stale_accept(skew);
      ran++;
    end
    if (only == "all" || only == "stale_dword") begin
      for (int skew = 0; skew < 4; skew++) case_stale_dword(skew);
      ran++;
    end
    if (only == "all" || only == "quiet_dword") begin
      for (int skew = 0; skew < 4; skew++) case_quiet_dword(skew);
      ran++;
    end
    if (only == "all" || only == "response_order") begin
      case_response_order();
      ran++;
    end
    if (only == "all" || only == "accept_order") begin
      case_accept_order();
      ran++;
    end
    if (only == "all" || only == "stale_search") begin
      case_stale_search();
      ran++;
    end
    if (only == "all" || only == "search_starvation") begin
      case_search_starvation();
      ran++;
    end
    if (ran == 0) fail($sformatf("no case is named %s", only));
    if (!accept_order_checked) $display("%0d dwords reached a source ahead of OPEN_ACCEPT", early_dwords);
    if (errors == 0) $display("PASS murphi cases");
    else $display("FAIL murphi cases (%0d errors)", errors);
    $finish;
  end

endmodule
