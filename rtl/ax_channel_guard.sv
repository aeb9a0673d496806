// Crossing channel guard

module ax_channel_guard (
  input  logic clk_a,
  input  logic all_rst_a_n,
  input  logic up_a,
  output logic enable_a,
  output logic clear_a,

  input  logic clk_b,
  input  logic all_rst_b_n,
  input  logic up_b,
  output logic enable_b,
  output logic clear_b
);

  logic alive_a_q;
  logic alive_b_q;
  logic sees_b_a;
  logic sees_a_b;
  logic echo_a;
  logic echo_b;
  logic seen_a_b_q;
  logic seen_b_a_q;

  // Stay down after a reset until the peer has seen the drop, so a
  // short reset is never missed on the other side.
  always_ff @(posedge clk_a or negedge all_rst_a_n) begin
    if (!all_rst_a_n) begin
      alive_a_q <= 1'b0;
    end else begin
      alive_a_q <= up_a & (alive_a_q | ~echo_a);
    end
  end

  always_ff @(posedge clk_b or negedge all_rst_b_n) begin
    if (!all_rst_b_n) begin
      alive_b_q <= 1'b0;
    end else begin
      alive_b_q <= up_b & (alive_b_q | ~echo_b);
    end
  end

  // Bring each side's state across
  ax_sync u_sees_b_a (
    .clk   (clk_a),
    .rst_n (all_rst_a_n),
    .d     (alive_b_q),
    .q     (sees_b_a)
  );

  ax_sync u_sees_a_b (
    .clk   (clk_b),
    .rst_n (all_rst_b_n),
    .d     (alive_a_q),
    .q     (sees_a_b)
  );

  // Register each side's view before echoing it back. The echo then
  // changes on the same edge as the clear that the view causes, so a fast
  // side can never re-enable before a slow peer has cleared its registers.
  always_ff @(posedge clk_b or negedge all_rst_b_n) begin
    if (!all_rst_b_n) begin
      seen_a_b_q <= 1'b0;
    end else begin
      seen_a_b_q <= sees_a_b;
    end
  end

  always_ff @(posedge clk_a or negedge all_rst_a_n) begin
    if (!all_rst_a_n) begin
      seen_b_a_q <= 1'b0;
    end else begin
      seen_b_a_q <= sees_b_a;
    end
  end

  // Return each side's view as an echo
  ax_sync u_echo_a (
    .clk   (clk_a),
    .rst_n (all_rst_a_n),
    .d     (seen_a_b_q),
    .q     (echo_a)
  );

  ax_sync u_echo_b (
    .clk   (clk_b),
    .rst_n (all_rst_b_n),
    .d     (seen_b_a_q),
    .q     (echo_b)
  );

  // Decode enables and clears
  assign enable_a = alive_a_q & sees_b_a;
  assign enable_b = alive_b_q & sees_a_b;
  assign clear_a = ~enable_a & (~echo_a | ~sees_b_a);
  assign clear_b = ~enable_b & (~echo_b | ~sees_a_b);

endmodule
