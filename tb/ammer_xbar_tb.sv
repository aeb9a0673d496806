// AMMER-XBAR top-level testbench

`define AX_PHY_PORTS(N) \
    .phy``N``_rx_dword(rx_dword_pin[N]), \
    .phy``N``_rx_valid(rx_valid_pin[N]), \
    .phy``N``_rx_open(rx_open_pin[N]), \
    .phy``N``_event(link_event_pin[N]), \
    .phy``N``_link_ready(link_ready_pin[N]), \
    .phy``N``_link_rate(link_rate_pin[N]), \
    .phy``N``_bcast_in_valid(bcast_in_valid_pin[N]), \
    .phy``N``_bcast_in_type(bcast_in_type_pin[N]), \
    .phy``N``_tx_dword(tx_dword[N]), \
    .phy``N``_tx_valid(tx_valid[N]), \
    .phy``N``_tx_open(tx_open[N]), \
    .phy``N``_resp_valid(resp_valid[N]), \
    .phy``N``_resp(resp[N]), \
    .phy``N``_bcast_out_valid(bcast_out_valid[N]), \
    .phy``N``_bcast_out_type(bcast_out_type[N])

module ammer_xbar_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PHYS = 12;
  localparam int WAYS = 6;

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
  localparam logic [2:0] EVENT_RESERVED = 3'd5;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RATE = 12'h004;
  localparam logic [11:0] REG_RATE_STATUS = 12'h008;
  localparam logic [11:0] REG_ROUTE_CTRL = 12'h010;
  localparam logic [11:0] REG_PPT = 12'h014;
  localparam logic [11:0] REG_PORT_MAP = 12'h040;
  localparam logic [11:0] REG_ATTACHED_LO = 12'h080;
  localparam logic [11:0] REG_ATTACHED_HI = 12'h084;
  localparam logic [11:0] REG_ATTACHED_VALID = 12'h0E0;
  localparam logic [11:0] REG_TABLE_DATA_LO = 12'h100;
  localparam logic [11:0] REG_TABLE_DATA_HI = 12'h104;
  localparam logic [11:0] REG_TABLE_CMD = 12'h108;
  localparam logic [31:0] ID_VALUE = 32'h4158_0001;

  // Clock periods in ns
  localparam real FAB_B_PERIOD = 14.085;
  localparam real LINK_A_PERIOD = 13.333;
  localparam real LINK_B_PERIOD = 26.667;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;

  // Expected endings of a request
  localparam int OUTCOME_FORWARD = 0;
  localparam int OUTCOME_REJECT = 1;
  localparam int OUTCOME_ARB_LOST = 2;
  localparam int OUTCOME_BACKOFF = 3;
  localparam int OUTCOME_DROP = 4;
  localparam int OUTCOME_DROP_OR_SERVE = 5;
  localparam int OUTCOME_ABORT = 6;
  localparam int OUTCOME_SILENT = 7;
  localparam int OUTCOME_BLOCKED_OR_FORWARD = 8;

  // Answers of a destination link layer
  localparam int ANSWER_ACCEPT = 0;
  localparam int ANSWER_REJECT = 1;
  localparam int ANSWER_BREAK = 2;
  localparam int ANSWER_HOLD = 3;

  // Endings of a connection
  localparam int END_CLOSE = 0;
  localparam int END_BREAK_SOURCE = 1;
  localparam int END_BREAK_DEST = 2;

  // A dword presented this many link cycles after a BREAK or REJECT is never delivered
  localparam int STOP_DISCARD_CYCLES = 3;

  // Request progress
  localparam int STATE_QUEUED = 0;
  localparam int STATE_PRESENTING = 1;
  localparam int STATE_WAITING = 2;
  localparam int STATE_WON = 3;
  localparam int STATE_OPEN = 4;
  localparam int STATE_DONE = 5;

  // SAS addresses of the shelf
  localparam logic [63:0] HOST_ADDRESS = 64'h5000_C500_1000_0005;
  localparam logic [63:0] DRIVE_BASE = 64'h5000_C500_2000_0010;
  localparam logic [63:0] DRIVE_STEP = 64'h0000_0001_0000_0111;
  localparam logic [63:0] CASCADE_ADDRESS = 64'h5000_C500_3000_0044;
  localparam logic [63:0] UNKNOWN_ADDRESS = 64'h5000_C500_7777_00A5;

  typedef struct packed {
    logic optional;
    logic stray;
    logic [31:0] cycle;
    logic [33:0] word;
  } entry_t;


  class Request;
    int id;
    int source;
    logic [63:0] destination;
    logic [63:0] source_address;
    logic [3:0] rate;
    logic [15:0] awt;
    logic [7:0] blocked_count;
    logic [7:0] byte0;
    logic [3:0] features;
    logic [15:0] tag;
    logic [7:0] byte20;
    logic [31:0] dword6;
    logic [31:0] body [7];

    int outcome;
    int code;
    int fallback_outcome;
    int fallback_code;
    int dest_port;
    int answer;
    int answer_delay;
    int source_dwords;
    int dest_dwords;
    int ending;
    int close_delay;
    int gap;
    int early_dwords;
    bit early_after_open;
    int stop_cycle;
    bit stray_dwords;
    bit allow_busy;
    int start_cycle;
    real window_low_us;
    real window_high_us;
    realtime end_after;
    realtime end_before;
    realtime unusable_at;

    int state;
    int index;
    realtime first_at;
    int first_edge;
    realtime made_at;
    int made_cycle;
    int won_cycle;
    realtime forwarded_at;
    int dest_phy;
    logic [15:0] forwarded_awt;
    bit forwarded;
    bit answered;
    int answer_cycle;
    bit accepted;
    bit rejected;
    bit broken;
    bit backoff_armed;
    bit dropped;
    bit aborting;
    int open_cycle;
    bit source_ended;
    bit dest_ended;
    int source_left;
    int dest_left;
    int source_wait;
    int dest_wait;
    int source_last;
    int dest_last;
    bit source_done;
    bit dest_done;
    realtime source_due;
    realtime dest_due;
    entry_t to_dest [$];
    entry_t to_source [$];

    function void push(bit towards_dest, logic [32:0] word, bit optional, int cycle, bit stray = 1'b0);
      entry_t entry;
      entry.optional = optional;
      entry.stray = stray;
      entry.cycle = 32'(cycle);
      entry.word = {1'b0, word};
      if (towards_dest) to_dest.push_back(entry);
      else to_source.push_back(entry);
    endfunction

    function void mark_optional(bit towards_dest, int from_cycle);
      entry_t entry;
      if (towards_dest) begin
        foreach (to_dest[i]) begin
          entry = to_dest[i];
          if (int'(entry.cycle) >= from_cycle) entry.optional = 1'b1;
          to_dest[i] = entry;
        end
      end else begin
        foreach (to_source[i]) begin
          entry = to_source[i];
          if (int'(entry.cycle) >= from_cycle) entry.optional = 1'b1;
          to_source[i] = entry;
        end
      end
    endfunction

    function int required(bit towards_dest);
      int count = 0;
      if (towards_dest) begin
        foreach (to_dest[i]) if (!to_dest[i].optional) count++;
      end else begin
        foreach (to_source[i]) if (!to_source[i].optional) count++;
      end
      return count;
    endfunction

    function new();
      id = 0;
      source = 0;
      destination = '0;
      source_address = '0;
      rate = '0;
      awt = '0;
      blocked_count = '0;
      byte0 = '0;
      features = '0;
      tag = '0;
      byte20 = '0;
      dword6 = '0;
      outcome = 0;
      code = 0;
      fallback_outcome = 0;
      fallback_code = 0;
      dest_port = -1;
      answer = 0;
      answer_delay = 0;
      source_dwords = 0;
      dest_dwords = 0;
      ending = 0;
      close_delay = 0;
      gap = 0;
      early_dwords = 0;
      early_after_open = 1'b0;
      stop_cycle = -1;
      stray_dwords = 1'b0;
      allow_busy = 1'b0;
      start_cycle = 0;
      window_low_us = 0.0;
      window_high_us = 0.0;
      end_after = 0.0;
      end_before = 0.0;
      unusable_at = 0.0;
      state = 0;
      index = 0;
      first_at = 0.0;
      made_at = 0.0;
      made_cycle = 0;
      won_cycle = 0;
      forwarded_at = 0.0;
      dest_phy = -1;
      forwarded_awt = '0;
      forwarded = 1'b0;
      answered = 1'b0;
      answer_cycle = 0;
      accepted = 1'b0;
      rejected = 1'b0;
      broken = 1'b0;
      backoff_armed = 1'b0;
      dropped = 1'b0;
      aborting = 1'b0;
      open_cycle = 0;
      source_ended = 1'b0;
      dest_ended = 1'b0;
      source_left = 0;
      dest_left = 0;
      source_wait = 0;
      dest_wait = 0;
      source_last = -10;
      dest_last = -10;
      source_done = 1'b0;
      dest_done = 1'b0;
      source_due = 0.0;
      dest_due = 0.0;
      foreach (body[d]) body[d] = 32'h0;
    endfunction
  endclass

  class Received;
    int phy;
    int kind;
    int cycle;
    int reasons;
    bit covered;

    function new();
      phy = 0;
      kind = 0;
      cycle = 0;
      reasons = 0;
      covered = 1'b0;
    endfunction
  endclass

  class Check;
    Request request;
    realtime due;

    function new();
      request = null;
      due = 0.0;
    endfunction
  endclass

  // Clocks
  real fab_a_period = 7.042;
  logic fab_a = 1'b0;
  logic fab_b = 1'b0;
  logic link_a = 1'b0;
  logic link_b = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  // Half periods alternate between their two nearest picoseconds, so every period is exact
  task automatic run_clock(ref logic clock, input real period, input real phase);
    real high = $floor(period * 500.0) / 1000.0;
    real low = period - high;
    #(phase);
    forever begin
      clock = 1'b1;
      #(high);
      clock = 1'b0;
      #(low);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", fab_a_period)) fab_a_period = 7.042;
    run_clock(fab_a, fab_a_period, 1.37);
  end

  initial run_clock(fab_b, FAB_B_PERIOD, 2.911);
  initial run_clock(link_a, LINK_A_PERIOD, 4.603);
  initial run_clock(link_b, LINK_B_PERIOD, 9.157);
  initial run_clock(pclk, PCLK_PERIOD, 6.29);
  initial run_clock(tck, TCK_PERIOD, 13.7);

  // Resets and test inputs
  logic fab_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic fab_rst_n_pin = 1'b0;
  logic link_rst_n_pin = 1'b0;
  logic apb_rst_n_pin = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;
  wire link_clk_out;

  // APB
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

  // Inputs as the block sees them
  // Only module processes write these. Verilator does not see a write from
  // inside a class method, so logic behind such a variable would not wake.
  logic [32:0] rx_dword_pin [PHYS];
  logic rx_valid_pin [PHYS];
  logic rx_open_pin [PHYS];
  logic [2:0] link_event_pin [PHYS];
  logic link_ready_pin [PHYS];
  logic link_rate_pin [PHYS];
  logic bcast_in_valid_pin [PHYS];
  logic [1:0] bcast_in_type_pin [PHYS];

  function automatic void drive_pins();
    for (int p = 0; p < PHYS; p++) begin
      rx_dword_pin[p] = rx_dword[p];
      rx_valid_pin[p] = rx_valid[p];
      rx_open_pin[p] = rx_open[p];
      link_event_pin[p] = link_event[p];
      link_ready_pin[p] = link_ready[p];
      link_rate_pin[p] = link_rate[p];
      bcast_in_valid_pin[p] = bcast_in_valid[p];
      bcast_in_type_pin[p] = bcast_in_type[p];
    end
  endfunction

  initial begin
    for (int p = 0; p < PHYS; p++) begin
      rx_dword[p] = '0;
      rx_valid[p] = 1'b0;
      rx_open[p] = 1'b0;
      link_event[p] = 3'd0;
      link_ready[p] = 1'b1;
      link_rate[p] = 1'b1;
      bcast_in_valid[p] = 1'b0;
      bcast_in_type[p] = 2'd0;
    end
    drive_pins();
  end

  // Follow the reset levels that the tests set
  initial begin
    forever begin
      fab_rst_n_pin = fab_rst_n;
      link_rst_n_pin = link_rst_n;
      apb_rst_n_pin = apb_rst_n;
      wait (fab_rst_n_pin !== fab_rst_n || link_rst_n_pin !== link_rst_n || apb_rst_n_pin !== apb_rst_n);
    end
  end

  ammer_xbar dut (
    .fab_a(fab_a),
    .fab_b(fab_b),
    .link_a(link_a),
    .link_b(link_b),
    .pclk(pclk),
    .tck(tck),
    .link_clk_out(link_clk_out),
    .fab_rst_n(fab_rst_n_pin),
    .link_rst_n(link_rst_n_pin),
    .apb_rst_n(apb_rst_n_pin),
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
    `AX_PHY_PORTS(0),
    `AX_PHY_PORTS(1),
    `AX_PHY_PORTS(2),
    `AX_PHY_PORTS(3),
    `AX_PHY_PORTS(4),
    `AX_PHY_PORTS(5),
    `AX_PHY_PORTS(6),
    `AX_PHY_PORTS(7),
    `AX_PHY_PORTS(8),
    `AX_PHY_PORTS(9),
    `AX_PHY_PORTS(10),
    `AX_PHY_PORTS(11)
  );

  // Run state
  string test_name = "workload";
  int errors = 0;
  bit checking = 1'b0;
  int link_cycle = 0;
  int link_rises = 0;
  realtime link_rise_at = 0.0;
  realtime link_fall_at = 0.0;
  realtime link_edge_at = 0.0;
  int link_reset_cycles = 0;
  bit slow_mode = 1'b0;
  real expected_link_period = 0.0;
  logic [63:0] prng_state = 64'h2545_F491_4F6C_DD1D;
  int next_id = 1;

  // Configuration as programmed
  int port_of [PHYS];
  logic [63:0] attached [PHYS];
  logic [11:0] attached_valid = 12'h0;
  bit route_enable = 1'b0;
  bit subtractive_enable = 1'b0;
  int subtractive_port = 0;
  int ppt_us = 7;
  logic [63:0] table_data = 64'h0;
  logic [63:0] table_model [int];
  logic [63:0] phy_address [PHYS];

  // Link layer models
  // Queues are kept flat, with the phy as a field, because Verilator 5.046
  // loses entries when a queue inside an unpacked array is changed in place.
  Request own [PHYS];
  Request held [PHYS];
  Request queued [$];
  Request active [$];
  Check checks [$];
  int open_count [PHYS];
  logic [31:0] open_body [PHYS][7];
  bit open_paced [PHYS];
  int idle_cycle [PHYS];
  realtime busy_until [PHYS];
  bit abort_expected [PHYS];
  realtime aborted_at [PHYS];
  bit last_tx_valid [PHYS];
  int noise_left [PHYS];
  logic [2:0] extra_event [PHYS];
  int bcast_request_phy [$];
  int bcast_request_type [$];
  int bcast_request_cycle [$];
  Received broadcasts [$];

  // Reset history
  realtime fab_assert_at = -1.0e9;
  realtime fab_release_at = -1.0e9;
  realtime link_assert_at = -1.0e9;
  realtime apb_release_at = -1.0e9;
  int release_rise = -1000;

  // Counts of what was checked
  longint dwords_checked = 0;
  int opens_checked = 0;
  int responses_checked [16];
  int broadcasts_checked = 0;
  int apb_checked = 0;
  int stray_presented = 0;
  int stray_delivered = 0;
  int after_stop_delivered [STOP_DISCARD_CYCLES];

  // Throughput window
  int measure_start = -1;
  int measure_cycles = 0;
  realtime measure_begin_at;
  realtime measure_end_at;
  longint ingress_dwords = 0;
  longint egress_dwords = 0;

  initial begin
    for (int code = 0; code < 16; code++) responses_checked[code] = 0;
    foreach (after_stop_delivered[n]) after_stop_delivered[n] = 0;
    for (int p = 0; p < PHYS; p++) begin
      own[p] = null;
      held[p] = null;
      open_count[p] = 0;
      open_paced[p] = 1'b0;
      idle_cycle[p] = 0;
      busy_until[p] = 0.0;
      abort_expected[p] = 1'b0;
      aborted_at[p] = -1.0e9;
      last_tx_valid[p] = 1'b0;
      noise_left[p] = 0;
      extra_event[p] = 3'd0;
      port_of[p] = p;
      attached[p] = 64'h0;
      phy_address[p] = (p >= 8) ? HOST_ADDRESS : DRIVE_BASE + DRIVE_STEP * p;
      for (int d = 0; d < 7; d++) open_body[p][d] = 32'h0;
    end
  end

  // Requests to the APB master, one at a time
  localparam int FABRIC_WAIT_LIMIT = 80;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = 12'h0;
  logic [31:0] apb_request_data = 32'h0;
  logic [31:0] apb_result_data = 32'h0;
  bit apb_result_error = 1'b0;
  int apb_result_waits = 0;
  bit apb_result_aborted = 1'b0;
  int apb_requested = 0;
  int apb_completed = 0;

  // Addresses reached through the route table
  localparam logic [63:0] TABLE_ADDRESS_33 = 64'h5000_C500_6000_0033;
  localparam logic [63:0] SET0_ADDRESS = 64'h5000_C500_6000_0000;
  localparam logic [63:0] HOST_SIDE_ADDRESS = 64'h5000_C500_6100_0033;
  localparam logic [63:0] ABSENT_PORT_ADDRESS = 64'h5000_C500_6300_0033;
  localparam logic [63:0] PHY7_ENTRY_ADDRESS = 64'h5000_C500_6200_0033;
  localparam logic [63:0] WAYS_ADDRESS = 64'h5000_C500_6400_005A;
  localparam logic [63:0] OTHER_TAG_ADDRESS = 64'h5000_C500_6500_005A;
  localparam logic [63:0] PERSIST_ADDRESS = 64'h5000_C500_6600_0044;
  localparam logic [63:0] CUT_ADDRESS = 64'h5000_C500_6700_0044;
  localparam logic [63:0] WAY3_ADDRESS = 64'h5000_C500_6800_0033;
  localparam logic [63:0] WAY4_ADDRESS = 64'h5000_C500_6900_0033;
  localparam logic [63:0] WAY5_ADDRESS = 64'h5000_C500_6A00_0033;
  localparam logic [63:0] NO_WAY_ADDRESS = 64'h5000_C500_6B00_0033;

  // Scoreboard, link layer models and tests
  // Every routine is a static method, because Verilator copies a plain
  // module task or function into each caller, and the tests make thousands
  // of calls.
  class Bench;
    // Reporting
    static function string now_text();
      return $sformatf("%9.3f us", $realtime / 1000.0);
    endfunction

    static function void note(string message);
      $display("[%s] %s: %s", now_text(), test_name, message);
    endfunction

    static function void fail(string message);
      errors++;
      $display("[%s] %s: ERROR %s", now_text(), test_name, message);
      if (errors == 3) begin
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    endfunction

    // Random words
    static function logic [31:0] random32();
      prng_state = prng_state ^ (prng_state << 13);
      prng_state = prng_state ^ (prng_state >> 7);
      prng_state = prng_state ^ (prng_state << 17);
      return prng_state[47:16];
    endfunction

    static function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    // A phy is not chosen for 32 fabric cycles after its pathway ends
    static function real quiet_ns();
      return 32.0 * (slow_mode ? FAB_B_PERIOD : fab_a_period);
    endfunction

    static function real link_period();
      return slow_mode ? LINK_B_PERIOD : LINK_A_PERIOD;
    endfunction

    static function logic [63:0] drive_address(int drive);
      return DRIVE_BASE + DRIVE_STEP * drive;
    endfunction

    static function string request_text(Request r);
      return $sformatf("request %0d (phy %0d to %h)", r.id, r.source, r.destination);
    endfunction

    // OPEN address frame body
    static function void build_body(Request r);
      r.body[0] = {r.byte0, r.features, r.rate, r.tag};
      r.body[1] = r.destination[63:32];
      r.body[2] = r.destination[31:0];
      r.body[3] = r.source_address[63:32];
      r.body[4] = r.source_address[31:0];
      r.body[5] = {r.byte20, r.blocked_count, r.awt};
      r.body[6] = r.dword6;
    endfunction

    // Route model
    static function bit phy_usable(int phy, int port, logic [3:0] rate);
      return port_of[phy] == port && link_ready[phy] && (rate != 4'h9 || link_rate[phy]);
    endfunction

    static function void predict_route(Request r);
      int port = -1;
      bit miss = 1'b0;
      int key;

      for (int n = 0; n < PHYS; n++)
        if (port < 0 && attached_valid[n] && link_ready[n] && attached[n] == r.destination) port = port_of[n];

      if (port < 0 && route_enable) begin
        for (int way = 0; way < WAYS && port < 0; way++) begin
          key = r.destination[7:0] * 16 + way;
          if (!table_model.exists(key)) begin
            fail($sformatf("bench looks up set %h way %0d, which it never wrote", r.destination[7:0], way));
            return;
          end
          if (table_model[key][56] && table_model[key][55:0] == r.destination[63:8]) port = table_model[key][60:57];
        end
      end

      if (port < 0 && subtractive_enable) begin
        port = subtractive_port;
        miss = 1'b1;
      end

      r.dest_port = port;
      r.outcome = OUTCOME_REJECT;
      if (port < 0 || (miss && port_of[r.source] == subtractive_port)) r.code = REJECT_NO_DESTINATION;
      else if (port == port_of[r.source]) r.code = REJECT_BAD_DESTINATION;
      else r.code = port_code(port, r.rate);
      if (r.code == 0) r.outcome = OUTCOME_FORWARD;
    endfunction

    // Rules 3 and 4, or 0 when the port has a ready phy at the rate
    static function int port_code(int port, logic [3:0] rate);
      bit any_ready = 1'b0;
      bit any_rate = 1'b0;
      for (int n = 0; n < PHYS; n++) begin
        if (port_of[n] == port && link_ready[n]) any_ready = 1'b1;
        if (port_of[n] == port && link_ready[n] && (rate == 4'h8 || link_rate[n])) any_rate = 1'b1;
      end
      if (!any_ready) return REJECT_NO_DESTINATION;
      if ((rate != 4'h8 && rate != 4'h9) || !any_rate) return REJECT_RATE;
      return 0;
    endfunction

    // Change the link state of a phy and judge every waiting request again
    // The block rejects 1 to 2 us after its port loses the last usable phy.
    // The bench allows 0.95 to 3 us from the change, because a microsecond
    // is 142 fabric cycles and the reject still has to cross to the link
    // clock. A port that is usable again within 0.9 us keeps its requests.
    static function void set_link(int phy, bit ready, bit rate_3g);
      Request r;
      int code;
      link_ready[phy] = ready;
      link_rate[phy] = rate_3g;
      foreach (active[i]) begin
        r = active[i];
        if (r.state != STATE_WAITING || r.forwarded || r.dest_port < 0) continue;
        code = port_code(r.dest_port, r.rate);
        if (r.outcome == OUTCOME_FORWARD && code != 0) begin
          r.outcome = OUTCOME_REJECT;
          r.code = code;
          r.unusable_at = $realtime;
          r.end_after = $realtime + 950.0;
          r.end_before = $realtime + 3000.0;
        end else if (r.outcome == OUTCOME_REJECT && r.unusable_at > 0.0) begin
          if (code != 0) begin
            r.code = code;
          end else if ($realtime - r.unusable_at < 900.0) begin
            r.outcome = OUTCOME_FORWARD;
            r.code = 0;
            r.unusable_at = 0.0;
            r.end_after = 0.0;
            r.end_before = 0.0;
          end else begin
            fail($sformatf("%s: port %0d usable again after %0.2f us, which the bench cannot judge", request_text(r),
                           r.dest_port, ($realtime - r.unusable_at) / 1000.0));
          end
        end
      end
    endfunction

    static function Request new_request(int source, logic [63:0] destination, logic [3:0] rate = 4'h9,
                                           logic [15:0] awt = 16'h0);
      Request r = new();
      r.id = next_id++;
      r.source = source;
      r.destination = destination;
      r.source_address = phy_address[source];
      r.rate = rate;
      r.awt = awt;
      r.blocked_count = 8'h0;
      r.byte0 = {source >= 8, 3'd1, 4'h1};
      r.features = 4'h0;
      r.tag = 16'(r.id);
      r.byte20 = 8'h0;
      r.dword6 = 32'h0;
      r.answer = ANSWER_ACCEPT;
      r.answer_delay = 3;
      r.source_dwords = 16;
      r.dest_dwords = 16;
      r.ending = END_CLOSE;
      r.close_delay = 0;
      r.gap = 10;
      r.early_dwords = 0;
      r.state = STATE_QUEUED;
      build_body(r);
      predict_route(r);
      return r;
    endfunction

    static function bit forwards(Request r);
      return r.outcome == OUTCOME_FORWARD || r.outcome == OUTCOME_BACKOFF || r.outcome == OUTCOME_BLOCKED_OR_FORWARD
          || (r.outcome == OUTCOME_DROP_OR_SERVE && r.fallback_outcome == OUTCOME_FORWARD);
    endfunction

    static function bit paced_phy(int phy, logic [3:0] rate);
      return rate == 4'h8 && !slow_mode && link_rate[phy];
    endfunction

    static function int state_of(Request r);
      if (r == null) return -1;
      return r.state;
    endfunction

    static function bit phy_busy(int phy);
      return own[phy] != null || held[phy] != null || open_count[phy] != 0;
    endfunction

    // Arbitration wait time bounds
    static function void awt_range(Request r, realtime at, output int low, output int high);
      real waited = (at - r.made_at) / 1000.0;
      int below = (waited > 0.6) ? int'($floor(waited - 0.6)) : 0;
      int above = int'($ceil(waited)) + 1;
      low = int'(r.awt) + below;
      high = int'(r.awt) + above;
      if (low > 16'h7FFF) low = 16'h7FFF;
      if (high > 16'h7FFF) high = 16'h7FFF;
    endfunction

    // Return 1 when a is certainly ahead of b, -1 when b is, 0 when the bench cannot tell
    static function int priority_order(Request a, Request b, realtime at);
      int a_low, a_high, b_low, b_high;
      Request lower, upper;
      awt_range(a, at, a_low, a_high);
      awt_range(b, at, b_low, b_high);
      if (a_low > b_high) return 1;
      if (b_low > a_high) return -1;
      if (a_low == a_high && b_low == b_high && a_low == b_low) begin
        if (a.source_address != b.source_address) return (a.source_address > b.source_address) ? 1 : -1;
        return (a.source < b.source) ? 1 : -1;
      end
      if (a.made_cycle == b.made_cycle && a.awt == b.awt) begin
        lower = (a.source < b.source) ? a : b;
        upper = (a.source < b.source) ? b : a;
        if (lower.source_address >= upper.source_address) return (lower == a) ? 1 : -1;
      end
      return 0;
    endfunction

    // Request endings
    static function void end_source(Request r);
      r.state = STATE_DONE;
      r.source_done = 1'b1;
      r.source_due = 0.0;
      if (!r.forwarded) r.dest_done = 1'b1;
      if (own[r.source] == r) begin
        own[r.source] = null;
        idle_cycle[r.source] = link_cycle;
      end
    endfunction

    static function void end_dest(Request r);
      r.dest_done = 1'b1;
      r.dest_due = 0.0;
      if (r.dest_phy >= 0 && held[r.dest_phy] == r) begin
        held[r.dest_phy] = null;
        idle_cycle[r.dest_phy] = link_cycle;
      end
    endfunction

    static function bit dest_may_close(Request r);
      return (r.source_ended && r.dest_ended) || r.broken || r.rejected || r.backoff_armed;
    endfunction

    // Forwarded OPEN seen on a phy
    static function void identify_open(int phy);
      Request r = null;
      int low, high;
      Check check;
      Request candidate;
      Request mine;
      bit same;
      logic [31:0] mask;

      foreach (active[i]) begin
        candidate = active[i];
        same = 1'b1;
        if (candidate.forwarded || !(candidate.state == STATE_WAITING || candidate.state == STATE_WON)) continue;
        for (int d = 0; d < 7; d++) begin
          mask = (d == 5) ? 32'hFFFF_0000 : 32'hFFFF_FFFF;
          if ((open_body[phy][d] & mask) != (candidate.body[d] & mask)) same = 1'b0;
        end
        if (same) begin
          r = candidate;
          break;
        end
      end

      if (r == null) begin
        fail($sformatf("phy %0d: forwarded OPEN %h %h %h %h %h %h %h matches no waiting request", phy,
                       open_body[phy][0], open_body[phy][1], open_body[phy][2], open_body[phy][3],
                       open_body[phy][4], open_body[phy][5], open_body[phy][6]));
        return;
      end

      // Fail an OPEN forwarded to a phy whose own request waits, but allow
      // for a request made while the grant was already on its way
      mine = own[phy];
      if (mine != null && mine.state == STATE_WAITING && mine.made_at < $realtime - 20.0 * link_period()
          && !(mine.outcome inside {OUTCOME_DROP, OUTCOME_DROP_OR_SERVE, OUTCOME_ABORT, OUTCOME_SILENT}))
        fail($sformatf("phy %0d: forwarded OPEN while %s waits", phy, request_text(mine)));

      opens_checked++;
      r.forwarded = 1'b1;
      r.forwarded_at = $realtime;
      r.dest_phy = phy;
      r.forwarded_awt = open_body[phy][5][15:0];
      r.answer_cycle = link_cycle + r.answer_delay;
      held[phy] = r;

      if (!forwards(r)) fail($sformatf("%s was forwarded on phy %0d, expected response %0d", request_text(r), phy, r.code));
      if (!phy_usable(phy, r.dest_port, r.rate))
        fail($sformatf("%s forwarded on phy %0d (port %0d, ready %0d, rate %0d), expected port %0d", request_text(r),
                       phy, port_of[phy], link_ready[phy], link_rate[phy], r.dest_port));
      awt_range(r, $realtime, low, high);
      if (int'(r.forwarded_awt) < low || int'(r.forwarded_awt) > high)
        fail($sformatf("%s forwarded with AWT %h after %0.2f us, sent %h, expected %h to %h", request_text(r),
                       r.forwarded_awt, ($realtime - r.made_at) / 1000.0, r.awt, low, high));

      check = new();
      check.request = r;
      check.due = $realtime + 100.0;
      checks.push_back(check);
    endfunction

    // Lowest idle phy and arbitration order, judged a little after the forward
    static function void judge_forward(Request r);
      realtime decided_at = r.forwarded_at - 150.0;
      Request other;
      if (r.state == STATE_DONE && r.outcome == OUTCOME_ABORT) return;

      for (int d = 0; d < r.dest_phy; d++)
        if (phy_usable(d, r.dest_port, r.rate) && !phy_busy(d) && busy_until[d] + quiet_ns() < r.made_at)
          fail($sformatf("%s took phy %0d while phy %0d of the port was idle", request_text(r), r.dest_phy, d));

      foreach (active[i]) begin
        other = active[i];
        if (other == r || other.forwarded || other.state != STATE_WAITING || !forwards(other)) continue;
        if (other.dest_port != r.dest_port || other.made_at > r.forwarded_at - 600.0) continue;
        if (!phy_usable(r.dest_phy, other.dest_port, other.rate)) continue;
        if (priority_order(other, r, decided_at) > 0)
          fail($sformatf("%s won phy %0d over %s, which has priority", request_text(r), r.dest_phy,
                         request_text(other)));
      end
    endfunction

    // Tx dwords of one phy
    static function void check_tx(int phy);
      Request r;
      entry_t expected;
      logic [33:0] seen = {tx_open[phy], tx_dword[phy]};

      if (!link_ready[phy]) fail($sformatf("phy %0d: tx dword while link_ready is low", phy));

      if (tx_open[phy]) begin
        if (held[phy] != null || open_count[phy] >= 7) begin
          fail($sformatf("phy %0d: tx_open outside a forwarded OPEN (%h)", phy, tx_dword[phy]));
          return;
        end
        if (open_count[phy] == 0) begin
          if (state_of(own[phy]) >= STATE_WON)
            fail($sformatf("phy %0d: forwarded OPEN arrives during its own pathway", phy));
          open_paced[phy] = paced_phy(phy, tx_dword[phy][19:16]);
        end
        if (tx_dword[phy][32]) fail($sformatf("phy %0d: primitive flag set in a forwarded OPEN dword", phy));
        open_body[phy][open_count[phy]] = tx_dword[phy][31:0];
        open_count[phy]++;
        if (open_count[phy] == 7) begin
          open_count[phy] = 0;
          identify_open(phy);
        end
        return;
      end

      if (open_count[phy] != 0) begin
        fail($sformatf("phy %0d: forwarded OPEN cut short after %0d dwords", phy, open_count[phy]));
        open_count[phy] = 0;
      end

      r = held[phy];
      if (r != null) begin
        // Pass over stray dwords of the wait that the block flushed
        while (r.to_dest.size() != 0 && r.to_dest[0].stray && r.to_dest[0].word != seen) void'(r.to_dest.pop_front());
        if (r.to_dest.size() == 0) begin
          fail($sformatf("phy %0d: unexpected dword %h in %s towards the destination", phy, tx_dword[phy],
                         request_text(r)));
          return;
        end
        expected = r.to_dest.pop_front();
        if (expected.stray) stray_delivered++;
      end else begin
        r = own[phy];
        if (state_of(r) < STATE_WON) begin
          fail($sformatf("phy %0d: tx dword %h with no pathway", phy, tx_dword[phy]));
          return;
        end
        if (r.state == STATE_WON && r.accepted && !(resp_valid[phy] && resp[phy] == 4'(OPEN_ACCEPT)))
          fail($sformatf("phy %0d: dword from the destination ahead of OPEN_ACCEPT", phy));
        if (r.to_source.size() == 0) begin
          fail($sformatf("phy %0d: unexpected dword %h in %s towards the source", phy, tx_dword[phy],
                         request_text(r)));
          return;
        end
        expected = r.to_source.pop_front();
      end
      dwords_checked++;
      if (r.stop_cycle >= 0 && int'(expected.cycle) > r.stop_cycle) begin
        if (int'(expected.cycle) >= r.stop_cycle + STOP_DISCARD_CYCLES)
          fail($sformatf("phy %0d: dword presented %0d link cycles after the BREAK or REJECT of %s was delivered", phy,
                         int'(expected.cycle) - r.stop_cycle, request_text(r)));
        else after_stop_delivered[int'(expected.cycle) - r.stop_cycle]++;
      end
      if (expected.word != seen)
        fail($sformatf("phy %0d: dword %h, expected %h (presented in cycle %0d) in %s", phy, seen, expected.word,
                       expected.cycle, request_text(r)));
    endfunction

    // Responses of one phy
    static function void check_response(int phy, int code);
      Request r;
      responses_checked[code]++;

      if (code == ABORTED) begin
        if (!abort_expected[phy]) fail($sformatf("phy %0d: ABORTED with nothing open at a fabric reset", phy));
        else if (fab_rst_n !== 1'b1 || $realtime < fab_release_at)
          fail($sformatf("phy %0d: ABORTED before the fabric was released", phy));
        abort_expected[phy] = 1'b0;
        aborted_at[phy] = $realtime;
        if (own[phy] != null) end_source(own[phy]);
        if (held[phy] != null) end_dest(held[phy]);
        open_count[phy] = 0;
        idle_cycle[phy] = link_cycle;
        return;
      end

      if (abort_expected[phy]) begin
        fail($sformatf("phy %0d: response %0d while ABORTED is expected", phy, code));
        return;
      end

      r = held[phy];
      if (code == CLOSED && r != null) begin
        if (!dest_may_close(r)) fail($sformatf("phy %0d: CLOSED as destination of %s before its pathway ended", phy,
                                               request_text(r)));
        if (r.required(1'b1) != 0)
          fail($sformatf("phy %0d: CLOSED with %0d dwords of %s not delivered", phy, r.required(1'b1),
                         request_text(r)));
        end_dest(r);
        return;
      end

      r = own[phy];
      if (state_of(r) < STATE_WAITING) begin
        fail($sformatf("phy %0d: response %0d with no request", phy, code));
        return;
      end

      if (r.outcome == OUTCOME_DROP) begin
        fail($sformatf("phy %0d: response %0d to %s, which should have been dropped", phy, code, request_text(r)));
        return;
      end
      if (r.outcome == OUTCOME_DROP_OR_SERVE) begin
        r.outcome = r.fallback_outcome;
        r.code = r.fallback_code;
      end
      if (r.outcome == OUTCOME_BLOCKED_OR_FORWARD) begin
        r.outcome = (code == REJECT_PATHWAY_BLOCKED) ? OUTCOME_REJECT : OUTCOME_FORWARD;
        r.code = (code == REJECT_PATHWAY_BLOCKED) ? code : 0;
      end
      if (held[phy] != null && held[phy].backoff_armed && !held[phy].dest_done) begin
        fail($sformatf("phy %0d: response %0d before CLOSED of the pathway that it backed off", phy, code));
        return;
      end

      case (code)
        ARB_WON: begin
          if (r.state != STATE_WAITING || !forwards(r))
            fail($sformatf("phy %0d: ARB_WON for %s, expected response %0d", phy, request_text(r), r.code));
          r.state = STATE_WON;
          r.won_cycle = link_cycle;
        end
        ARB_LOST: begin
          if (r.state != STATE_WAITING || r.outcome != OUTCOME_ARB_LOST)
            fail($sformatf("phy %0d: ARB_LOST for %s", phy, request_text(r)));
          if (held[phy] == null || open_count[phy] != 0)
            fail($sformatf("phy %0d: ARB_LOST before the forwarded OPEN has left", phy));
          end_source(r);
        end
        REJECT_NO_DESTINATION, REJECT_BAD_DESTINATION, REJECT_RATE, REJECT_PATHWAY_BLOCKED: begin
          if (r.state != STATE_WAITING || r.outcome != OUTCOME_REJECT || r.code != code)
            fail($sformatf("phy %0d: reject %0d for %s, expected outcome %0d code %0d", phy, code, request_text(r),
                           r.outcome, r.code));
          else if (r.end_after > 0.0 && $realtime < r.end_after)
            fail($sformatf("phy %0d: reject %0d for %s came %0.2f us early", phy, code, request_text(r),
                           (r.end_after - $realtime) / 1000.0));
          end_source(r);
        end
        BACKOFF_RETRY, BACKOFF_REVERSE_PATH: begin
          if (r.state != STATE_WON || r.outcome != OUTCOME_BACKOFF || r.code != code || !r.backoff_armed)
            fail($sformatf("phy %0d: backoff %0d for %s, expected outcome %0d code %0d", phy, code, request_text(r),
                           r.outcome, r.code));
          r.mark_optional(1'b0, 0);
          if (r.required(1'b0) != 0) fail($sformatf("phy %0d: backoff with dwords pending", phy));
          end_source(r);
        end
        OPEN_ACCEPT: begin
          if (r.state != STATE_WON || !r.accepted)
            fail($sformatf("phy %0d: OPEN_ACCEPT for %s before the destination accepted", phy, request_text(r)));
          r.state = STATE_OPEN;
          r.open_cycle = link_cycle;
          r.source_left = r.source_dwords;
          r.source_due = 0.0;
        end
        OPEN_REJECT: begin
          if (r.state != STATE_WON || !r.rejected)
            fail($sformatf("phy %0d: OPEN_REJECT for %s before the destination rejected", phy, request_text(r)));
          end_source(r);
        end
        CLOSED: begin
          if (!((r.state == STATE_OPEN && ((r.source_ended && r.dest_ended) || r.broken))
                || (r.state == STATE_WON && r.broken)))
            fail($sformatf("phy %0d: CLOSED for %s before its connection ended", phy, request_text(r)));
          if (r.required(1'b0) != 0)
            fail($sformatf("phy %0d: CLOSED with %0d dwords of %s not delivered", phy, r.required(1'b0),
                           request_text(r)));
          end_source(r);
        end
        default: fail($sformatf("phy %0d: reserved response code %0d", phy, code));
      endcase
    endfunction

    // Broadcasts out of one phy
    static function void check_broadcast(int phy, int kind);
      Received record;
      Received chosen = null;
      foreach (broadcasts[i]) begin
        record = broadcasts[i];
        if (record.phy == phy && record.kind == kind && record.cycle <= link_cycle - 2) begin
          if (record.reasons != 0) chosen = record;
          record.covered = 1'b1;
        end
      end
      if (chosen == null) begin
        fail($sformatf("phy %0d: broadcast type %0d that no received broadcast explains", phy, kind));
        return;
      end
      chosen.reasons--;
      broadcasts_checked++;
    endfunction

    static function void record_broadcast(int source, int kind);
      Received record;
      if (fab_rst_n !== 1'b1 || !link_ready[source]) return;
      for (int p = 0; p < PHYS; p++) begin
        if (p == source || !link_ready[p] || port_of[p] == port_of[source]) continue;
        record = null;
        foreach (broadcasts[i])
          if (broadcasts[i].phy == p && broadcasts[i].kind == kind && broadcasts[i].cycle == link_cycle) record = broadcasts[i];
        if (record != null) begin
          if (record.reasons < 2) record.reasons++;
        end else begin
          record = new();
          record.phy = p;
          record.kind = kind;
          record.cycle = link_cycle;
          record.reasons = 1;
          record.covered = 1'b0;
          broadcasts.push_back(record);
        end
      end
    endfunction

    // Every output of one phy in one link cycle
    static function void monitor_phy(int phy);
      bit paced;
      if (!tx_valid[phy] && (tx_dword[phy] != 33'h0 || tx_open[phy]))
        fail($sformatf("phy %0d: tx_dword %h tx_open %0d while tx_valid is low", phy, tx_dword[phy], tx_open[phy]));
      if (!resp_valid[phy] && resp[phy] != 4'h0)
        fail($sformatf("phy %0d: resp %0d while resp_valid is low", phy, resp[phy]));
      if (!bcast_out_valid[phy] && bcast_out_type[phy] != 2'd0)
        fail($sformatf("phy %0d: bcast_out_type %0d while bcast_out_valid is low", phy, bcast_out_type[phy]));

      if (tx_valid[phy]) begin
        paced = 1'b0;
        if (open_count[phy] != 0) paced = open_paced[phy];
        else if (held[phy] != null) paced = paced_phy(phy, held[phy].rate);
        else if (own[phy] != null) paced = paced_phy(phy, own[phy].rate);
        if (paced && last_tx_valid[phy]) fail($sformatf("phy %0d: tx dwords in consecutive cycles on a paced connection", phy));
        check_tx(phy);
      end
      last_tx_valid[phy] = tx_valid[phy];

      if (resp_valid[phy]) check_response(phy, int'(resp[phy]));
      if (bcast_out_valid[phy]) begin
        if (!link_ready[phy]) fail($sformatf("phy %0d: broadcast while link_ready is low", phy));
        check_broadcast(phy, int'(bcast_out_type[phy]));
      end

      if (phy_busy(phy)) busy_until[phy] = $realtime;
    endfunction

    // Link layer inputs
    static function void request_made(Request r);
      r.state = STATE_WAITING;
      r.made_at = $realtime;
      r.made_cycle = link_cycle;
      active.push_back(r);

      if (r.window_high_us > 0.0) begin
        r.end_after = r.made_at + r.window_low_us * 1000.0;
        r.end_before = r.made_at + r.window_high_us * 1000.0;
      end

      // Classify OPENs that meet a reset
      if (fab_rst_n !== 1'b1 && r.first_at > fab_assert_at + 60.0) begin
        r.outcome = OUTCOME_DROP;
      end else if (r.first_edge - release_rise <= 5 && aborted_at[r.source] < fab_release_at) begin
        r.outcome = OUTCOME_DROP;
      end else if (r.first_edge - release_rise <= 7 || (r.made_at > fab_assert_at - 30.0 && r.first_at < fab_assert_at + 60.0)) begin
        if (r.outcome != OUTCOME_DROP_OR_SERVE) begin
          r.fallback_outcome = r.outcome;
          r.fallback_code = r.code;
          r.outcome = OUTCOME_DROP_OR_SERVE;
        end
      end
      if (!link_ready[r.source]) r.outcome = OUTCOME_DROP;

      if (r.outcome == OUTCOME_REJECT && r.code != REJECT_PATHWAY_BLOCKED) r.source_due = $realtime + 2000.0;
      if (r.outcome == OUTCOME_ARB_LOST) r.source_due = $realtime + 2000.0;
    endfunction

    static function void present_end(int phy, Request r, bit is_source);
      case (r.ending)
        END_CLOSE: begin
          link_event[phy] = EVENT_CLOSE;
          if (is_source) r.source_ended = 1'b1;
          else r.dest_ended = 1'b1;
          if (r.source_ended && r.dest_ended) begin
            r.source_due = $realtime + 2000.0;
            r.dest_due = $realtime + 2000.0;
          end
        end
        END_BREAK_SOURCE, END_BREAK_DEST: begin
          if (is_source != (r.ending == END_BREAK_SOURCE)) return;
          link_event[phy] = EVENT_BREAK;
          r.stop_cycle = link_cycle;
          if (is_source) r.source_ended = 1'b1;
          else r.dest_ended = 1'b1;
          r.mark_optional(1'b0, 0);
          r.mark_optional(1'b1, 0);
          r.broken = 1'b1;
          r.source_due = $realtime + 2000.0;
          r.dest_due = $realtime + 2000.0;
        end
        default: ;
      endcase
    endfunction

    // Data and ending of one side of a connection
    static function void side_step(int phy, Request r, bit is_source);
      int left = is_source ? r.source_left : r.dest_left;
      int last = is_source ? r.source_last : r.dest_last;
      bit ended = is_source ? r.source_ended : r.dest_ended;
      logic [32:0] word;

      if (ended) return;
      if (left > 0) begin
        if (r.rate == 4'h8 && !slow_mode && link_cycle == last + 1) return;
        if (r.gap > 0 && random_below(100) < r.gap) return;
        word = {random32() % 5 == 0, random32()};
        rx_valid[phy] = 1'b1;
        rx_dword[phy] = word;
        if (is_source) r.push(1'b1, word, r.broken || r.aborting, link_cycle);
        else r.push(1'b0, word, r.broken || r.aborting, link_cycle);
        left--;
        if (is_source) begin
          r.source_left = left;
          r.source_last = link_cycle;
          r.source_wait = r.close_delay;
        end else begin
          r.dest_left = left;
          r.dest_last = link_cycle;
          r.dest_wait = r.close_delay;
        end
        if (left == 0 && r.close_delay == 0 && !r.aborting) present_end(phy, r, is_source);
        return;
      end

      if (r.aborting) return;
      if (is_source && r.source_wait > 0) r.source_wait--;
      else if (!is_source && r.dest_wait > 0) r.dest_wait--;
      else present_end(phy, r, is_source);
    endfunction

    static function void dest_step(int phy, Request r);
      if (!r.answered) begin
        if (r.answer == ANSWER_HOLD || link_cycle < r.answer_cycle || r.aborting) return;
        r.answered = 1'b1;
        case (r.answer)
          ANSWER_ACCEPT: begin
            link_event[phy] = EVENT_ACCEPT;
            r.accepted = 1'b1;
            r.dest_left = r.dest_dwords;
            r.answer_cycle = link_cycle;
            r.source_due = $realtime + 1500.0;
          end
          ANSWER_REJECT: begin
            link_event[phy] = EVENT_REJECT;
            r.stop_cycle = link_cycle;
            r.rejected = 1'b1;
            r.mark_optional(1'b1, 0);
            r.source_due = $realtime + 1500.0;
            r.dest_due = $realtime + 1500.0;
          end
          default: begin
            link_event[phy] = EVENT_BREAK;
            r.stop_cycle = link_cycle;
            r.broken = 1'b1;
            r.mark_optional(1'b1, 0);
            r.dest_ended = 1'b1;
            r.source_due = $realtime + 1500.0;
            r.dest_due = $realtime + 1500.0;
          end
        endcase
        return;
      end
      if (r.accepted && link_cycle > r.answer_cycle) side_step(phy, r, 1'b0);
    endfunction

    static function void drive_phy(int phy);
      Request r;
      int kind;
      int next;
      logic [32:0] word;

      rx_valid[phy] = 1'b0;
      rx_open[phy] = 1'b0;
      rx_dword[phy] = 33'h0;
      link_event[phy] = extra_event[phy];
      extra_event[phy] = 3'd0;
      bcast_in_valid[phy] = 1'b0;
      bcast_in_type[phy] = 2'd0;

      // Broadcast primitive received
      foreach (bcast_request_phy[i])
        if (bcast_request_phy[i] == phy) begin
          if (bcast_request_cycle[i] <= link_cycle) begin
            kind = bcast_request_type[i];
            bcast_request_phy.delete(i);
            bcast_request_type.delete(i);
            bcast_request_cycle.delete(i);
            bcast_in_valid[phy] = 1'b1;
            bcast_in_type[phy] = 2'(kind);
            record_broadcast(phy, kind);
          end
          break;
        end

      // Stray dwords on an idle link
      if (noise_left[phy] > 0) begin
        noise_left[phy]--;
        rx_valid[phy] = 1'b1;
        rx_dword[phy] = {1'b0, random32()};
        return;
      end

      // Start of an OPEN address frame
      next = -1;
      foreach (queued[i])
        if (next < 0 && queued[i].source == phy) next = i;
      if (own[phy] == null && next >= 0) begin
        r = queued[next];
        if (link_cycle >= r.start_cycle && link_cycle > idle_cycle[phy] && open_count[phy] == 0
            && (held[phy] == null || r.allow_busy)) begin
          queued.delete(next);
          own[phy] = r;
          r.state = STATE_PRESENTING;
          r.index = 0;
          r.first_at = $realtime;
          r.first_edge = link_rises + 1;
        end
      end

      r = own[phy];
      if (state_of(r) == STATE_PRESENTING) begin
        rx_valid[phy] = 1'b1;
        rx_open[phy] = 1'b1;
        rx_dword[phy] = {1'b0, r.body[r.index]};
        r.index++;
        if (r.index == 7) request_made(r);
        return;
      end

      // Present dwords while the request waits
      // The link layer has not yet seen ARB_WON. The block may flush each of
      // these dwords or deliver it after the forwarded OPEN, never ahead of it.
      if (state_of(r) == STATE_WAITING && r.stray_dwords && link_cycle > r.made_cycle) begin
        word = {1'b0, random32()};
        rx_valid[phy] = 1'b1;
        rx_dword[phy] = word;
        r.push(1'b1, word, 1'b1, link_cycle, 1'b1);
        stray_presented++;
        return;
      end

      // Source dwords between ARB_WON and OPEN_ACCEPT
      // A stream of one dword per cycle from ARB_WON loses dwords behind the
      // forwarded OPEN, so a long stream starts once the OPEN has left.
      if (state_of(r) == STATE_WON && r.early_dwords > 0 && link_cycle > r.won_cycle + 1
          && (r.forwarded || !r.early_after_open)
          && !(r.rate == 4'h8 && !slow_mode && link_cycle == r.source_last + 1)) begin
        word = {1'b0, random32()};
        rx_valid[phy] = 1'b1;
        rx_dword[phy] = word;
        r.push(1'b1, word, r.rejected || r.broken, link_cycle);
        r.early_dwords--;
        r.source_last = link_cycle;
        return;
      end

      if (held[phy] != null) dest_step(phy, held[phy]);
      else if (state_of(r) == STATE_OPEN && link_cycle > r.open_cycle) side_step(phy, r, 1'b1);
    endfunction

    static function void drive_idle(int phy);
      rx_valid[phy] = 1'b0;
      rx_open[phy] = 1'b0;
      rx_dword[phy] = 33'h0;
      link_event[phy] = 3'd0;
      bcast_in_valid[phy] = 1'b0;
      bcast_in_type[phy] = 2'd0;
    endfunction

    // Deadlines and waiting requests
    static function void periodic_checks();
      realtime now = $realtime;
      Request r;
      Received record;

      for (int i = 0; i < checks.size(); i++)
        if (checks[i].due <= now) begin
          judge_forward(checks[i].request);
          checks.delete(i);
          i--;
        end

      for (int i = 0; i < active.size(); i++) begin
        r = active[i];
        if (r.source_done && r.dest_done) begin
          if (r.to_dest.size() != 0 && r.required(1'b1) != 0)
            fail($sformatf("%s ended with %0d dwords not delivered", request_text(r), r.required(1'b1)));
          active.delete(i);
          i--;
          continue;
        end
        if (r.source_due > 0.0 && now > r.source_due && !r.source_done)
          fail($sformatf("%s: phy %0d is missing a response (state %0d)", request_text(r), r.source, r.state));
        if (r.dest_due > 0.0 && now > r.dest_due && !r.dest_done)
          fail($sformatf("%s: destination phy %0d is missing CLOSED", request_text(r), r.dest_phy));
        if (r.end_before > 0.0 && now > r.end_before && !r.source_done && r.outcome == OUTCOME_REJECT)
          fail($sformatf("%s: expected response %0d did not come in time", request_text(r), r.code));
        if (r.to_dest.size() != 0 && !r.to_dest[0].optional && int'(r.to_dest[0].cycle) < link_cycle - 150)
          fail($sformatf("%s: dword of cycle %0d not delivered to phy %0d", request_text(r), r.to_dest[0].cycle,
                         r.dest_phy));
        if (r.to_source.size() != 0 && !r.to_source[0].optional && int'(r.to_source[0].cycle) < link_cycle - 150)
          fail($sformatf("%s: dword of cycle %0d not delivered to phy %0d", request_text(r), r.to_source[0].cycle,
                         r.source));

        // Drop silently ignored OPENs
        if (r.state == STATE_WAITING && (r.outcome == OUTCOME_DROP || r.outcome == OUTCOME_DROP_OR_SERVE)
            && now > r.made_at + 3000.0) begin
          r.dropped = 1'b1;
          r.dest_done = 1'b1;
          end_source(r);
          continue;
        end

        // Waiting while a usable phy stays idle
        if (r.state == STATE_WAITING && !r.forwarded && forwards(r) && r.outcome != OUTCOME_DROP_OR_SERVE
            && now > r.made_at + 1500.0 && now > fab_release_at + 3000.0)
          for (int d = 0; d < PHYS; d++)
            if (phy_usable(d, r.dest_port, r.rate) && !phy_busy(d) && busy_until[d] < now - 1500.0) begin
              fail($sformatf("%s waits while phy %0d is idle", request_text(r), d));
              break;
            end
      end

      for (int p = 0; p < PHYS; p++) begin
        if (abort_expected[p] && fab_rst_n === 1'b1 && now > fab_release_at + 2000.0) begin
          fail($sformatf("phy %0d: no ABORTED after the fabric reset", p));
          abort_expected[p] = 1'b0;
        end
      end

      for (int i = 0; i < broadcasts.size(); i++) begin
        record = broadcasts[i];
        if (!record.covered && record.cycle < link_cycle - 100) begin
          fail($sformatf("phy %0d: broadcast type %0d of cycle %0d was not sent", record.phy, record.kind,
                         record.cycle));
          record.covered = 1'b1;
        end
        if (record.covered && record.cycle < link_cycle - 400) begin
          broadcasts.delete(i);
          i--;
        end
      end
    endfunction

    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits, output bit aborted);
      int ticket;
      wait (apb_requested == apb_completed);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_requested++;
      ticket = apb_requested;
      wait (apb_completed == ticket);
      read_data = apb_result_data;
      error = apb_result_error;
      waits = apb_result_waits;
      aborted = apb_result_aborted;
    endtask

    static function bit pclk_register(logic [11:0] address);
      return address == REG_ID || address == REG_RATE || address == REG_RATE_STATUS;
    endfunction

    static task apb_write_ok(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit error, aborted;
      int waits;
      apb_access(1'b1, address, data, unused, error, waits, aborted);
      if (aborted) return;
      if (error) fail($sformatf("APB write %h to %h ended with slverr", data, address));
      if (pclk_register(address) && waits != 0) fail($sformatf("APB write to %h took %0d wait states", address, waits));
      if (waits > FABRIC_WAIT_LIMIT) fail($sformatf("APB write to %h took %0d wait states", address, waits));
    endtask

    static task apb_read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                                  int allowance = 0);
      logic [31:0] value;
      bit error, aborted;
      int waits;
      apb_access(1'b0, address, 32'h0, value, error, waits, aborted);
      if (aborted) return;
      if (error) fail($sformatf("APB read of %h ended with slverr", address));
      else if ((value & mask) != (expected & mask))
        fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", address, value, expected, mask));
      if (pclk_register(address) && waits > allowance)
        fail($sformatf("APB read of %h took %0d wait states", address, waits));
      if (waits > FABRIC_WAIT_LIMIT) fail($sformatf("APB read of %h took %0d wait states", address, waits));
    endtask

    static task apb_expect_error(bit write, logic [11:0] address, logic [31:0] data = 32'h0, int wait_limit = 0);
      logic [31:0] value;
      bit error, aborted;
      int waits;
      apb_access(write, address, data, value, error, waits, aborted);
      if (!error) fail($sformatf("APB %s of %h ended without slverr", write ? "write" : "read", address));
      if (wait_limit > 0 && waits > wait_limit)
        fail($sformatf("APB %s of %h took %0d wait states to fail", write ? "write" : "read", address, waits));
    endtask

    static task read_rate_status(output logic [3:0] status);
      logic [31:0] value;
      bit error, aborted;
      int waits;
      apb_access(1'b0, REG_RATE_STATUS, 32'h0, value, error, waits, aborted);
      if (error || waits != 0) fail("RATE_STATUS read failed or waited");
      status = value[3:0];
    endtask

    // Configuration
    static task set_port(int phy, int port);
      apb_write_ok(REG_PORT_MAP + 12'(4 * phy), 32'(port));
      port_of[phy] = port;
    endtask

    static task set_attached(int phy, logic [63:0] address);
      apb_write_ok(REG_ATTACHED_LO + 12'(8 * phy), address[31:0]);
      apb_write_ok(REG_ATTACHED_HI + 12'(8 * phy), address[63:32]);
      attached[phy] = address;
    endtask

    static task set_attached_valid(logic [11:0] mask);
      apb_write_ok(REG_ATTACHED_VALID, {20'h0, mask});
      attached_valid = mask;
    endtask

    static task set_route_ctrl(bit enable, bit subtractive, int port);
      apb_write_ok(REG_ROUTE_CTRL, {24'h0, 4'(port), 2'b00, subtractive, enable});
      route_enable = enable;
      subtractive_enable = subtractive;
      subtractive_port = port;
    endtask

    static task set_ppt(int microseconds);
      apb_write_ok(REG_PPT, 32'(microseconds));
      ppt_us = microseconds;
    endtask

    static task table_write(int set, int way, logic [63:0] entry);
      if (table_data[31:0] != entry[31:0]) apb_write_ok(REG_TABLE_DATA_LO, entry[31:0]);
      if (table_data[63:32] != entry[63:32]) apb_write_ok(REG_TABLE_DATA_HI, entry[63:32]);
      table_data = entry;
      apb_write_ok(REG_TABLE_CMD, {20'h0, 4'(way), 8'(set)});
      table_model[set * 16 + way] = entry;
    endtask

    static function logic [63:0] route_entry(logic [63:0] address, int port, bit valid = 1'b1);
      return {3'b000, 4'(port), valid, address[63:8]};
    endfunction

    static task table_clear_set(int set);
      for (int way = 0; way < WAYS; way++) table_write(set, way, 64'h0);
    endtask

    // Firmware polls a fabric register until the fabric answers
    static task wait_fabric_up();
      logic [31:0] value;
      bit error, aborted;
      int waits;
      realtime started;
      realtime released = (fab_release_at > apb_release_at) ? fab_release_at : apb_release_at;
      do begin
        started = $realtime;
        apb_access(1'b0, REG_PPT, 32'h0, value, error, waits, aborted);
        if (error && started > released + 9.0 * PCLK_PERIOD) begin
          fail("fabric register refused more than 8 pclk cycles after a reset");
          break;
        end
      end while (error);
    endtask

    // Host port on phys 8 to 11, one port per drive, every attached address
    static task configure_shelf(bit table_enable = 1'b0, int ppt = 7);
      note("programming the shelf over APB");
      wait_fabric_up();
      for (int p = 8; p < PHYS; p++) if (port_of[p] != 8) set_port(p, 8);
      for (int p = 0; p < PHYS; p++) set_attached(p, phy_address[p]);
      set_attached_valid(12'hFFF);
      if (ppt != ppt_us) set_ppt(ppt);
      set_route_ctrl(table_enable, 1'b1, 8);
    endtask

    // Fabric register values after a fabric reset
    static function void forget_fabric_registers();
      for (int p = 0; p < PHYS; p++) begin
        port_of[p] = p;
        attached[p] = 64'h0;
      end
      attached_valid = 12'h0;
      route_enable = 1'b0;
      subtractive_enable = 1'b0;
      subtractive_port = 0;
      ppt_us = 7;
      table_data = 64'h0;
    endfunction

    // Test helpers
    static function void present(Request r, int delay = 1);
      r.start_cycle = link_cycle + delay;
      queued.push_back(r);
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(negedge link_clk_out);
    endtask

    static task wait_us(real microseconds);
      #(microseconds * 1000.0);
    endtask

    static task wait_forwarded(Request r, real timeout_us = 5.0);
      realtime limit = $realtime + timeout_us * 1000.0;
      while (!r.forwarded && !r.source_done) begin
        #20.0;
        if ($realtime > limit) begin
          fail($sformatf("%s was not forwarded in %0.1f us", request_text(r), timeout_us));
          return;
        end
      end
    endtask

    static task wait_state(Request r, int state, real timeout_us = 5.0);
      realtime limit = $realtime + timeout_us * 1000.0;
      while (r.state < state) begin
        #20.0;
        if ($realtime > limit) begin
          fail($sformatf("%s did not reach state %0d in %0.1f us (state %0d)", request_text(r), state, timeout_us, r.state));
          return;
        end
      end
    endtask

    static task wait_done(Request r, real timeout_us = 20.0);
      realtime limit = $realtime + timeout_us * 1000.0;
      while (!(r.source_done && r.dest_done)) begin
        #20.0;
        if ($realtime > limit) begin
          fail($sformatf("%s did not end in %0.1f us (state %0d)", request_text(r), timeout_us, r.state));
          return;
        end
      end
    endtask

    static function bit all_idle();
      for (int p = 0; p < PHYS; p++)
        if (phy_busy(p) || abort_expected[p]) return 1'b0;
      return active.size() == 0 && queued.size() == 0;
    endfunction

    static task wait_all_done(real timeout_us = 30.0);
      realtime limit = $realtime + timeout_us * 1000.0;
      while (!all_idle()) begin
        #50.0;
        if ($realtime > limit) begin
          for (int p = 0; p < PHYS; p++)
            if (phy_busy(p))
              note($sformatf("phy %0d still busy (own %0d, held %0d)", p, own[p] != null, held[p] != null));
          foreach (queued[i]) note($sformatf("%s still queued", request_text(queued[i])));
          fail($sformatf("traffic did not end in %0.1f us", timeout_us));
          return;
        end
      end
    endtask

    static function void broadcast(int phy, int kind, int delay = 1);
      bcast_request_phy.push_back(phy);
      bcast_request_type.push_back(kind);
      bcast_request_cycle.push_back(link_cycle + delay);
    endfunction

    // A connection with its data, both ways
    static function Request connect(int source, logic [63:0] destination, int dwords = 16,
                                       logic [3:0] rate = 4'h9, int delay = 1);
      Request r = new_request(source, destination, rate);
      r.source_dwords = dwords;
      r.dest_dwords = dwords;
      present(r, delay);
      return r;
    endfunction

    // Resets of one domain
    static task pulse_fabric_reset(real low_ns);
      Request r;
      note("fabric reset asserted");
      fab_rst_n = 1'b0;
      fab_assert_at = $realtime;
      for (int p = 0; p < PHYS; p++) if (phy_busy(p)) abort_expected[p] = 1'b1;
      broadcasts.delete();
      foreach (active[i]) begin
        r = active[i];
        if (r.source_done && r.dest_done) continue;
        r.outcome = OUTCOME_ABORT;
        r.aborting = 1'b1;
        r.source_due = 0.0;
        r.dest_due = 0.0;
        r.mark_optional(1'b1, 0);
        r.mark_optional(1'b0, 0);
      end
      checks.delete();
      forget_fabric_registers();
      #(low_ns);
      fab_rst_n = 1'b1;
      fab_release_at = $realtime;
      if (link_rst_n === 1'b1) release_rise = link_rises;
      note("fabric reset released");
    endtask

    static task pulse_link_reset(real low_ns);
      Request r;
      note("link reset asserted");
      link_rst_n = 1'b0;
      link_assert_at = $realtime;
      foreach (active[i]) begin
        r = active[i];
        r.outcome = OUTCOME_SILENT;
        r.source_done = 1'b1;
        r.dest_done = 1'b1;
        r.state = STATE_DONE;
        r.to_dest.delete();
        r.to_source.delete();
      end
      for (int p = 0; p < PHYS; p++) begin
        own[p] = null;
        held[p] = null;
        open_count[p] = 0;
        abort_expected[p] = 1'b0;
      end
      queued.delete();
      broadcasts.delete();
      active.delete();
      checks.delete();
      #(low_ns);
      link_rst_n = 1'b1;
      if (fab_rst_n === 1'b1) release_rise = link_rises;
      note("link reset released");
    endtask

    static task pulse_apb_reset(real low_ns);
      note("APB reset asserted");
      apb_rst_n = 1'b0;
      #(low_ns);
      apb_rst_n = 1'b1;
      apb_release_at = $realtime;
      note("APB reset released");
    endtask

    // Rate change with the links idle
    static task finish_rate_change(bit to_slow, bit links_follow = 1'b1);
      logic [3:0] status;
      realtime limit = $realtime + 5000.0;
      do begin
        read_rate_status(status);
        if ($realtime > limit) begin
          fail("rate change did not finish");
          break;
        end
      end while (status[0]);
      if (status != (to_slow ? 4'b1110 : 4'b1000)) fail($sformatf("RATE_STATUS %b after the change", status));
      slow_mode = to_slow;
      @(posedge link_clk_out);
      @(posedge link_clk_out);
      expected_link_period = to_slow ? LINK_B_PERIOD : LINK_A_PERIOD;
      if (links_follow) for (int p = 0; p < PHYS; p++) link_rate[p] = !to_slow;
      apb_read_check(REG_RATE, {31'h0, to_slow}, 32'h1);
      note($sformatf("link clock now %0.3f ns", expected_link_period));
    endtask

    static task change_rate(bit to_slow, bit apb_reset_during = 1'b0);
      note($sformatf("rate change to %s", to_slow ? "1.5 Gbps" : "3.0 Gbps"));
      expected_link_period = 0.0;
      apb_write_ok(REG_RATE, {31'h0, to_slow});
      if (apb_reset_during) begin
        #40.3;
        pulse_apb_reset(300.0);
        apb_read_check(REG_RATE, {31'h0, to_slow}, 32'h1, 8);
      end
      finish_rate_change(to_slow);
    endtask

    // Power-on reset of all three domains
    static task power_on();
      realtime limit;
      logic [3:0] status;
      fab_rst_n = 1'b0;
      link_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      #20.0;
      repeat (18) begin
        #10.0;
        if (link_clk_out !== 1'b0) fail("link_clk_out runs while all three resets are asserted");
      end
      if (link_rises != 0) fail("link_clk_out rose while all three resets were asserted");
      #0.3;
      fab_rst_n = 1'b1;
      #31.4;
      link_rst_n = 1'b1;
      #31.4;
      apb_rst_n = 1'b1;
      limit = $realtime + 3000.0;
      while (link_rises < 3) begin
        #20.0;
        if ($realtime > limit) begin
          fail("link_clk_out does not run after reset");
          break;
        end
      end
      @(posedge link_clk_out);
      @(posedge link_clk_out);
      expected_link_period = LINK_A_PERIOD;
      checking = 1'b1;
      limit = $realtime + 3000.0;
      do begin
        read_rate_status(status);
        if (status[2:1] != 2'b00) fail($sformatf("RATE_STATUS %b after the power-on reset", status));
        if ($realtime > limit) begin
          fail("RATE_STATUS stays busy after the power-on reset");
          break;
        end
      end while (status[0]);
      if (status != 4'b1000) fail($sformatf("RATE_STATUS %b after the power-on reset", status));
      note("out of reset");
    endtask

    // Final checks of a run
    static task finish_run();
      wait_all_done(30.0);
      wait_us(1.0);
      foreach (broadcasts[i])
        if (!broadcasts[i].covered)
          fail($sformatf("phy %0d: broadcast type %0d never sent", broadcasts[i].phy, broadcasts[i].kind));
      note($sformatf("checked %0d dwords, %0d forwarded OPENs, %0d broadcasts, %0d APB accesses", dwords_checked,
                     opens_checked, broadcasts_checked, apb_checked));
      note($sformatf("responses 1-12: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", responses_checked[1],
                     responses_checked[2], responses_checked[3], responses_checked[4], responses_checked[5],
                     responses_checked[6], responses_checked[7], responses_checked[8], responses_checked[9],
                     responses_checked[10], responses_checked[11], responses_checked[12]));
      if (errors == 0) begin
        note("all checks passed");
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    endtask

    // Sustained traffic on all twelve phys
    static task test_workload();
      Request connections [$];
      real window_ns, ingress, egress;

      configure_shelf();
      note("opening six connections over all twelve phys");
      for (int source = 0; source < 8; source++) begin
        Request r;
        if (source >= 4 && source % 2 == 1) continue;
        r = new_request(source, source < 4 ? HOST_ADDRESS : drive_address(source + 1));
        r.source_dwords = 1400;
        r.dest_dwords = 1400;
        r.gap = 0;
        r.answer_delay = 4;
        present(r, 2);
        connections.push_back(r);
      end
      foreach (connections[i]) wait_state(connections[i], STATE_OPEN, 5.0);

      measure_cycles = 1000;
      measure_start = link_cycle + 30;
      note("measuring 1000 link cycles of full-rate traffic");
      while (link_cycle <= measure_start + measure_cycles + 1) #100.0;
      window_ns = measure_end_at - measure_begin_at;
      ingress = real'(ingress_dwords) * 4.0 * 1000.0 / window_ns;
      egress = real'(egress_dwords) * 4.0 * 1000.0 / window_ns;
      note($sformatf("window %0.1f ns, %0d dwords in, %0d dwords out", window_ns, ingress_dwords, egress_dwords));
      $display("FIGURE ingress_mb_per_s %0.1f", ingress);
      $display("FIGURE egress_mb_per_s %0.1f", egress);
      if (ingress < 3600.0) fail($sformatf("ingress %0.1f MB/s is below 3600", ingress));
      if (egress < 3600.0) fail($sformatf("egress %0.1f MB/s is below 3600", egress));
      note("draining the connections");
    endtask



    static function Request long_request(int source, logic [63:0] destination, int dwords,
                                            logic [3:0] rate = 4'h9);
      Request r = new_request(source, destination, rate);
      r.source_dwords = dwords;
      r.dest_dwords = dwords;
      r.gap = 0;
      present(r, 1);
      return r;
    endfunction

    // A short connection on every phy
    static task short_round();
      note("short connections on every phy");
      void'(connect(0, HOST_ADDRESS));
      void'(connect(1, HOST_ADDRESS));
      void'(connect(2, drive_address(3)));
      void'(connect(4, drive_address(5)));
      void'(connect(10, drive_address(6)));
      void'(connect(11, drive_address(7)));
      wait_all_done(15.0);
    endtask

    // Each reset alone in mid-traffic, then an access in the first cycle after it
    static task test_resets();
      Request background [$];
      Request r, first, late, dropped;
      logic [31:0] value;
      bit error, aborted;
      int waits;

      configure_shelf(1'b1);
      table_clear_set(8'h33);
      table_write(8'h33, 3, route_entry(TABLE_ADDRESS_33, 5));
      table_clear_set(8'h00);
      table_write(8'h00, 0, route_entry(SET0_ADDRESS, 6));

      // Odd numbers of requests on several phys before the resets
      note("first requests");
      void'(connect(0, HOST_ADDRESS));
      void'(connect(2, drive_address(3)));
      void'(connect(4, drive_address(5)));
      void'(connect(6, drive_address(7)));
      void'(connect(9, drive_address(1)));
      wait_all_done(10.0);

      note("traffic before the fabric reset");
      background.push_back(long_request(0, HOST_ADDRESS, 3000));
      background.push_back(long_request(2, drive_address(3), 3000));
      background.push_back(long_request(4, drive_address(5), 3000));
      foreach (background[i]) wait_state(background[i], STATE_OPEN);
      r = new_request(6, drive_address(5));
      present(r);
      r = new_request(10, drive_address(7));
      r.answer = ANSWER_HOLD;
      present(r);
      wait_forwarded(r);
      wait_us(0.6);

      fork
        pulse_fabric_reset(800.0);
        begin
          #150.0;
          dropped = new_request(1, HOST_ADDRESS);
          present(dropped, 0);
          broadcast(5, 2, 0);
        end
      join

      // The first cycle after the release, and eight cycles after it
      first = new_request(11, drive_address(3));
      present(first, 1);
      late = new_request(9, drive_address(4));
      present(late, 10);
      for (int p = 0; p < PHYS; p++)
        if (abort_expected[p]) begin
          r = new_request(p, p >= 8 ? drive_address(0) : HOST_ADDRESS);
          present(r, 1);
        end
      apb_access(1'b0, REG_PPT, 32'h0, value, error, waits, aborted);
      if (!error && value[3:0] != 4'h7) fail($sformatf("PPT reads %h right after the fabric reset", value));
      if (error) note("the first APB access after the fabric reset ended with slverr");
      else note("the first APB access after the fabric reset was performed");
      wait_all_done(10.0);
      if (!first.dropped) fail("the OPEN in the first cycle after the fabric release was taken");
      if (late.dropped) fail("the OPEN ten cycles after the fabric release was dropped");

      note("fabric registers after the reset");
      apb_read_check(REG_ROUTE_CTRL, 32'h0, 32'hF3);
      apb_read_check(REG_PPT, 32'h7, 32'hF);
      apb_read_check(REG_PORT_MAP + 12'h24, 32'h9, 32'hF);
      apb_read_check(REG_PORT_MAP + 12'h2C, 32'hB, 32'hF);
      apb_read_check(REG_ATTACHED_LO + 12'h40, 32'h0);
      apb_read_check(REG_ATTACHED_HI + 12'h18, 32'h0);
      apb_read_check(REG_ATTACHED_VALID, 32'h0, 32'hFFF);
      apb_read_check(REG_TABLE_DATA_LO, 32'h0);
      apb_read_check(REG_TABLE_DATA_HI, 32'h0);

      configure_shelf(1'b1);
      note("route table kept its entries");
      void'(connect(8, TABLE_ADDRESS_33));
      wait_all_done(5.0);
      short_round();

      note("traffic before the link reset");
      background.delete();
      background.push_back(long_request(0, HOST_ADDRESS, 3000));
      background.push_back(long_request(2, drive_address(3), 3000));
      foreach (background[i]) wait_state(background[i], STATE_OPEN);
      r = new_request(6, drive_address(3));
      present(r);
      r = new_request(9, drive_address(7));
      r.answer = ANSWER_HOLD;
      present(r);
      wait_forwarded(r);
      wait_us(0.5);
      pulse_link_reset(500.0);
      first = new_request(4, drive_address(5));
      present(first, 1);
      late = new_request(10, drive_address(6));
      present(late, 10);
      wait_all_done(10.0);
      if (!first.dropped) fail("the OPEN in the first cycle after the link release was taken");
      if (late.dropped) fail("the OPEN ten cycles after the link release was dropped");
      void'(connect(4, drive_address(5)));
      wait_all_done(5.0);
      apb_read_check(REG_PORT_MAP + 12'h28, 32'h8, 32'hF);
      apb_read_check(REG_ROUTE_CTRL, 32'h83, 32'hF3);
      short_round();
      void'(connect(9, drive_address(7)));
      void'(connect(6, drive_address(3)));
      wait_all_done(10.0);

      note("traffic before the APB reset");
      set_ppt(3);
      background.delete();
      background.push_back(long_request(0, HOST_ADDRESS, 600));
      background.push_back(long_request(4, drive_address(5), 600));
      foreach (background[i]) wait_state(background[i], STATE_OPEN);
      table_write(8'h33, 1, route_entry(HOST_SIDE_ADDRESS, 2, 1'b0));
      table_write(8'h33, 2, route_entry(HOST_SIDE_ADDRESS, 3, 1'b0));
      table_write(8'h33, 4, route_entry(HOST_SIDE_ADDRESS, 4, 1'b0));
      fork
        begin
          apb_access(1'b1, REG_PPT, 32'h5, value, error, waits, aborted);
          if (!aborted) fail("APB write was not cut off by the APB reset");
        end
        begin
          #50.0;
          pulse_apb_reset(300.0);
        end
      join

      apb_read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 8);

      // Assert the reset just after apb_ready has risen for a local read
      note("APB reset in the access phase of a register read");
      fork
        begin
          apb_access(1'b0, REG_ID, 32'h0, value, error, waits, aborted);
          if (!aborted) fail("register read was not cut off by the APB reset");
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          #2.0;
          pulse_apb_reset(100.0);
        end
      join
      apb_read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 8);
      wait_fabric_up();
      apb_access(1'b0, REG_PPT, 32'h0, value, error, waits, aborted);
      if (error || (value[3:0] != 4'h3 && value[3:0] != 4'h5)) fail($sformatf("PPT reads %h after the APB reset", value));
      ppt_us = value[3:0];
      apb_read_check(REG_ROUTE_CTRL, 32'h83, 32'hF3);
      apb_read_check(REG_RATE, 32'h0, 32'h1);
      apb_read_check(REG_ATTACHED_VALID, 32'hFFF, 32'hFFF);
      note("route table after the APB reset");
      void'(connect(9, SET0_ADDRESS));
      void'(connect(10, TABLE_ADDRESS_33));
      wait_all_done(15.0);
    endtask

    // Change the rate while ten phys carry full-rate connections
    // The link rates follow only once the connections have ended, because
    // they are static while a phy carries a pathway.
    static task change_rate_under_traffic(bit to_slow, logic [3:0] rate);
      Request connections [$];
      note($sformatf("rate change to %s under full traffic", to_slow ? "1.5 Gbps" : "3.0 Gbps"));
      connections.push_back(long_request(0, HOST_ADDRESS, 600, rate));
      connections.push_back(long_request(2, drive_address(3), 600, rate));
      connections.push_back(long_request(4, drive_address(5), 600, rate));
      connections.push_back(long_request(6, drive_address(7), 600, rate));
      connections.push_back(long_request(9, drive_address(1), 600, rate));
      foreach (connections[i]) wait_state(connections[i], STATE_OPEN);
      wait_cycles(40);
      expected_link_period = 0.0;
      apb_write_ok(REG_RATE, {31'h0, to_slow});
      finish_rate_change(to_slow, 1'b0);
      wait_all_done(60.0);
      for (int p = 0; p < PHYS; p++) link_rate[p] = !to_slow;
    endtask

    // Rate changes idle and under traffic, APB reset alone in 1.5 Gbps mode
    static task test_rate();
      Request r, waiting;
      configure_shelf();
      change_rate(1'b1, 1'b1);

      note("1.5 Gbps traffic");
      void'(long_request(0, HOST_ADDRESS, 500, 4'h8));
      void'(long_request(2, drive_address(3), 500, 4'h8));
      void'(long_request(4, drive_address(5), 500, 4'h8));
      void'(long_request(6, drive_address(7), 500, 4'h8));
      r = new_request(1, HOST_ADDRESS, 4'h9);
      present(r);
      waiting = new_request(9, drive_address(0), 4'h8, 16'h0100);
      waiting.gap = 0;
      present(waiting, 20);
      wait_us(3.0);
      pulse_apb_reset(400.0);
      apb_read_check(REG_RATE, 32'h1, 32'h1, 8);
      apb_read_check(REG_RATE_STATUS, 32'hE, 32'hF);
      wait_all_done(30.0);

      change_rate(1'b0);
      void'(connect(0, HOST_ADDRESS));
      void'(connect(4, drive_address(5)));
      wait_all_done(5.0);

      change_rate_under_traffic(1'b1, 4'h9);
      change_rate_under_traffic(1'b0, 4'h8);
      void'(connect(0, HOST_ADDRESS));
      void'(connect(4, drive_address(5)));
      wait_all_done(5.0);
    endtask

    // Fabric reset against APB accesses, register map
    static task test_fabric_apb();
      logic [31:0] value;
      bit error, aborted;
      int waits;
      realtime done_at;
      logic [11:0] unmapped [10] = '{12'h00C, 12'h018, 12'h03C, 12'h070, 12'h0E4, 12'h0FC, 12'h10C, 12'h200, 12'h7FC, 12'hFFC};

      // Read everything twice, because a read must leave the register as it was
      note("reset values");
      repeat (2) begin
        apb_read_check(REG_RATE, 32'h0, 32'h1);
        apb_read_check(REG_RATE_STATUS, 32'h8, 32'hF);
        apb_read_check(REG_ROUTE_CTRL, 32'h0, 32'hF3);
        apb_read_check(REG_PPT, 32'h7, 32'hF);
        for (int p = 0; p < PHYS; p++) begin
          apb_read_check(REG_PORT_MAP + 12'(4 * p), 32'(p), 32'hF);
          apb_read_check(REG_ATTACHED_LO + 12'(8 * p), 32'h0);
          apb_read_check(REG_ATTACHED_HI + 12'(8 * p), 32'h0);
        end
        apb_read_check(REG_ATTACHED_VALID, 32'h0, 32'hFFF);
        apb_read_check(REG_TABLE_DATA_LO, 32'h0);
        apb_read_check(REG_TABLE_DATA_HI, 32'h0);
      end

      note("unmapped addresses and ways");
      foreach (unmapped[i]) apb_expect_error(1'b0, unmapped[i]);
      apb_expect_error(1'b1, 12'h0F0, 32'h1);
      apb_expect_error(1'b1, REG_TABLE_CMD, 32'h0000_0612);
      apb_expect_error(1'b1, REG_TABLE_CMD, 32'h0000_0812);
      apb_expect_error(1'b1, REG_TABLE_CMD, 32'h0000_0F12);

      note("address bits 1:0, read-only registers, TABLE_CMD reads");
      apb_read_check(12'h002, ID_VALUE);
      apb_read_check(12'h017, 32'h7, 32'hF);
      apb_write_ok(REG_ID, 32'h1234_5678);
      apb_read_check(REG_ID, ID_VALUE);
      apb_write_ok(REG_RATE_STATUS, 32'hF);
      apb_read_check(REG_RATE_STATUS, 32'h8, 32'hF);
      apb_write_ok(REG_TABLE_CMD, 32'h0000_05FF);
      table_model[8'hFF * 16 + 5] = 64'h0;
      apb_read_check(REG_TABLE_CMD, 32'h0);

      note("write and read back");
      set_port(3, 10);
      repeat (2) apb_read_check(REG_PORT_MAP + 12'hC, 32'hA, 32'hF);
      set_port(3, 3);
      set_attached(5, 64'hDEAD_BEEF_0123_4567);
      repeat (2) apb_read_check(REG_ATTACHED_LO + 12'h28, 32'h0123_4567);
      repeat (2) apb_read_check(REG_ATTACHED_HI + 12'h28, 32'hDEAD_BEEF);
      set_attached_valid(12'hA5A);
      repeat (2) apb_read_check(REG_ATTACHED_VALID, 32'hA5A, 32'hFFF);
      set_route_ctrl(1'b1, 1'b1, 15);
      repeat (2) apb_read_check(REG_ROUTE_CTRL, 32'hF3, 32'hF3);
      set_route_ctrl(1'b0, 1'b1, 6);
      repeat (2) apb_read_check(REG_ROUTE_CTRL, 32'h62, 32'hF3);
      set_ppt(12);
      repeat (2) apb_read_check(REG_PPT, 32'hC, 32'hF);
      apb_write_ok(REG_TABLE_DATA_LO, 32'h89AB_CDEF);
      apb_write_ok(REG_TABLE_DATA_HI, 32'h1357_9BDF);
      table_data = 64'h1357_9BDF_89AB_CDEF;
      repeat (2) apb_read_check(REG_TABLE_DATA_LO, 32'h89AB_CDEF);
      repeat (2) apb_read_check(REG_TABLE_DATA_HI, 32'h1357_9BDF);

      note("RATE written while a change is busy");
      expected_link_period = 0.0;
      apb_write_ok(REG_RATE, 32'h1);
      apb_expect_error(1'b1, REG_RATE, 32'h0);
      finish_rate_change(1'b1);
      change_rate(1'b0);

      note("fabric reset while a fabric access waits");
      fork
        begin
          apb_access(1'b1, REG_PPT, 32'h3, value, error, waits, aborted);
          done_at = $realtime;
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          #10.0;
          pulse_fabric_reset(400.0);
        end
      join
      if (done_at > fab_assert_at && !error) fail("write cut off by the fabric reset ended without slverr");
      if (done_at > fab_assert_at) note("the fabric reset cut the write off");
      else note("the write finished before the fabric reset");
      fork
        begin
          apb_access(1'b0, REG_ROUTE_CTRL, 32'h0, value, error, waits, aborted);
          done_at = $realtime;
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          #30.0;
          pulse_fabric_reset(400.0);
        end
      join
      if (done_at > fab_assert_at && !error) fail("read cut off by the fabric reset ended without slverr");
      if (done_at > fab_assert_at) note("the fabric reset cut the read off");
      else note("the read finished before the fabric reset");

      note("accesses while the fabric is in reset");
      fork
        pulse_fabric_reset(1500.0);
        begin
          #300.0;
          apb_expect_error(1'b0, REG_ROUTE_CTRL, 32'h0, 3);
          apb_expect_error(1'b1, REG_TABLE_CMD, 32'h0000_0044, 3);
          apb_read_check(REG_ID, ID_VALUE);
        end
      join
      apb_access(1'b0, REG_PPT, 32'h0, value, error, waits, aborted);
      if (!error && value[3:0] != 4'h7) fail($sformatf("PPT reads %h right after the fabric reset", value));

      note("table write answered only once it is performed");
      configure_shelf(1'b1);
      table_clear_set(8'h44);
      table_write(8'h44, 4, route_entry(PERSIST_ADDRESS, 2));
      pulse_fabric_reset(300.0);
      wait_fabric_up();
      apb_write_ok(REG_TABLE_DATA_LO, route_entry(CUT_ADDRESS, 3)[31:0]);
      apb_write_ok(REG_TABLE_DATA_HI, route_entry(CUT_ADDRESS, 3)[63:32]);
      table_data = route_entry(CUT_ADDRESS, 3);
      fork
        begin
          apb_access(1'b1, REG_TABLE_CMD, 32'h0000_0544, value, error, waits, aborted);
          done_at = $realtime;
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          #10.0;
          pulse_fabric_reset(300.0);
        end
      join
      if (done_at > fab_assert_at && !error) fail("table write cut off by the fabric reset ended without slverr");
      table_model.delete(8'h44 * 16 + 5);
      configure_shelf(1'b1);
      void'(connect(8, PERSIST_ADDRESS));
      wait_all_done(5.0);
    endtask

    // Route results and rejects
    static task test_rejects();
      Request r;
      configure_shelf(1'b1);
      note("clearing the table sets in use");
      table_clear_set(8'hA5);
      table_clear_set(8'h33);
      table_clear_set(8'h5A);
      table_clear_set(int'(drive_address(5)) & 8'hFF);
      table_clear_set(int'(drive_address(7)) & 8'hFF);
      table_write(8'h33, 0, route_entry(HOST_SIDE_ADDRESS, 8));
      table_write(8'h33, 1, route_entry(PHY7_ENTRY_ADDRESS, 7));
      table_write(8'h33, 2, route_entry(ABSENT_PORT_ADDRESS, 13));
      table_write(8'h5A, 0, route_entry(OTHER_TAG_ADDRESS, 1));
      table_write(8'h5A, 1, route_entry(WAYS_ADDRESS, 3, 1'b0));
      table_write(8'h5A, 2, route_entry(WAYS_ADDRESS, 4));
      table_write(8'h5A, 5, route_entry(WAYS_ADDRESS, 6));
      table_write(int'(drive_address(5)) & 8'hFF, 3, route_entry(drive_address(5), 2));

      note("misses and the subtractive port");
      void'(connect(9, UNKNOWN_ADDRESS));
      void'(connect(2, UNKNOWN_ADDRESS));
      wait_all_done(5.0);

      note("own port");
      void'(connect(3, drive_address(3)));
      void'(connect(5, drive_address(5), 16, 4'hA));
      void'(connect(8, HOST_SIDE_ADDRESS));
      wait_all_done(5.0);

      note("connection rates");
      void'(connect(1, drive_address(5), 16, 4'hA));
      void'(connect(2, drive_address(6), 16, 4'h0));
      void'(connect(3, drive_address(7), 16, 4'hB));
      wait_all_done(5.0);
      link_rate[6] = 1'b0;
      void'(connect(1, drive_address(6), 16, 4'h9));
      wait_all_done(5.0);
      void'(connect(1, drive_address(6), 40, 4'h8));
      wait_all_done(5.0);
      link_rate[6] = 1'b1;

      note("table ports");
      void'(connect(2, ABSENT_PORT_ADDRESS));
      void'(connect(9, WAYS_ADDRESS));
      void'(connect(10, drive_address(5)));
      wait_all_done(5.0);

      note("table write followed at once by a lookup of its set");
      table_write(8'h5A, 2, route_entry(WAYS_ADDRESS, 1));
      void'(connect(9, WAYS_ADDRESS));
      wait_all_done(5.0);

      note("every way of the set valid, a tag in none of them");
      table_write(8'h33, 3, route_entry(WAY3_ADDRESS, 5));
      table_write(8'h33, 4, route_entry(WAY4_ADDRESS, 6));
      table_write(8'h33, 5, route_entry(WAY5_ADDRESS, 3));
      void'(connect(2, NO_WAY_ADDRESS));
      void'(connect(9, NO_WAY_ADDRESS));
      wait_all_done(5.0);
      void'(connect(10, WAY5_ADDRESS));
      wait_all_done(5.0);

      note("table disabled");
      set_route_ctrl(1'b0, 1'b1, 8);
      void'(connect(2, WAYS_ADDRESS));
      void'(connect(9, WAYS_ADDRESS));
      wait_all_done(5.0);

      note("no subtractive port");
      set_route_ctrl(1'b1, 1'b0, 8);
      void'(connect(2, UNKNOWN_ADDRESS));
      wait_all_done(5.0);

      note("drive 5 as the subtractive port");
      set_route_ctrl(1'b1, 1'b1, 5);
      void'(connect(2, UNKNOWN_ADDRESS));
      void'(connect(9, UNKNOWN_ADDRESS));
      wait_all_done(5.0);
      void'(connect(5, UNKNOWN_ADDRESS));
      wait_all_done(5.0);

      // Take every phy of the port out of service, so the miss finds no ready phy
      note("every port as the subtractive port, with no ready phy");
      for (int port = 0; port < 16; port++) begin
        for (int p = 0; p < PHYS; p++) link_ready[p] = port_of[p] != port;
        set_route_ctrl(1'b1, 1'b1, port);
        void'(connect((port == 0) ? 1 : 0, UNKNOWN_ADDRESS));
        wait_all_done(5.0);
      end
      for (int p = 0; p < PHYS; p++) link_ready[p] = 1'b1;
      set_route_ctrl(1'b1, 1'b1, 8);

      note("phy 7 not ready");
      link_ready[7] = 1'b0;
      void'(connect(9, drive_address(7)));
      void'(connect(2, PHY7_ENTRY_ADDRESS));
      r = new_request(7, HOST_ADDRESS);
      present(r);
      broadcast(7, 1);
      wait_all_done(8.0);
      link_ready[7] = 1'b1;
      void'(connect(9, drive_address(7)));
      wait_all_done(5.0);

      note("ten phys wait for drive 3, whose phy goes down");
      port_down_while_waiting(1'b0);
      note("ten phys wait for drive 3, whose phy comes back at 1.5 Gbps");
      port_down_while_waiting(1'b1);
    endtask

    // Take down the destination phy of waiting requests, as soon as its
    // connection with drive 2 has closed and before the phy can be granted
    // Every other phy waits, because the reject is built once for each source.
    static task port_down_while_waiting(bit back_slow);
      Request busy, r;
      Request waiting [$];
      realtime down_at;
      int code = back_slow ? REJECT_RATE : REJECT_NO_DESTINATION;
      int counted;

      busy = long_request(2, drive_address(3), 60);
      wait_state(busy, STATE_OPEN);
      for (int source = 0; source < PHYS; source++) begin
        if (source == 2 || source == 3) continue;
        r = new_request(source, drive_address(3));
        present(r);
        waiting.push_back(r);
      end
      foreach (waiting[i]) wait_state(waiting[i], STATE_WAITING);
      while (!busy.dest_done) wait_cycles(1);
      foreach (waiting[i])
        if (waiting[i].state != STATE_WAITING || waiting[i].forwarded) begin
          fail($sformatf("%s no longer waits when phy 3 closes", request_text(waiting[i])));
          return;
        end

      // Drop link_ready, and bring it back at 1.5 Gbps within four link cycles
      counted = responses_checked[code];
      set_link(3, 1'b0, 1'b1);
      down_at = $realtime;
      if (back_slow) begin
        wait_cycles(4);
        set_link(3, 1'b1, 1'b0);
      end
      foreach (waiting[i])
        if (waiting[i].code != code) fail($sformatf("bench predicts response %0d for %s", waiting[i].code,
                                                    request_text(waiting[i])));

      // Expect exactly one reject on every waiting phy
      foreach (waiting[i]) wait_done(waiting[i], 3.0);
      note($sformatf("waiting phys answered by %0.2f us after phy 3 went down", ($realtime - down_at) / 1000.0));
      wait_us(1.0);
      if (responses_checked[code] != counted + waiting.size())
        fail($sformatf("%0d responses %0d to %0d waiting requests", responses_checked[code] - counted, code,
                       waiting.size()));
      set_link(3, 1'b1, 1'b1);
      wait_all_done(5.0);
      wait_cycles(10);
    endtask

    // Wide port, link rates and arbitration order
    static task test_wide_port();
      Request r, slow, fast, low, high, busy;
      Request firsts [$];

      configure_shelf();
      note("host port with phy 10 at 1.5 Gbps");
      link_rate[10] = 1'b0;
      for (int d = 0; d < 3; d++) firsts.push_back(long_request(d, HOST_ADDRESS, 300));
      foreach (firsts[i]) wait_state(firsts[i], STATE_OPEN);
      fast = new_request(3, HOST_ADDRESS, 4'h9);
      fast.source_dwords = 40;
      present(fast);
      slow = new_request(4, HOST_ADDRESS, 4'h8);
      slow.source_dwords = 60;
      slow.dest_dwords = 60;
      present(slow, 60);
      wait_forwarded(slow);
      if (slow.dest_phy != 10) fail($sformatf("1.5 Gbps connection took phy %0d", slow.dest_phy));
      if (fast.forwarded && fast.dest_phy == 10) fail("3.0 Gbps connection took the 1.5 Gbps phy");
      wait_all_done(15.0);
      link_rate[10] = 1'b1;

      note("1.5 Gbps connection between 3.0 Gbps phys");
      r = long_request(5, drive_address(6), 120, 4'h8);
      wait_all_done(10.0);

      note("no phy at the connection rate");
      link_rate[7] = 1'b0;
      void'(connect(5, drive_address(7), 16, 4'h9));
      wait_all_done(5.0);
      link_rate[7] = 1'b1;

      note("equal AWT and address, lower phy wins");
      busy = long_request(2, drive_address(3), 150);
      wait_state(busy, STATE_OPEN);
      low = new_request(8, drive_address(3), 4'h9, 16'h0040);
      high = new_request(9, drive_address(3), 4'h9, 16'h0040);
      present(low, 2);
      present(high, 2);
      wait_forwarded(low, 10.0);
      if (high.forwarded) fail("phy 9 won against phy 8 with equal AWT and address");
      wait_all_done(10.0);

      note("larger AWT wins");
      busy = long_request(2, drive_address(3), 150);
      wait_state(busy, STATE_OPEN);
      low = new_request(9, drive_address(3), 4'h9, 16'h0010);
      high = new_request(11, drive_address(3), 4'h9, 16'h0100);
      present(low, 2);
      present(high, 2);
      wait_forwarded(high, 10.0);
      if (low.forwarded) fail("the smaller AWT won");
      wait_all_done(10.0);

      note("saturated AWT, larger source address wins");
      busy = long_request(5, drive_address(6), 150);
      wait_state(busy, STATE_OPEN);
      low = new_request(0, drive_address(6), 4'h9, 16'h7FFF);
      high = new_request(1, drive_address(6), 4'h9, 16'h7FFF);
      present(low, 2);
      present(high, 2);
      wait_forwarded(high, 10.0);
      if (low.forwarded) fail("the smaller source address won");
      wait_all_done(10.0);

      // Each round parks requests on a busy phy, then opens the phys that
      // hold them. The bench fails any OPEN forwarded to such a phy.
      note("drives 0 to 3 wait for drive 5, then are opened");
      busy = long_request(8, drive_address(5), 200);
      wait_state(busy, STATE_OPEN);
      for (int drive = 0; drive < 4; drive++) void'(connect(drive, drive_address(5)));
      wait_cycles(20);
      void'(connect(9, drive_address(0)));
      void'(connect(10, drive_address(1)));
      void'(connect(11, drive_address(2)));
      void'(connect(4, drive_address(3)));
      wait_all_done(40.0);

      note("drives 4 to 7 wait for drive 0, then are opened");
      busy = long_request(8, drive_address(0), 200);
      wait_state(busy, STATE_OPEN);
      for (int drive = 4; drive < 8; drive++) void'(connect(drive, drive_address(0)));
      wait_cycles(20);
      void'(connect(9, drive_address(4)));
      void'(connect(10, drive_address(5)));
      void'(connect(11, drive_address(6)));
      void'(connect(1, drive_address(7)));
      wait_all_done(40.0);

      note("every host phy waits for drive 5, then the host port is opened");
      busy = long_request(4, drive_address(5), 200);
      wait_state(busy, STATE_OPEN);
      for (int host = 8; host < PHYS; host++) void'(connect(host, drive_address(5)));
      wait_cycles(20);
      void'(connect(0, HOST_ADDRESS));
      wait_all_done(40.0);
    endtask

    // Collide an OPEN from a drive with one forwarded to it from a host phy
    static task collide(int host, int drive, int verdict);
      Request i, k;
      logic [63:0] target = (verdict == BACKOFF_REVERSE_PATH) ? HOST_ADDRESS : drive_address((drive + 1) % 8);
      i = new_request(host, drive_address(drive), 4'h9, 16'h0100);
      i.answer = ANSWER_HOLD;
      present(i);
      wait_forwarded(i);
      wait_cycles(4);
      k = new_request(drive, target, 4'h9, (verdict == ARB_LOST) ? 16'h0040 : 16'h0300);
      k.allow_busy = 1'b1;
      if (verdict == ARB_LOST) begin
        k.outcome = OUTCOME_ARB_LOST;
      end else begin
        i.outcome = OUTCOME_BACKOFF;
        i.code = verdict;
        i.backoff_armed = 1'b1;
        i.source_due = $realtime + 2500.0;
        i.dest_due = $realtime + 2500.0;
      end
      present(k);
      wait_done(k);
      if (verdict == ARB_LOST) begin
        i.answer = ANSWER_ACCEPT;
        i.answer_cycle = link_cycle + 2;
      end
      wait_done(i);
    endtask

    // Collisions on a destination phy, teardown
    static task test_collisions();
      Request i, k, r;
      configure_shelf();

      note("backoff retry");
      i = new_request(8, drive_address(3), 4'h9, 16'h0010);
      i.answer = ANSWER_HOLD;
      present(i);
      wait_forwarded(i);
      wait_cycles(4);
      k = new_request(3, drive_address(5), 4'h9, 16'h0200);
      k.allow_busy = 1'b1;
      i.outcome = OUTCOME_BACKOFF;
      i.code = BACKOFF_RETRY;
      i.backoff_armed = 1'b1;
      i.source_due = $realtime + 2500.0;
      i.dest_due = $realtime + 2500.0;
      present(k);
      wait_done(i);
      wait_done(k);

      note("backoff reverse path");
      i = new_request(9, drive_address(4), 4'h9, 16'h0010);
      i.answer = ANSWER_HOLD;
      present(i);
      wait_forwarded(i);
      wait_cycles(4);
      k = new_request(4, HOST_ADDRESS, 4'h9, 16'h0200);
      k.allow_busy = 1'b1;
      i.outcome = OUTCOME_BACKOFF;
      i.code = BACKOFF_REVERSE_PATH;
      i.backoff_armed = 1'b1;
      i.source_due = $realtime + 2500.0;
      i.dest_due = $realtime + 2500.0;
      present(k);
      wait_done(i);
      wait_done(k);

      note("arbitration lost");
      i = new_request(10, drive_address(5), 4'h9, 16'h0300);
      i.answer = ANSWER_HOLD;
      present(i);
      wait_forwarded(i);
      wait_cycles(4);
      k = new_request(5, HOST_ADDRESS, 4'h9, 16'h0100);
      k.allow_busy = 1'b1;
      k.outcome = OUTCOME_ARB_LOST;
      present(k);
      wait_done(k);
      i.answer = ANSWER_ACCEPT;
      i.answer_cycle = link_cycle + 2;
      wait_done(i);

      note("equal AWT, larger source address wins");
      i = new_request(8, drive_address(6), 4'h9, 16'h0020);
      i.answer = ANSWER_HOLD;
      present(i);
      wait_forwarded(i);
      wait_cycles(4);
      k = new_request(6, drive_address(2), 4'h9, i.forwarded_awt);
      k.allow_busy = 1'b1;
      i.outcome = OUTCOME_BACKOFF;
      i.code = BACKOFF_RETRY;
      i.backoff_armed = 1'b1;
      i.source_due = $realtime + 2500.0;
      i.dest_due = $realtime + 2500.0;
      present(k);
      wait_done(i);
      wait_done(k);

      i = new_request(7, drive_address(6), 4'h9, 16'h0020);
      i.answer = ANSWER_HOLD;
      present(i);
      wait_forwarded(i);
      wait_cycles(4);
      k = new_request(6, drive_address(2), 4'h9, i.forwarded_awt);
      k.allow_busy = 1'b1;
      k.outcome = OUTCOME_ARB_LOST;
      present(k);
      wait_done(k);
      i.answer = ANSWER_ACCEPT;
      i.answer_cycle = link_cycle + 2;
      wait_done(i);

      note("collisions on every drive from every host phy");
      for (int host = 8; host < PHYS; host++)
        for (int drive = 0; drive < 8; drive++)
          case ((host + drive) % 3)
            0: collide(host, drive, ARB_LOST);
            1: collide(host, drive, BACKOFF_RETRY);
            default: collide(host, drive, BACKOFF_REVERSE_PATH);
          endcase

      note("OPEN_REJECT from the destination");
      r = new_request(11, drive_address(7));
      r.answer = ANSWER_REJECT;
      present(r);
      wait_done(r);

      note("close in turn, breaks, a break of a partial pathway");
      r = new_request(0, HOST_ADDRESS);
      r.source_dwords = 10;
      r.dest_dwords = 90;
      r.close_delay = 5;
      present(r);
      r = new_request(1, drive_address(2));
      r.ending = END_BREAK_SOURCE;
      r.source_dwords = 40;
      r.dest_dwords = 400;
      present(r);
      r = new_request(9, drive_address(4));
      r.ending = END_BREAK_DEST;
      r.source_dwords = 400;
      r.dest_dwords = 40;
      present(r);
      r = new_request(3, drive_address(5));
      r.answer = ANSWER_BREAK;
      present(r);
      wait_all_done(15.0);

      // Vary the phase of each BREAK and REJECT against the partner's stream
      // Every round ends its four pathways one link cycle later than the round before.
      note("dwords of the partner after a BREAK or REJECT");
      for (int round = 0; round < 10; round++) begin
        r = new_request(1, drive_address(2));
        r.ending = END_BREAK_SOURCE;
        r.gap = 0;
        r.source_dwords = 12 + round;
        r.dest_dwords = 400;
        present(r);
        r = new_request(0, drive_address(5));
        r.ending = END_BREAK_DEST;
        r.gap = 0;
        r.source_dwords = 400;
        r.dest_dwords = 12 + round;
        present(r);
        r = new_request(8, drive_address(3));
        r.answer = ANSWER_REJECT;
        r.answer_delay = 8 + round;
        r.early_dwords = 400;
        r.early_after_open = 1'b1;
        present(r);
        r = new_request(9, drive_address(4));
        r.answer = ANSWER_BREAK;
        r.answer_delay = 8 + round;
        r.early_dwords = 400;
        r.early_after_open = 1'b1;
        present(r);
        wait_all_done(10.0);
      end
      note($sformatf("%0d and %0d dwords presented one and two link cycles after the BREAK or REJECT were delivered",
                     after_stop_delivered[1], after_stop_delivered[2]));

      note("every phy closing well ahead of its partner");
      for (int batch = 0; batch < 2; batch++) begin
        for (int source = 6 * batch; source < 6 * batch + 6; source++) begin
          if (source < 4) r = new_request(source, HOST_ADDRESS);
          else if (source < 6) r = new_request(source, drive_address(source + 2));
          else r = new_request(source, drive_address(source - 6));
          r.source_dwords = 4;
          r.dest_dwords = 80;
          present(r);
        end
        wait_all_done(10.0);
      end

      note("reserved event and early dwords");
      r = long_request(6, drive_address(7), 200);
      wait_state(r, STATE_OPEN);
      wait_cycles(30);
      extra_event[6] = EVENT_RESERVED;
      extra_event[7] = 3'd7;
      r = new_request(10, drive_address(1));
      r.early_dwords = 3;
      r.answer_delay = 12;
      present(r);
      wait_all_done(10.0);
    endtask

    // Pathway blockage
    static task test_blockage();
      Request j0, j1, w9, w10, j, l, i9, k5, h, w, held_drive;
      configure_shelf(1'b0, 3);

      note("drive OPENs held by the upstream expander on phys 8 and 11");
      j0 = new_request(0, HOST_ADDRESS);
      j0.answer = ANSWER_HOLD;
      present(j0);
      wait_forwarded(j0);
      if (j0.dest_phy != 8) fail($sformatf("drive 0 went out on phy %0d", j0.dest_phy));
      j1 = new_request(1, HOST_ADDRESS);
      j1.answer = ANSWER_HOLD;
      w9 = new_request(9, drive_address(0));
      w10 = new_request(10, drive_address(1));
      w9.blocked_count = 8'd3;
      build_body(w9);
      w9.outcome = OUTCOME_BLOCKED_OR_FORWARD;
      w10.outcome = OUTCOME_BLOCKED_OR_FORWARD;
      w9.window_low_us = ppt_us - 1.05;
      w9.window_high_us = ppt_us + 2.0;
      w10.window_low_us = ppt_us - 1.05;
      w10.window_high_us = ppt_us + 2.0;
      present(j1, 2);
      present(w9, 2);
      present(w10, 2);
      wait_forwarded(j1);
      if (j1.dest_phy != 11) fail($sformatf("drive 1 went out on phy %0d", j1.dest_phy));
      while (!w9.source_done && !w10.source_done) #20.0;
      note($sformatf("phy %0d rejected first", w9.source_done ? 9 : 10));
      j0.answer = ANSWER_ACCEPT;
      j0.answer_cycle = link_cycle + 2;
      j1.answer = ANSWER_ACCEPT;
      j1.answer_cycle = link_cycle + 2;
      wait_all_done(20.0);
      if (w9.outcome != OUTCOME_REJECT && w10.outcome != OUTCOME_REJECT) fail("no pathway blocked reject");
      if (w9.outcome == OUTCOME_REJECT && w10.outcome == OUTCOME_REJECT) fail("both host requests were rejected");

      note("blockage through the host port and a cascade port on phys 4 and 5");
      set_port(5, 4);
      phy_address[4] = CASCADE_ADDRESS;
      phy_address[5] = CASCADE_ADDRESS;
      set_attached(4, CASCADE_ADDRESS);
      set_attached(5, CASCADE_ADDRESS);
      for (int round = 0; round < 2; round++) begin
        j = new_request(0, CASCADE_ADDRESS);
        j.answer = ANSWER_HOLD;
        l = new_request(1, HOST_ADDRESS);
        l.answer = ANSWER_HOLD;
        present(j);
        present(l);
        wait_forwarded(j);
        wait_forwarded(l);
        if (j.dest_phy != 4 || l.dest_phy != 8) fail("cascade or host OPEN took an unexpected phy");
        i9 = new_request(9, drive_address(0));
        k5 = new_request(5, drive_address(1));
        if (round == 0) begin
          i9.blocked_count = 8'd5;
          k5.blocked_count = 8'd2;
          build_body(i9);
          build_body(k5);
        end
        if (round == 0) begin
          k5.outcome = OUTCOME_REJECT;
          k5.code = REJECT_PATHWAY_BLOCKED;
          k5.window_low_us = ppt_us - 1.05;
          k5.window_high_us = ppt_us + 2.0;
        end else begin
          i9.outcome = OUTCOME_REJECT;
          i9.code = REJECT_PATHWAY_BLOCKED;
          i9.window_low_us = ppt_us - 1.05;
          i9.window_high_us = ppt_us + 2.0;
        end
        present(i9, 2);
        present(k5, 2);
        while (!i9.source_done && !k5.source_done) #20.0;
        note($sformatf("round %0d: phy %0d rejected", round, i9.source_done ? 9 : 5));
        wait_us(0.3);
        j.answer = ANSWER_ACCEPT;
        j.answer_cycle = link_cycle + 2;
        l.answer = ANSWER_ACCEPT;
        l.answer_cycle = link_cycle + 2;
        wait_all_done(20.0);
      end
      set_port(5, 5);
      phy_address[4] = drive_address(4);
      phy_address[5] = drive_address(5);
      set_attached(4, drive_address(4));
      set_attached(5, drive_address(5));

      note("healthy case, the upstream answers within a microsecond");
      h = new_request(1, HOST_ADDRESS);
      h.answer_delay = 45;
      h.source_dwords = 100;
      h.dest_dwords = 100;
      present(h);
      wait_forwarded(h);
      w = new_request(9, drive_address(1));
      present(w, 1);
      wait_all_done(15.0);

      note("drives 0 and 1 opening each other");
      w9 = new_request(0, drive_address(1));
      w10 = new_request(1, drive_address(0));
      w9.outcome = OUTCOME_REJECT;
      w9.code = REJECT_PATHWAY_BLOCKED;
      w9.window_low_us = ppt_us - 1.05;
      w9.window_high_us = ppt_us + 2.0;
      present(w9, 2);
      present(w10, 2);
      wait_all_done(15.0);

      note("waiting on a partial pathway that is not in a cycle");
      held_drive = new_request(3, drive_address(5));
      held_drive.answer = ANSWER_HOLD;
      present(held_drive);
      wait_forwarded(held_drive);
      w = new_request(2, drive_address(3));
      present(w, 1);
      wait_us(2.0 * ppt_us + 1.0);
      held_drive.answer = ANSWER_ACCEPT;
      held_drive.answer_cycle = link_cycle + 2;
      wait_all_done(10.0);

      note("a cycle that forms while a search runs");
      set_ppt(1);
      link_ready[10] = 1'b0;
      link_ready[11] = 1'b0;
      wait_cycles(10);
      for (int round = 0; round < 4; round++) blockage_race(round);
      link_ready[10] = 1'b1;
      link_ready[11] = 1'b1;
      set_ppt(3);
    endtask

    // Cycle that forms while a search runs
    // Drive 0 opens the host while host phy 9 opens drive 0, with phys 10
    // and 11 down and phy 8 in a connection. Only when that connection
    // closes and drive 0 takes phy 8 do the two form a cycle. A forward
    // from drive 6 to drive 7 starts a search just before, and the close is
    // moved 6 link cycles later in each round, so drive 0's new pathway
    // changes a phy of that search at a different step.
    static task blockage_race(int round);
      Request busy, host, drive, other;
      realtime won_at;

      // Open the connection on phy 8
      busy = new_request(5, HOST_ADDRESS);
      busy.source_dwords = 4;
      busy.dest_dwords = 4;
      busy.close_delay = 1000000;
      present(busy);
      wait_state(busy, STATE_OPEN);
      if (busy.dest_phy != 8) fail($sformatf("round %0d: drive 5 went out on phy %0d", round, busy.dest_phy));

      // Make drive 0 and host phy 9 open each other
      drive = new_request(0, HOST_ADDRESS);
      drive.answer = ANSWER_HOLD;
      host = new_request(9, drive_address(0));
      host.outcome = OUTCOME_REJECT;
      host.code = REJECT_PATHWAY_BLOCKED;
      present(drive, 2);
      present(host, 2);
      wait_state(drive, STATE_WAITING);
      wait_us(ppt_us + 2.0);

      // Start a search, then close the connection into it
      other = new_request(6, drive_address(7));
      other.answer = ANSWER_HOLD;
      present(other);
      wait_cycles(6 * round);
      busy.source_wait = 0;
      busy.dest_wait = 0;

      // Expect the reject once drive 0 holds phy 8
      wait_state(drive, STATE_WON);
      won_at = $realtime;
      wait_forwarded(drive);
      if (drive.dest_phy != 8) fail($sformatf("round %0d: drive 0 went out on phy %0d", round, drive.dest_phy));
      while (!host.source_done && $realtime < won_at + (ppt_us + 2.0) * 1000.0) #20.0;
      if (host.source_done) note($sformatf("round %0d: phy 9 rejected", round));
      else fail($sformatf("round %0d: host phy 9 still waits %0.1f us after the cycle formed", round, ppt_us + 2.0));

      // Release the held pathways
      drive.answer = ANSWER_ACCEPT;
      drive.answer_cycle = link_cycle + 2;
      other.answer = ANSWER_ACCEPT;
      other.answer_cycle = link_cycle + 2;
      wait_all_done(15.0);
    endtask

    // Broadcast fan-out
    static task test_broadcasts();
      Request r;
      configure_shelf();
      note("from the host port");
      broadcast(8, 1);
      wait_us(1.5);
      note("from a drive");
      broadcast(3, 2);
      wait_us(1.5);

      note("one type from eight phys in two cycles, and every type from phy 9");
      for (int p = 0; p < 4; p++) broadcast(p, 2, 1);
      for (int p = 4; p < 8; p++) broadcast(p, 2, 2);
      for (int kind = 0; kind < 4; kind++) broadcast(9, kind, 1 + kind);
      wait_us(2.0);

      note("during a connection");
      r = long_request(0, HOST_ADDRESS, 300);
      wait_state(r, STATE_OPEN);
      wait_cycles(20);
      broadcast(5, 3);
      broadcast(8, 0);
      broadcast(0, 1, 5);
      wait_all_done(10.0);

      note("phy 6 not ready, phys 4 and 5 as one port");
      link_ready[6] = 1'b0;
      broadcast(6, 1);
      broadcast(2, 3);
      wait_us(1.5);
      link_ready[6] = 1'b1;
      set_port(5, 4);
      broadcast(4, 0);
      broadcast(8, 2);
      wait_us(1.5);
      set_port(5, 5);

      note("a broadcast from each phy alone");
      for (int source = 0; source < PHYS; source++) begin
        broadcast(source, source % 4);
        wait_us(0.5);
      end

      note("all four types arriving at once");
      for (int group = 0; group < 3; group++) begin
        for (int kind = 0; kind < 4; kind++) broadcast(4 * group + kind, kind);
        wait_us(1.5);
      end

      note("broadcasts on every phy in every cycle");
      for (int step = 0; step < 16; step++)
        for (int source = 0; source < PHYS; source++) broadcast(source, (source + step) % 4, 1 + step);
      wait_us(2.0);
    endtask

    // Every OPEN field forwarded
    static task test_fields();
      Request r, busy;
      int source;
      logic [63:0] destination;
      configure_shelf();

      note("OPEN frames with varied fields");
      for (int n = 0; n < 12; n++) begin
        source = (n % 2 == 0) ? 8 + (n / 2) % 4 : n % 8;
        destination = (source >= 8) ? drive_address((n * 3) % 8) : HOST_ADDRESS;
        r = new_request(source, destination, (n % 3 == 0) ? 4'h8 : 4'h9, 16'(random32() & 32'h3FFF));
        r.byte0 = {random32() % 2 == 0, 3'(random32()), 4'h1};
        r.features = 4'(random32());
        r.tag = 16'(random32());
        r.byte20 = 8'(random32());
        r.blocked_count = 8'(random32());
        r.dword6 = random32();
        build_body(r);
        predict_route(r);
        present(r, 1 + n);
        if (n % 4 == 3) wait_all_done(10.0);
      end
      wait_all_done(10.0);

      note("AWT counting and saturation");
      busy = long_request(2, drive_address(3), 300);
      wait_state(busy, STATE_OPEN);
      r = new_request(9, drive_address(3), 4'h9, 16'h7FFE);
      present(r);
      r = new_request(10, drive_address(3), 4'h9, 16'h1234);
      present(r, 5);
      wait_all_done(20.0);

      note("stray dwords on idle links");
      noise_left[5] = 6;
      noise_left[11] = 3;
      wait_us(0.5);
      void'(connect(5, HOST_ADDRESS));
      wait_all_done(5.0);

      // Vary the phase of each grant against the dword stream
      // The grants of one wave are at least four fabric cycles apart, and each
      // round starts a link cycle later than the one before.
      note("dwords on every source phy while its request waits");
      for (int round = 0; round < 8; round++)
        for (int wave = 0; wave < 4; wave++) begin
          for (int n = 0; n < 4; n++) begin
            source = (wave < 2) ? 4 * wave + n : 8 + n;
            destination = (wave < 2) ? HOST_ADDRESS : drive_address(4 * (wave - 2) + n);
            r = new_request(source, destination);
            r.stray_dwords = 1'b1;
            r.source_dwords = 4;
            r.dest_dwords = 4;
            present(r, 1 + round);
          end
          wait_all_done(5.0);
        end
      note($sformatf("%0d of %0d dwords of the wait followed their OPEN, the rest were flushed", stray_delivered,
                     stray_presented));

      // Reach one host phy at a time by taking the others out of service
      note("every phy opening every phy of another port");
      for (int destination = 0; destination < PHYS; destination++) begin
        if (destination >= 8) begin
          for (int host = 8; host < PHYS; host++) link_ready[host] = host == destination;
          wait_cycles(10);
        end
        for (int source = 0; source < PHYS; source++) begin
          if (source == destination || (source >= 8 && destination >= 8)) continue;
          r = new_request(source, (destination >= 8) ? HOST_ADDRESS : drive_address(destination));
          r.source_dwords = 2;
          r.dest_dwords = 2;
          present(r);
        end
        wait_all_done(20.0);
      end
      for (int host = 8; host < PHYS; host++) link_ready[host] = 1'b1;
    endtask
    // Step the link layer models and check every phy, once per link cycle
    static function void link_edge();
      link_cycle++;
      if (link_rst_n !== 1'b1) begin
        link_reset_cycles++;
        for (int p = 0; p < PHYS; p++) begin
          drive_idle(p);
          if (checking && link_reset_cycles > 1
              && (tx_valid[p] || resp_valid[p] || bcast_out_valid[p] || tx_dword[p] != 33'h0 || resp[p] != 4'h0))
            fail($sformatf("phy %0d: output active during the link reset", p));
        end
      end else begin
        link_reset_cycles = 0;
        if (checking) begin
          for (int p = 0; p < PHYS; p++) monitor_phy(p);
          if (measure_start >= 0 && link_cycle > measure_start && link_cycle <= measure_start + measure_cycles)
            for (int p = 0; p < PHYS; p++) if (tx_valid[p]) egress_dwords++;
        end
        for (int p = 0; p < PHYS; p++) drive_phy(p);
        if (measure_start >= 0) begin
          if (link_cycle == measure_start) measure_begin_at = $realtime;
          if (link_cycle == measure_start + measure_cycles) measure_end_at = $realtime;
          if (link_cycle >= measure_start && link_cycle < measure_start + measure_cycles)
            for (int p = 0; p < PHYS; p++) if (rx_valid[p]) ingress_dwords++;
        end
        if (checking) periodic_checks();
      end
    endfunction
  endclass

  // Link layer models and scoreboard, on the forwarded link clock
  always @(negedge link_clk_out) Bench::link_edge();

  // Copy the model's link inputs to the block a little after the edge
  // Writes made inside a class method are not ordered against module code
  // in the same time step. The block samples on the rising edge, at least
  // 6.6 ns later.
  always @(negedge link_clk_out) begin
    #1.0;
    drive_pins();
  end

  // Forwarded link clock
  always @(posedge link_clk_out) begin
    real period;
    real low;
    if (checking && link_rises > 0) begin
      period = $realtime - link_rise_at;
      low = $realtime - link_fall_at;
      if (low < LINK_A_PERIOD / 2.0 - 0.01)
        Bench::fail($sformatf("link_clk_out low pulse of %0.3f ns", low));
      if (expected_link_period > 0.0 && (period > expected_link_period + 0.01 || period < expected_link_period - 0.01))
        Bench::fail($sformatf("link_clk_out period %0.3f ns, expected %0.3f ns", period, expected_link_period));
    end
    link_rises++;
    link_rise_at = $realtime;
    link_edge_at = $realtime;
  end

  always @(negedge link_clk_out) begin
    if (checking && link_rises > 0 && $realtime - link_rise_at < LINK_A_PERIOD / 2.0 - 0.01)
      Bench::fail($sformatf("link_clk_out high pulse of %0.3f ns", $realtime - link_rise_at));
    link_fall_at = $realtime;
    link_edge_at = $realtime;
  end

  initial begin
    forever begin
      #500.0;
      if (checking && expected_link_period > 0.0 && $realtime - link_edge_at > 4.0 * expected_link_period)
        Bench::fail("link_clk_out has stopped");
    end
  end

  // APB master
  // The tests hand their accesses to this process, because only module
  // processes may write the block's inputs.
  initial begin
    forever begin
      wait (apb_requested != apb_completed);
      apb_result_data = 32'h0;
      apb_result_error = 1'b0;
      apb_result_waits = 0;
      apb_result_aborted = 1'b0;
      @(posedge pclk);
      #1.0;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = apb_request_write;
      apb_addr = apb_request_address;
      apb_wdata = apb_request_write ? apb_request_data : 32'h0;
      @(posedge pclk);
      #1.0;
      apb_enable = 1'b1;
      apb_checked++;
      forever begin
        @(negedge pclk);
        if (apb_rst_n !== 1'b1) begin
          if (apb_ready !== 1'b0) Bench::fail("apb_ready is high while apb_rst_n is asserted");
          apb_result_aborted = 1'b1;
          break;
        end
        if (apb_ready === 1'b1) begin
          apb_result_data = apb_rdata;
          apb_result_error = apb_slverr;
          @(posedge pclk);
          #1.0;
          break;
        end
        apb_result_waits++;
        if (apb_result_waits > 4 * FABRIC_WAIT_LIMIT) begin
          Bench::fail($sformatf("APB access to %h never ends", apb_request_address));
          break;
        end
      end
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_addr = 12'h0;
      apb_wdata = 32'h0;
      apb_completed++;
    end
  end

  // Watchdog
  initial begin
    real limit_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    Bench::fail("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    Bench::note("start");
    Bench::power_on();
    Bench::apb_read_check(REG_ID, ID_VALUE);
    case (test_name)
      "workload": Bench::test_workload();
      "resets": Bench::test_resets();
      "rate": Bench::test_rate();
      "fabric_apb": Bench::test_fabric_apb();
      "rejects": Bench::test_rejects();
      "wide_port": Bench::test_wide_port();
      "collisions": Bench::test_collisions();
      "blockage": Bench::test_blockage();
      "broadcasts": Bench::test_broadcasts();
      "fields": Bench::test_fields();
      default: Bench::fail($sformatf("unknown test %s", test_name));
    endcase
    Bench::finish_run();
  end

endmodule
