// Priority scan over requests

module ax_cm_priority_scan
  import ax_pkg::*;
(
  input  logic clk_fab,
  input  logic fab_rst_n_sync,
  input  logic us_tick,
  input  logic start_arbitration,
  input  logic start_recovery,
  input  logic start_collision,
  input  logic [PHYS-1:0] start_mask,
  input  logic [PHYS-1:0] start_first,
  input  logic [PHYS-1:0] collision_source,
  input  logic [PHYS-1:0] collision_phy,
  input  logic [PHYS-1:0][14:0] awt,
  input  logic [PHYS-1:0][223:0] req_body,
  output logic busy,
  output logic done_arbitration,
  output logic done_recovery,
  output logic done_collision,
  output logic [3:0] best_phy,
  output logic collision_wins,
  output logic collision_reverse
);

  localparam logic [1:0] STEP_LOAD = 2'd0;
  localparam logic [1:0] STEP_COMPARE = 2'd1;
  localparam logic [1:0] STEP_ADDRESS = 2'd2;

  logic job_arbitration;
  logic job_recovery;
  logic job_collision;
  logic aborted;
  logic [PHYS-1:0] mask;
  logic [PHYS-1:0] mask_first;
  logic [PHYS-1:0] mask_rest;
  logic first_pending;
  logic [1:0] collision_step;
  logic [PHYS-1:0] source_onehot;
  logic [PHYS-1:0] opener_onehot;

  logic issue_valid;
  logic [3:0] issue_phy;
  logic [1:0] issue_step;
  logic issue_destination;
  logic [PHYS-1:0] issue_onehot;
  logic [PHYS-1:0][7:0] body_count;
  logic [PHYS-1:0][63:0] body_source;
  logic [PHYS-1:0][63:0] body_target;
  logic [7:0] issue_count;
  logic [14:0] issue_awt;
  logic [63:0] issue_source;
  logic [63:0] issue_target;
  logic [15:0] issue_top;
  logic [63:0] issue_address;

  logic a_valid;
  logic [1:0] a_step;
  logic [3:0] a_phy;
  logic [15:0] a_top;
  logic [63:0] a_address;
  logic [15:0] best_top;
  logic [63:0] best_address;
  logic greater;
  logic address_equal;
  logic take;
  logic finish;

  // Pick the next request to read
  always_comb begin
    issue_valid = 1'b0;
    issue_phy = 4'd0;
    issue_step = STEP_COMPARE;
    issue_destination = 1'b0;
    issue_onehot = '0;
    if (job_collision) begin
      issue_valid = collision_step != 2'd3;
      for (int i = 0; i < PHYS; i++) begin
        if (collision_step == 2'd0 ? source_onehot[i] : opener_onehot[i]) begin
          issue_phy = issue_phy | 4'(i);
        end
      end
      issue_step = collision_step;
      issue_destination = collision_step == 2'd2;
    end else if (job_arbitration || job_recovery) begin
      issue_valid = |mask_first;
      for (int i = 0; i < PHYS; i++) begin
        if (mask_first[i]) begin
          issue_phy = issue_phy | 4'(i);
        end
      end
      issue_step = first_pending ? STEP_LOAD : STEP_COMPARE;
    end
    if (job_arbitration || job_recovery) begin
      issue_onehot = mask_first;
    end else if (job_collision && issue_valid) begin
      issue_onehot = collision_step == 2'd0 ? source_onehot : opener_onehot;
    end
  end

  // Keep the lowest request of the mask in a register
  // It comes with the start mask and is found from the mask's next value
  // after each read, and the phys of a collision come one-hot, so the key
  // read starts from registers.
  assign mask_rest = mask & ~issue_onehot;

  // Read its key from the held OPEN body
  for (genvar i = 0; i < PHYS; i++) begin : g_field
    assign body_count[i] = req_body[i][183:176];
    assign body_source[i] = {req_body[i][127:96], req_body[i][159:128]};
    assign body_target[i] = {req_body[i][63:32], req_body[i][95:64]};
  end

  always_comb begin
    issue_count = '0;
    issue_awt = '0;
    issue_source = '0;
    issue_target = '0;
    for (int i = 0; i < PHYS; i++) begin
      if (issue_onehot[i]) begin
        issue_count = issue_count | body_count[i];
        issue_awt = issue_awt | awt[i];
        issue_source = issue_source | body_source[i];
        issue_target = issue_target | body_target[i];
      end
    end
    issue_top = job_recovery ? {8'd0, issue_count} : {1'b0, issue_awt};
    issue_address = issue_destination ? issue_target : issue_source;
  end

  // Compare against the best so far
  assign greater = {a_top, a_address} > {best_top, best_address};
  assign address_equal = a_address == best_address;
  assign take = a_valid && (a_step == STEP_LOAD || a_step == STEP_COMPARE && (job_arbitration && greater || job_recovery && !greater));
  assign finish = busy && !issue_valid && !a_valid;

  // Run one job at a time
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      busy <= 1'b0;
      job_arbitration <= 1'b0;
      job_recovery <= 1'b0;
      job_collision <= 1'b0;
      aborted <= 1'b0;
      mask <= '0;
      mask_first <= '0;
      first_pending <= 1'b0;
      collision_step <= 2'd0;
      source_onehot <= '0;
      opener_onehot <= '0;
    end else if (!busy) begin
      busy <= start_arbitration | start_recovery | start_collision;
      job_arbitration <= start_arbitration;
      job_recovery <= start_recovery;
      job_collision <= start_collision;
      aborted <= 1'b0;
      mask <= start_mask;
      mask_first <= start_first;
      first_pending <= 1'b1;
      collision_step <= 2'd0;
      source_onehot <= collision_source;
      opener_onehot <= collision_phy;
    end else begin
      if (finish) begin
        busy <= 1'b0;
        job_arbitration <= 1'b0;
        job_recovery <= 1'b0;
        job_collision <= 1'b0;
      end
      // Drop an arbitration scan that spans a tick and run it again, because the AWT counters move on the tick
      if (job_arbitration && us_tick) begin
        aborted <= 1'b1;
      end
      if (issue_valid) begin
        mask <= mask_rest;
        mask_first <= mask_rest & (~mask_rest + PHYS'(1));
        first_pending <= 1'b0;
        collision_step <= collision_step + 2'd1;
      end
    end
  end

  // Hold the key read this cycle
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      a_valid <= 1'b0;
      a_step <= STEP_LOAD;
      a_phy <= 4'd0;
      a_top <= '0;
      a_address <= '0;
    end else begin
      a_valid <= busy && issue_valid;
      a_step <= issue_step;
      a_phy <= issue_phy;
      a_top <= issue_top;
      a_address <= issue_address;
    end
  end

  // Keep the best key and the collision verdict
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      best_phy <= 4'd0;
      best_top <= '0;
      best_address <= '0;
      collision_wins <= 1'b0;
      collision_reverse <= 1'b0;
    end else begin
      if (take) begin
        best_phy <= a_phy;
        best_top <= a_top;
        best_address <= a_address;
      end
      if (a_valid && job_collision && a_step == STEP_COMPARE) begin
        collision_wins <= greater;
      end
      if (a_valid && job_collision && a_step == STEP_ADDRESS) begin
        collision_reverse <= address_equal;
      end
    end
  end

  // Report the result for one cycle
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      done_arbitration <= 1'b0;
      done_recovery <= 1'b0;
      done_collision <= 1'b0;
    end else begin
      done_arbitration <= finish && job_arbitration && !aborted && !us_tick;
      done_recovery <= finish && job_recovery;
      done_collision <= finish && job_collision;
    end
  end

endmodule
