// Bit synchronizer

module ax_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // First two stages keep fixed names because the constraints and the
  // crossing checks find the capturing flops by stage1_q.
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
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
