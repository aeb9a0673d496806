// Rate change sequencer

module ax_rate_sequencer (
  input  logic clk,
  input  logic all_rst_n,
  input  logic rate_select,

  input  logic fab_on_a,
  input  logic fab_on_b,
  input  logic link_on_a,
  input  logic link_on_b,
  output logic fab_request_a,
  output logic fab_request_b,
  output logic link_request_a,
  output logic link_request_b,

  output logic busy,
  output logic status_fabric_b,
  output logic status_link_b,
  output logic status_link_running,

  input  logic clk_fab,
  input  logic all_rst_fab_n,
  output logic fabric_on_b
);

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_LINK_OFF,
    STEP_FABRIC,
    STEP_LINK_ON
  } step_t;

  step_t step_q;
  logic target_b_q;
  logic fab_request_b_q;
  logic link_request_a_q;
  logic link_request_b_q;
  logic fab_a_seen;
  logic fab_b_seen;
  logic link_a_seen;
  logic link_b_seen;
  logic link_off;
  logic fabric_done;
  logic link_done;

  // Bring the switch enables over
  ax_sync #(
    .WIDTH (4)
  ) u_status (
    .clk   (clk),
    .rst_n (all_rst_n),
    .d     ({fab_on_a, fab_on_b, link_on_a, link_on_b}),
    .q     ({fab_a_seen, fab_b_seen, link_a_seen, link_b_seen})
  );

  // Decode step completion
  assign link_off = ~link_a_seen & ~link_b_seen;
  assign fabric_done = target_b_q ? (fab_b_seen & ~fab_a_seen) : (fab_a_seen & ~fab_b_seen);
  assign link_done = target_b_q ? (link_b_seen & ~link_a_seen) : (link_a_seen & ~link_b_seen);

  // Step through link off, fabric, link on. Only the combined reset
  // clears this, so a change that has started always finishes. Coming out
  // of reset the sequencer waits in the last step until the link runs on
  // source a, so a rate write cannot overtake the first start.
  always_ff @(posedge clk or negedge all_rst_n) begin
    if (!all_rst_n) begin
      step_q <= STEP_LINK_ON;
      target_b_q <= 1'b0;
      fab_request_b_q <= 1'b0;
      link_request_a_q <= 1'b1;
      link_request_b_q <= 1'b0;
    end else begin
      case (step_q)
        STEP_IDLE: begin
          if (rate_select != fab_request_b_q) begin
            target_b_q <= rate_select;
            link_request_a_q <= 1'b0;
            link_request_b_q <= 1'b0;
            step_q <= STEP_LINK_OFF;
          end
        end
        STEP_LINK_OFF: begin
          if (link_off) begin
            fab_request_b_q <= target_b_q;
            step_q <= STEP_FABRIC;
          end
        end
        STEP_FABRIC: begin
          if (fabric_done) begin
            link_request_a_q <= ~target_b_q;
            link_request_b_q <= target_b_q;
            step_q <= STEP_LINK_ON;
          end
        end
        default: begin
          if (link_done) begin
            step_q <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  assign fab_request_a = ~fab_request_b_q;
  assign fab_request_b = fab_request_b_q;
  assign link_request_a = link_request_a_q;
  assign link_request_b = link_request_b_q;

  // Report status
  assign busy = step_q != STEP_IDLE;
  assign status_fabric_b = fab_b_seen;
  assign status_link_b = link_b_seen;
  assign status_link_running = link_a_seen | link_b_seen;

  // Give the fabric its own copy of the fabric source for the microsecond tick
  ax_sync u_fabric_on_b (
    .clk   (clk_fab),
    .rst_n (all_rst_fab_n),
    .d     (fab_on_b),
    .q     (fabric_on_b)
  );

endmodule
