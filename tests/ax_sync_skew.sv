// Synchronizer model with independent bit resolution

module ax_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bit whose input changes within WINDOW before a capturing edge may
  // resolve one edge late, and one that changes within WINDOW after an edge
  // may resolve at that edge, one edge early. Each bit draws on its own, so
  // bits that change together can arrive one cycle apart. The window stays
  // below half of every source period, so the changes of a Gray pointer,
  // which come on separate source edges, keep their order.
  localparam realtime WINDOW = 3.0;

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  logic [WIDTH-1:0] d_seen;
  logic [WIDTH-1:0] d_before;
  realtime changed_at [WIDTH];
  realtime edge_at;
  logic clk_last;
  int unsigned draw_state;

  // Seed each instance from +sync_seed and its own path
  initial begin
    string path;
    int unsigned seed;
    path = $sformatf("%m");
    if (!$value$plusargs("sync_seed=%d", seed)) seed = 1;
    draw_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int i = 0; i < path.len(); i++) draw_state = (draw_state ^ 32'(path[i])) * 32'h0100_0193;
    if (draw_state == 0) draw_state = 1;
    d_seen = '0;
    d_before = '0;
    for (int b = 0; b < WIDTH; b++) changed_at[b] = -1.0e9;
    edge_at = -1.0e9;
    clk_last = 1'b0;
  end

  function automatic bit draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state[7];
  endfunction

  always @(clk or rst_n or d) begin
    realtime now;
    logic [WIDTH-1:0] sample;
    bit rising;
    now = $realtime;
    rising = clk === 1'b1 && clk_last !== 1'b1;
    clk_last = clk;

    // Note input changes, and let a change just after an edge count at it
    for (int b = 0; b < WIDTH; b++) begin
      if (d[b] !== d_seen[b]) begin
        d_before[b] = d_seen[b];
        d_seen[b] = d[b];
        changed_at[b] = now;
        if (rst_n && !rising && now - edge_at > 0.01 && now - edge_at < WINDOW && draw()) stage1_q[b] <= d[b];
      end
    end

    // Capture, letting a change just before the edge miss it
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else if (rising) begin
      sample = d;
      for (int b = 0; b < WIDTH; b++)
        if (now - changed_at[b] < WINDOW && draw()) sample[b] = d_before[b];
      stage1_q <= sample;
      stage2_q <= stage1_q;
      edge_at = now;
    end
  end

  // Add further stages
  if (STAGES > 2) begin : g_extra
    logic [STAGES-3:0][WIDTH-1:0] stage_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_q <= '0;
      end else begin
        stage_q[0] <= stage2_q;
        for (int index = 1; index < STAGES - 2; index++) begin
          stage_q[index] <= stage_q[index-1];
        end
      end
    end

    assign q = stage_q[STAGES-3];
  end else begin : g_last
    assign q = stage2_q;
  end

endmodule
