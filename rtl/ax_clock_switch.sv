// Glitch-free clock switch

module ax_clock_switch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic all_rst_n,
  input  logic test_mode,
  input  logic request_a,
  input  logic request_b,
  output logic clk_out,
  output logic on_a,
  output logic on_b
);

  logic reset_a_n;
  logic reset_b_n;
  logic request_a_seen;
  logic request_b_seen;
  logic enable_a_seen;
  logic enable_b_seen;
  logic enable_a_q;
  logic enable_b_q;
  logic gated_a;
  logic gated_b;

  // Release the combined reset on each source
  ax_reset_sync u_reset_a (
    .clk       (clk_a),
    .rst_n_in  (all_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_a_n)
  );

  ax_reset_sync u_reset_b (
    .clk       (clk_b),
    .rst_n_in  (all_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_b_n)
  );

  // Bring the requests and the other source's enable across
  ax_sync u_request_a (
    .clk   (clk_a),
    .rst_n (reset_a_n),
    .d     (request_a),
    .q     (request_a_seen)
  );

  ax_sync u_enable_b_seen (
    .clk   (clk_a),
    .rst_n (reset_a_n),
    .d     (enable_b_q),
    .q     (enable_b_seen)
  );

  ax_sync u_request_b (
    .clk   (clk_b),
    .rst_n (reset_b_n),
    .d     (request_b),
    .q     (request_b_seen)
  );

  ax_sync u_enable_a_seen (
    .clk   (clk_b),
    .rst_n (reset_b_n),
    .d     (enable_a_q),
    .q     (enable_a_seen)
  );

  // Turn a source on only after the other is seen off. The other source
  // stops at its next falling edge, well inside the three own cycles that
  // pass before the first pulse, for source ratios below six. The requests
  // must never be high together and must hold until on_a and on_b have
  // followed, because a quick reversal could meet a stale view of the
  // other enable.
  always_ff @(posedge clk_a or negedge reset_a_n) begin
    if (!reset_a_n) begin
      enable_a_q <= 1'b0;
    end else begin
      enable_a_q <= request_a_seen & ~enable_b_seen;
    end
  end

  always_ff @(posedge clk_b or negedge reset_b_n) begin
    if (!reset_b_n) begin
      enable_b_q <= 1'b0;
    end else begin
      enable_b_q <= request_b_seen & ~enable_a_seen;
    end
  end

  // Gate each source. The mode constraints select one source by case
  // analysis on the GATE pins of these cells.
  ax_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a_q),
    .test_enable (test_mode),
    .gated_clk   (gated_a)
  );

  ax_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b_q),
    .test_enable (test_mode),
    .gated_clk   (gated_b)
  );

  // Merge the gated sources
  sg13g2_or2_2 u_merge (
    .X (clk_out),
    .A (gated_a),
    .B (gated_b)
  );

  assign on_a = enable_a_q;
  assign on_b = enable_b_q;

endmodule
