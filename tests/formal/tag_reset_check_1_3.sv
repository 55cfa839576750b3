// ----------------------------------------------------------------------------
// tag_reset_check_1_3.sv : release 1.3 sync tag state with and without reset
// ----------------------------------------------------------------------------

module tag_reset_check_1_3 #(
  parameter int MIN_EDGES = 4
) (
  input logic clk_f,
  input logic enable_h,
  input logic enable_q,
  input logic reset_n,
  input logic tag_sync,
  input logic tag_swap,
  input logic tag_enable
);

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  // clk_h and clk_q are clk_f pulses passed by latch-based gates, and every
  // clk_q pulse is also a clk_h pulse. The enables are otherwise free.
  logic latch_h;
  logic latch_q;
  logic clk_h;
  logic clk_q;

  always @* begin
    if (!clk_f) begin
      latch_h = enable_h;
      latch_q = enable_h & enable_q;
    end
  end

  assign clk_h = clk_f & latch_h;
  assign clk_q = clk_f & latch_q;

  // ==========================================================================
  // Both versions
  // ==========================================================================

  // The swap_done flag no longer reads second, so second and quad_first fall
  // out of the cut unit. swap_flag and swap_flag_seen take their place.
  logic       gold_tag_sync_input;
  logic       gold_tag_swap_input;
  logic       gold_tag_enable_input;
  logic [8:0] gold_tag_stage;
  logic       gold_enable_copy;
  logic       gold_swap_seen;
  logic [1:0] gold_settle;
  logic       gold_active_bank;
  logic [3:0] gold_active_delay;
  logic       gold_swap_flag;
  logic       gold_swap_flag_seen;
  logic       gold_swap_done;

  logic       mutant_tag_sync_input;
  logic       mutant_tag_swap_input;
  logic       mutant_tag_enable_input;
  logic [8:0] mutant_tag_stage;
  logic       mutant_enable_copy;
  logic       mutant_swap_seen;
  logic [1:0] mutant_settle;
  logic       mutant_active_bank;
  logic [3:0] mutant_active_delay;
  logic       mutant_swap_flag;
  logic       mutant_swap_flag_seen;
  logic       mutant_swap_done;

  correction_path_gold u_gold (
    .clk_h            (clk_h),
    .clk_q            (clk_q),
    .reset_n          (reset_n),
    .tag_sync         (tag_sync),
    .tag_swap         (tag_swap),
    .tag_enable       (tag_enable),
    .tag_sync_input   (gold_tag_sync_input),
    .tag_swap_input   (gold_tag_swap_input),
    .tag_enable_input (gold_tag_enable_input),
    .tag_stage        (gold_tag_stage),
    .enable_copy      (gold_enable_copy),
    .swap_seen        (gold_swap_seen),
    .settle           (gold_settle),
    .active_bank      (gold_active_bank),
    .active_delay     (gold_active_delay),
    .swap_flag        (gold_swap_flag),
    .swap_flag_seen   (gold_swap_flag_seen),
    .swap_done        (gold_swap_done)
  );

  correction_path_mutant u_mutant (
    .clk_h            (clk_h),
    .clk_q            (clk_q),
    .reset_n          (reset_n),
    .tag_sync         (tag_sync),
    .tag_swap         (tag_swap),
    .tag_enable       (tag_enable),
    .tag_sync_input   (mutant_tag_sync_input),
    .tag_swap_input   (mutant_tag_swap_input),
    .tag_enable_input (mutant_tag_enable_input),
    .tag_stage        (mutant_tag_stage),
    .enable_copy      (mutant_enable_copy),
    .swap_seen        (mutant_swap_seen),
    .settle           (mutant_settle),
    .active_bank      (mutant_active_bank),
    .active_delay     (mutant_active_delay),
    .swap_flag        (mutant_swap_flag),
    .swap_flag_seen   (mutant_swap_flag_seen),
    .swap_done        (mutant_swap_done)
  );

  // State by clock, tag_stage[2] (bits [2:0] of tag_stage) apart
  logic [4:0]  gold_state_h;
  logic [4:0]  mutant_state_h;
  logic [15:0] gold_state_q;
  logic [15:0] mutant_state_q;

  assign gold_state_h   = {gold_tag_sync_input, gold_tag_swap_input, gold_tag_enable_input, gold_swap_flag_seen,
                           gold_swap_done};
  assign mutant_state_h = {mutant_tag_sync_input, mutant_tag_swap_input, mutant_tag_enable_input,
                           mutant_swap_flag_seen, mutant_swap_done};
  assign gold_state_q   = {gold_tag_stage[8:3], gold_enable_copy, gold_swap_seen, gold_settle, gold_active_bank,
                           gold_active_delay, gold_swap_flag};
  assign mutant_state_q = {mutant_tag_stage[8:3], mutant_enable_copy, mutant_swap_seen, mutant_settle,
                           mutant_active_bank, mutant_active_delay, mutant_swap_flag};

  // ==========================================================================
  // Reset length
  // ==========================================================================

  // clk_q edges seen in the current reset. The check's own state starts at
  // zero, both versions start anywhere.
  logic [2:0] reset_edges = 3'd0;
  logic       started = 1'b0;

  always @(posedge clk_q) begin
    if (reset_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd7) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Set at the MIN_EDGES-th clk_q edge of the first reset
  always @(posedge clk_q) begin
    if (!reset_n && reset_edges >= 3'(MIN_EDGES - 1)) begin
      started <= 1'b1;
    end
  end

  // A reset of the minimum length (specification, section 3.3 Resets) holds
  // the root gates open for at least four clk_q cycles. Once a clk_q edge
  // has seen it, it stays until MIN_EDGES of them have.
  always @* begin
    if (reset_edges != 3'd0 && reset_edges < 3'(MIN_EDGES)) begin
      assume (!reset_n);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always @* begin
    // After a clk_q edge of a reset the clk_q registers hold their reset
    // values, except the mutant's tag_stage[2] after the first such edge
    if (reset_edges != 3'd0) begin
      assert (gold_state_q == '0);
      assert (gold_tag_stage[2:0] == '0);
      assert (mutant_state_q == '0);
      if (reset_edges != 3'd1) begin
        assert (mutant_tag_stage[2:0] == '0);
      end
    end

    // After a reset of the minimum length both versions hold the same state.
    // Every output of the cut unit is a register, so the outputs agree too.
    if (started) begin
      assert (mutant_state_h == gold_state_h);
      assert (mutant_state_q == gold_state_q);
      if (reset_edges != 3'd1) begin
        assert (mutant_tag_stage[2:0] == gold_tag_stage[2:0]);
      end
    end
  end

endmodule
