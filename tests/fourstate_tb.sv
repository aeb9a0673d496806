// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam int PHYS = 12;
  localparam real SETTLE_NS = 6000.0;
  localparam logic [11:0] RATE_STATUS = 12'h008;

  // Clocks
  logic fab_a = 1'b0;
  logic fab_b = 1'b0;
  logic link_a = 1'b0;
  logic link_b = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #(7.042 / 2) fab_a = ~fab_a;
  always #(14.085 / 2) fab_b = ~fab_b;
  always #(13.333 / 2) link_a = ~link_a;
  always #(26.667 / 2) link_b = ~link_b;
  always #(20.0 / 2) pclk = ~pclk;
  always #(40.0 / 2) tck = ~tck;

  // Resets, test and APB inputs
  logic fab_rst_n;
  logic link_rst_n;
  logic apb_rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

  wire link_clk_out;
  wire [15:0] scan_out;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  // Phy inputs, idle links that are up at 3.0 Gbps
  logic [32:0] rx_dword [PHYS];
  logic [PHYS-1:0] rx_valid = '0;
  logic [PHYS-1:0] rx_open = '0;
  logic [2:0] rx_event [PHYS];
  logic [PHYS-1:0] link_ready = '1;
  logic [PHYS-1:0] link_rate = '1;
  logic [PHYS-1:0] bcast_in_valid = '0;
  logic [1:0] bcast_in_type [PHYS];

  wire [32:0] tx_dword [PHYS];
  wire [PHYS-1:0] tx_valid;
  wire [PHYS-1:0] tx_open;
  wire [PHYS-1:0] resp_valid;
  wire [3:0] resp [PHYS];
  wire [PHYS-1:0] bcast_out_valid;
  wire [1:0] bcast_out_type [PHYS];

  initial begin
    for (int phy = 0; phy < PHYS; phy++) begin
      rx_dword[phy] = '0;
      rx_event[phy] = '0;
      bcast_in_type[phy] = '0;
    end
  end

  `define PHY_PORTS(n) \
    .phy``n``_rx_dword(rx_dword[n]), \
    .phy``n``_rx_valid(rx_valid[n]), \
    .phy``n``_rx_open(rx_open[n]), \
    .phy``n``_event(rx_event[n]), \
    .phy``n``_link_ready(link_ready[n]), \
    .phy``n``_link_rate(link_rate[n]), \
    .phy``n``_bcast_in_valid(bcast_in_valid[n]), \
    .phy``n``_bcast_in_type(bcast_in_type[n]), \
    .phy``n``_tx_dword(tx_dword[n]), \
    .phy``n``_tx_valid(tx_valid[n]), \
    .phy``n``_tx_open(tx_open[n]), \
    .phy``n``_resp_valid(resp_valid[n]), \
    .phy``n``_resp(resp[n]), \
    .phy``n``_bcast_out_valid(bcast_out_valid[n]), \
    .phy``n``_bcast_out_type(bcast_out_type[n])

  ammer_xbar dut (
    .fab_a        (fab_a),
    .fab_b        (fab_b),
    .link_a       (link_a),
    .link_b       (link_b),
    .pclk         (pclk),
    .tck          (tck),
    .link_clk_out (link_clk_out),
    .fab_rst_n    (fab_rst_n),
    .link_rst_n   (link_rst_n),
    .apb_rst_n    (apb_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    `PHY_PORTS(0),
    `PHY_PORTS(1),
    `PHY_PORTS(2),
    `PHY_PORTS(3),
    `PHY_PORTS(4),
    `PHY_PORTS(5),
    `PHY_PORTS(6),
    `PHY_PORTS(7),
    `PHY_PORTS(8),
    `PHY_PORTS(9),
    `PHY_PORTS(10),
    `PHY_PORTS(11)
  );

  // Count unknown control outputs, naming each one once
  int unknown = 0;
  int outputs_unknown = 0;
  bit reported [4 + 6 * PHYS];

  task automatic expect_known(input int index, input string name, input logic [15:0] value);
    if ((^value) === 1'bx) begin
      unknown++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        outputs_unknown++;
        $display("fourstate: unknown %s = %b at %0t", name, value, $realtime);
      end
    end
  endtask

  task automatic check_controls();
    expect_known(0, "link_clk_out", {15'd0, link_clk_out});
    expect_known(1, "apb_ready", {15'd0, apb_ready});
    expect_known(2, "apb_slverr", {15'd0, apb_slverr});
    expect_known(3, "scan_out", scan_out);
    for (int phy = 0; phy < PHYS; phy++) begin
      expect_known(4 + 6 * phy, $sformatf("phy%0d_tx_valid", phy), {15'd0, tx_valid[phy]});
      expect_known(5 + 6 * phy, $sformatf("phy%0d_tx_open", phy), {15'd0, tx_open[phy]});
      expect_known(6 + 6 * phy, $sformatf("phy%0d_resp_valid", phy), {15'd0, resp_valid[phy]});
      expect_known(7 + 6 * phy, $sformatf("phy%0d_resp", phy), {12'd0, resp[phy]});
      expect_known(8 + 6 * phy, $sformatf("phy%0d_bcast_out_valid", phy), {15'd0, bcast_out_valid[phy]});
      expect_known(9 + 6 * phy, $sformatf("phy%0d_bcast_out_type", phy), {14'd0, bcast_out_type[phy]});
    end
  endtask

  // Count link clock edges to show that the forwarded clock runs
  int link_edges = 0;
  always @(posedge link_clk_out) link_edges++;

  logic [31:0] status;
  logic status_error;
  int data_unknown;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Assert the resets with an edge, because a reset that starts low
    // never triggers the asynchronous reset of a register
    #1;
    fab_rst_n = 1'b0;
    link_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    $display("fourstate: resets asserted, clocks running");
    #300;
    fab_rst_n = 1'b1;
    link_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("fourstate: resets released at %0t", $realtime);
    $fflush();

    // Let the rate sequencer start the clocks and the guards open
    #(SETTLE_NS - 1000.0);
    link_edges = 0;
    $display("fourstate: checking control outputs for 1000 ns");
    $fflush();
    repeat (50) begin
      #20;
      check_controls();
    end
    $display("fourstate: link_clk_out rose %0d times in 1000 ns", link_edges);
    if (link_edges == 0) begin
      unknown++;
      $display("fourstate: link_clk_out does not run");
    end

    // Read RATE_STATUS
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_addr = RATE_STATUS;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    fork
      begin
        do @(posedge pclk); while (apb_ready !== 1'b1);
      end
      #2000;
    join_any
    disable fork;
    status = apb_rdata;
    status_error = apb_slverr;
    if (apb_ready !== 1'b1) begin
      unknown++;
      $display("fourstate: RATE_STATUS read got no apb_ready");
    end
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    $display("fourstate: RATE_STATUS = %h, apb_slverr = %b", status, status_error);
    if ((^status) === 1'bx || status_error !== 1'b0) begin
      unknown++;
      $display("fourstate: RATE_STATUS read is not a clean known value");
    end
    check_controls();

    // Report the data outputs
    data_unknown = 0;
    for (int phy = 0; phy < PHYS; phy++) begin
      if ((^tx_dword[phy]) === 1'bx) begin
        data_unknown++;
      end
    end
    $display("fourstate: tx_dword unknown on %0d of %0d phys, idle apb_rdata %0s",
             data_unknown, PHYS, ((^apb_rdata) === 1'bx) ? "unknown" : "known");

    if (unknown == 0) begin
      $display("PASS four-state reset, every control output known");
    end else begin
      $display("FAIL four-state reset, %0d unknown samples on %0d outputs",
               unknown, outputs_unknown);
    end
    $finish;
  end

endmodule
