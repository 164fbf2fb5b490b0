// ----------------------------------------------------------------------------
// plane_start_pair.sv    plane sequencer and row distributor as wired
// ----------------------------------------------------------------------------

// The two units meet only in the top, which joins them as below.
// lane_coef_ready stands for the top's captured coef_ready.
module plane_start_pair (
  input  logic            clk,
  input  logic            rst_n,

  // Plane sequencer
  input  logic            ready_valid,
  input  logic [255:0]    ready_coef,
  input  logic            commit_pending,
  output logic            take,
  input  logic            stage_enable,
  input  logic            stage_fill,
  input  logic            stage_loaded,
  input  logic [3:0]      lane_coef_ready,
  output logic            coef_valid,
  output logic            coef_parity,
  output logic [5:0]      coef_slot_base,
  output logic [63:0]     coef_data,
  output logic [1:0]      coef_beat,
  output logic            cfg_fill,
  input  logic [3:0]      first_write,
  output logic            plane_in_progress,
  output logic [31:0]     planes,
  output logic [31:0]     latency,

  // Row distributor
  input  logic            beat_valid,
  input  logic [63:0]     beat_data,
  input  logic [4:0]      beat_index,
  input  logic [9:0]      beat_row,
  input  logic            beat_plane_start,
  output logic            row_grant,
  input  logic [3:0][9:0] lane_ret_count,
  input  logic [3:0]      lane_ret_parity,
  output logic            win_valid,
  output logic [5:0]      win_slot,
  output logic [4:0]      win_beat,
  output logic [63:0]     win_data,
  output logic [9:0]      row_wr_count,
  output logic            row_wr_parity
);

  logic plane_started;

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

  pwu_row_dist u_row_dist (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_row          (beat_row),
    .beat_plane_start  (beat_plane_start),
    .row_grant         (row_grant),
    .lane_coef_ready   (lane_coef_ready),
    .plane_started     (plane_started),
    .lane_plane_parity (coef_parity),
    .lane_ret_count    (lane_ret_count),
    .lane_ret_parity   (lane_ret_parity),
    .win_valid         (win_valid),
    .win_slot          (win_slot),
    .win_beat          (win_beat),
    .win_data          (win_data),
    .row_wr_count      (row_wr_count),
    .row_wr_parity     (row_wr_parity)
  );

endmodule
