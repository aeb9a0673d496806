// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real TCK_NS = 40.0;
  localparam int MARKER_BITS = 5;
  localparam int EXTRA_CHECK = 16;

  // Functional clocks stay low, so that only tck shifts
  logic fab_a = 1'b0;
  logic fab_b = 1'b0;
  logic link_a = 1'b0;
  logic link_b = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  // Resets released, scan shift selected
  logic fab_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `define PHY_INPUTS(n) \
    .phy``n``_rx_dword(33'd0), \
    .phy``n``_rx_valid(1'b0), \
    .phy``n``_rx_open(1'b0), \
    .phy``n``_event(3'd0), \
    .phy``n``_link_ready(1'b0), \
    .phy``n``_link_rate(1'b0), \
    .phy``n``_bcast_in_valid(1'b0), \
    .phy``n``_bcast_in_type(2'd0)

  ammer_xbar dut (
    .fab_a      (fab_a),
    .fab_b      (fab_b),
    .link_a     (link_a),
    .link_b     (link_b),
    .pclk       (pclk),
    .tck        (tck),
    .fab_rst_n  (fab_rst_n),
    .link_rst_n (link_rst_n),
    .apb_rst_n  (apb_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (12'd0),
    .apb_wdata  (32'd0),
    `PHY_INPUTS(0),
    `PHY_INPUTS(1),
    `PHY_INPUTS(2),
    `PHY_INPUTS(3),
    `PHY_INPUTS(4),
    `PHY_INPUTS(5),
    `PHY_INPUTS(6),
    `PHY_INPUTS(7),
    `PHY_INPUTS(8),
    `PHY_INPUTS(9),
    `PHY_INPUTS(10),
    `PHY_INPUTS(11)
  );

  // Stream bit t on every scan input. The marker 01110 starts the stream
  // and 0011 repeats after it. The run 0111 appears nowhere else, so its
  // delay at the output is the chain length.
  function automatic logic stream(input int t);
    logic [MARKER_BITS-1:0] marker;
    marker = 5'b01110;
    if (t < 0) begin
      return 1'bx;
    end else if (t < MARKER_BITS) begin
      return marker[MARKER_BITS-1-t];
    end else begin
      return ((t - MARKER_BITS) % 4) >= 2;
    end
  endfunction

  int max_cycles;
  int scan_flops;
  int measured;
  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  bit found [CHAINS];
  bit done [CHAINS];
  logic [3:0] recent [CHAINS];
  logic out_bit;
  int finished;
  int broken;
  int shortest;
  int longest;
  int total;
  real mean;
  real spread;

  initial begin
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 20000;
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      scan_flops = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      checked[chain] = 0;
      errors[chain] = 0;
      found[chain] = 1'b0;
      done[chain] = 1'b0;
      recent[chain] = 4'bxxxx;
    end
    $display("scan_shift: test_mode 1, scan_en 1, tck %0.1f ns, at most %0d cycles",
             TCK_NS, max_cycles);
    #100;

    // Shift one bit per cycle: drive in the low phase, sample the output
    // just before the rising edge
    finished = 0;
    for (int cycle = 0; cycle < max_cycles && finished < CHAINS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream(cycle);
      end
      #(TCK_NS / 2 - 1.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bit = scan_out[chain];
        if (done[chain]) begin
          continue;
        end
        if (!found[chain]) begin
          recent[chain] = {recent[chain][2:0], out_bit};
          if (recent[chain] === 4'b0111) begin
            found[chain] = 1'b1;
            length[chain] = cycle - 3;
            checked[chain] = 4;
          end
        end else begin
          checked[chain]++;
          if (out_bit !== stream(cycle - length[chain])) begin
            errors[chain]++;
          end
          if (checked[chain] >= length[chain] + MARKER_BITS + EXTRA_CHECK) begin
            done[chain] = 1'b1;
            finished++;
          end
        end
      end

      #1.0 tck = 1'b1;
      #(TCK_NS / 2) tck = 1'b0;
      if (cycle % 250 == 249) begin
        $display("scan_shift: cycle %0d, %0d of %0d chains flushed", cycle + 1, finished, CHAINS);
        $fflush();
      end
    end

    // Report every chain
    $display("scan_shift: chain  length  bits checked  errors  result");
    broken = 0;
    shortest = -1;
    longest = 0;
    total = 0;
    measured = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain]) begin
        broken++;
        $display("scan_shift: %5d  %6s  %12d  %6s  broken, no marker, last bits out %b", chain, "-", 0, "-",
                 recent[chain]);
      end else if (length[chain] == 0) begin
        broken++;
        $display("scan_shift: %5d  %6d  %12d  %6d  empty, scan_in wired to scan_out", chain,
                 length[chain], checked[chain], errors[chain]);
      end else if (errors[chain] != 0 || !done[chain]) begin
        broken++;
        $display("scan_shift: %5d  %6d  %12d  %6d  broken, pattern corrupted", chain,
                 length[chain], checked[chain], errors[chain]);
      end else begin
        $display("scan_shift: %5d  %6d  %12d  %6d  ok", chain, length[chain], checked[chain],
                 errors[chain]);
      end
      if (found[chain]) begin
        if (shortest < 0 || length[chain] < shortest) shortest = length[chain];
        if (length[chain] > longest) longest = length[chain];
        total += length[chain];
        measured++;
      end
    end

    // Report the balance
    if (total > 0) begin
      mean = real'(total) / measured;
      spread = 100.0 * (longest - shortest) / mean;
      $display("scan_shift: %0d chains measured, shortest %0d, longest %0d, mean %0.1f, spread %0.1f%% of the mean",
               measured, shortest, longest, mean, spread);
    end
    $display("scan_shift: %0d of %0d scan flops in the measured chains", total, scan_flops);

    if (broken == 0) begin
      $display("PASS scan shift, %0d chains intact", CHAINS);
    end else begin
      $display("FAIL scan shift, %0d of %0d chains broken or empty", broken, CHAINS);
    end
    $finish;
  end

endmodule
