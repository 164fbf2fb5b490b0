// ----------------------------------------------------------------------------
// pose_commit_formal.sv    pose intake and plane sequencer under checkers
// ----------------------------------------------------------------------------

module pose_commit_formal (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] pose_data,
  input logic        pose_valid,
  input logic        pose_last,
  input logic        stage_enable,
  input logic        stage_fill,
  input logic        stage_loaded,
  input logic [3:0]  lane_coef_ready,
  input logic [3:0]  first_write
);

  logic         pose_ready;
  logic         take;
  logic         ready_valid;
  logic [255:0] ready_coef;
  logic         commit_pending;
  logic [31:0]  pose_errors;
  logic [31:0]  pose_replaced;
  logic [31:0]  poses;

  logic         coef_valid;
  logic         coef_parity;
  logic [5:0]   coef_slot_base;
  logic [63:0]  coef_data;
  logic [1:0]   coef_beat;
  logic         cfg_fill;
  logic         plane_started;
  logic         plane_in_progress;
  logic [31:0]  planes;
  logic [31:0]  latency;

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Reset in the first cycle, free after it
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // A lane drops coef_ready at the edge after coef_valid and the top
  // captures it one edge later, so every captured coef_ready is still high
  // in the cycle of coef_valid and in the next. It is free at all other
  // times.
  logic coef_valid_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid_before <= 1'b0;
    end else begin
      coef_valid_before <= coef_valid;
    end
  end

  always_comb begin
    if (coef_valid || coef_valid_before) begin
      assume (&lane_coef_ready);
    end
  end

  // ==========================================================================
  // Units, wired as in the top
  // ==========================================================================

  pwu_pose_intake u_pose_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .pose_data      (pose_data),
    .pose_valid     (pose_valid),
    .pose_ready     (pose_ready),
    .pose_last      (pose_last),
    .take           (take),
    .ready_valid    (ready_valid),
    .ready_coef     (ready_coef),
    .commit_pending (commit_pending),
    .pose_errors    (pose_errors),
    .pose_replaced  (pose_replaced),
    .poses          (poses)
  );

  pwu_plane_seq u_plane_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .ready_valid       (ready_valid),
    .ready_coef        (ready_coef),
    .commit_pending    (commit_pending),
    .take              (take),
    .stage_enable      (stage_enable),
    .stage_fill        (stage_fill),
    .stage_loaded      (stage_loaded),
    .lane_coef_ready   (lane_coef_ready),
    .coef_valid        (coef_valid),
    .coef_parity       (coef_parity),
    .coef_slot_base    (coef_slot_base),
    .coef_data         (coef_data),
    .coef_beat         (coef_beat),
    .cfg_fill          (cfg_fill),
    .plane_started     (plane_started),
    .first_write       (first_write),
    .plane_in_progress (plane_in_progress),
    .planes            (planes),
    .latency           (latency)
  );

  // ==========================================================================
  // Checkers
  // ==========================================================================

  pose_commit_check check (
    .clk            (clk),
    .rst_n          (rst_n),
    .pose_data      (pose_data),
    .pose_valid     (pose_valid),
    .pose_ready     (pose_ready),
    .pose_last      (pose_last),
    .take           (take),
    .ready_valid    (ready_valid),
    .ready_coef     (ready_coef),
    .commit_pending (commit_pending),
    .pose_replaced  (pose_replaced),
    .poses          (poses)
  );

  coef_beats_check beats (
    .clk            (clk),
    .rst_n          (rst_n),
    .take           (take),
    .ready_coef     (ready_coef),
    .ready_valid    (ready_valid),
    .commit_pending (commit_pending),
    .coef_valid     (coef_valid),
    .coef_beat      (coef_beat),
    .coef_data      (coef_data),
    .coef_parity    (coef_parity),
    .coef_slot_base (coef_slot_base),
    .cfg_fill       (cfg_fill)
  );

endmodule
