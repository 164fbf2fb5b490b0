// ----------------------------------------------------------------------------
// pwu_top.sv    Outcrop-PWU top level
// ----------------------------------------------------------------------------

module pwu_top
  import pwu_pkg::*;
(
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Source stream
  input  logic [63:0]            src_tdata,
  input  logic                   src_tvalid,
  output logic                   src_tready,
  input  logic                   src_tlast,
  input  logic                   src_tuser,

  // Pose port
  input  logic [31:0]            pose_data,
  input  logic                   pose_valid,
  output logic                   pose_ready,
  input  logic                   pose_last,

  // Strip buses
  output logic [31:0]            strip0_tdata,
  output logic                   strip0_tvalid,
  input  logic                   strip0_tready,
  output logic                   strip0_tlast,
  output logic                   strip0_tuser,
  output logic [31:0]            strip1_tdata,
  output logic                   strip1_tvalid,
  input  logic                   strip1_tready,
  output logic                   strip1_tlast,
  output logic                   strip1_tuser,
  output logic [31:0]            strip2_tdata,
  output logic                   strip2_tvalid,
  input  logic                   strip2_tready,
  output logic                   strip2_tlast,
  output logic                   strip2_tuser,
  output logic [31:0]            strip3_tdata,
  output logic                   strip3_tvalid,
  input  logic                   strip3_tready,
  output logic                   strip3_tlast,
  output logic                   strip3_tuser,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);


  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  // Both resets are held inactive in scan shift.
  logic core_reset_sync;
  logic apb_reset_sync;
  logic rst_core_n;
  logic rst_apb_n;

  pwu_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_reset_sync)
  );

  pwu_sync u_apb_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (apb_reset_sync)
  );

  assign rst_core_n = core_reset_sync | scan_mode;
  assign rst_apb_n  = apb_reset_sync | scan_mode;

  // --------------------------------------------------------------------------
  // Lane-facing signals
  // --------------------------------------------------------------------------

  logic                            coef_valid;
  logic                            coef_parity;
  logic [5:0]                      coef_slot_base;
  logic [63:0]                     coef_data;
  logic [1:0]                      coef_beat;
  logic                            cfg_fill;
  logic                            win_valid;
  logic [5:0]                      win_slot;
  logic [4:0]                      win_beat;
  logic [63:0]                     win_data;
  logic [9:0]                      row_wr_count;
  logic                            row_wr_parity;

  logic [3:0]                      lane_coef_ready;
  logic [3:0][9:0]                 lane_ret_count;
  logic [3:0]                      lane_ret_parity;
  logic [3:0][15:0]                lane_clamp_count;
  logic [3:0]                      lane_run_valid;
  logic [3:0]                      lane_run_first;
  logic [3:0][RUN_WIDTH-1:0]       lane_run_data;
  logic [3:0]                      lane_run_credit;

  // --------------------------------------------------------------------------
  // Lane output capture
  // --------------------------------------------------------------------------

  // coef_ready and the retired rows are captured before any decision logic,
  // because the lane's port budget leaves the top only a capture register.
  // The counts then lag by a cycle, which can only delay a row grant. The
  // run pins are captured in each strip writer, and the clamp counts in the
  // register file.
  logic [3:0]      captured_coef_ready;
  logic [3:0][9:0] captured_ret_count;
  logic [3:0]      captured_ret_parity;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      captured_coef_ready <= '1;
      captured_ret_count  <= {4{10'(IMAGE_ROWS)}};
      captured_ret_parity <= '1;
    end else begin
      captured_coef_ready <= lane_coef_ready;
      captured_ret_count  <= lane_ret_count;
      captured_ret_parity <= lane_ret_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Source intake and distributor
  // --------------------------------------------------------------------------

  logic        row_grant;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [4:0]  beat_index;
  logic [9:0]  beat_row;
  logic        beat_plane_start;
  logic        source_in_plane;
  logic [31:0] src_errors;
  logic        plane_started;

  pwu_src_intake u_src_intake (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .src_tdata        (src_tdata),
    .src_tvalid       (src_tvalid),
    .src_tready       (src_tready),
    .src_tlast        (src_tlast),
    .src_tuser        (src_tuser),
    .row_grant        (row_grant),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_row         (beat_row),
    .beat_plane_start (beat_plane_start),
    .source_in_plane  (source_in_plane),
    .src_errors       (src_errors)
  );

  pwu_row_dist u_row_dist (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_row          (beat_row),
    .beat_plane_start  (beat_plane_start),
    .row_grant         (row_grant),
    .lane_coef_ready   (captured_coef_ready),
    .plane_started     (plane_started),
    .lane_plane_parity (coef_parity),
    .lane_ret_count    (captured_ret_count),
    .lane_ret_parity   (captured_ret_parity),
    .win_valid         (win_valid),
    .win_slot          (win_slot),
    .win_beat          (win_beat),
    .win_data          (win_data),
    .row_wr_count      (row_wr_count),
    .row_wr_parity     (row_wr_parity)
  );

  // --------------------------------------------------------------------------
  // Pose intake and plane sequencer
  // --------------------------------------------------------------------------

  logic         take;
  logic         ready_valid;
  logic [255:0] ready_coef;
  logic         commit_pending;
  logic [31:0]  pose_errors;
  logic [31:0]  pose_replaced;
  logic [31:0]  poses;
  logic         stage_enable;
  logic         stage_fill;
  logic         stage_loaded;
  logic [3:0]   first_write;
  logic         plane_in_progress;
  logic [31:0]  planes;
  logic [31:0]  latency;

  pwu_pose_intake u_pose_intake (
    .clk            (clk),
    .rst_n          (rst_core_n),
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
    .rst_n             (rst_core_n),
    .ready_valid       (ready_valid),
    .ready_coef        (ready_coef),
    .commit_pending    (commit_pending),
    .take              (take),
    .stage_enable      (stage_enable),
    .stage_fill        (stage_fill),
    .stage_loaded      (stage_loaded),
    .lane_coef_ready   (captured_coef_ready),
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

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  pwu_apb_regs u_apb_regs (
    .pclk              (pclk),
    .rst_apb_n         (rst_apb_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .stage_enable      (stage_enable),
    .stage_fill        (stage_fill),
    .stage_loaded      (stage_loaded),
    .plane_in_progress (plane_in_progress),
    .pose_held         (ready_valid),
    .source_in_plane   (source_in_plane),
    .planes            (planes),
    .pose_errors       (pose_errors),
    .pose_replaced     (pose_replaced),
    .src_errors        (src_errors),
    .latency           (latency),
    .poses             (poses),
    .lane_clamp_count  (lane_clamp_count)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  pwu_lane u_lane0 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .lane_index       (2'd0),
    .coef_valid       (coef_valid),
    .coef_parity      (coef_parity),
    .coef_slot_base   (coef_slot_base),
    .coef_data        (coef_data),
    .coef_beat        (coef_beat),
    .cfg_fill         (cfg_fill),
    .coef_ready       (lane_coef_ready[0]),
    .win_valid        (win_valid),
    .win_slot         (win_slot),
    .win_beat         (win_beat),
    .win_data         (win_data),
    .row_wr_count     (row_wr_count),
    .row_wr_parity    (row_wr_parity),
    .row_ret_count    (lane_ret_count[0]),
    .row_ret_parity   (lane_ret_parity[0]),
    .stat_clamp_count (lane_clamp_count[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4:0]),
    .scan_out         (scan_out[4:0]),
    .run_valid        (lane_run_valid[0]),
    .run_first        (lane_run_first[0]),
    .run_data         (lane_run_data[0]),
    .run_credit       (lane_run_credit[0])
  );

  pwu_lane u_lane1 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .lane_index       (2'd1),
    .coef_valid       (coef_valid),
    .coef_parity      (coef_parity),
    .coef_slot_base   (coef_slot_base),
    .coef_data        (coef_data),
    .coef_beat        (coef_beat),
    .cfg_fill         (cfg_fill),
    .coef_ready       (lane_coef_ready[1]),
    .win_valid        (win_valid),
    .win_slot         (win_slot),
    .win_beat         (win_beat),
    .win_data         (win_data),
    .row_wr_count     (row_wr_count),
    .row_wr_parity    (row_wr_parity),
    .row_ret_count    (lane_ret_count[1]),
    .row_ret_parity   (lane_ret_parity[1]),
    .stat_clamp_count (lane_clamp_count[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:5]),
    .scan_out         (scan_out[9:5]),
    .run_valid        (lane_run_valid[1]),
    .run_first        (lane_run_first[1]),
    .run_data         (lane_run_data[1]),
    .run_credit       (lane_run_credit[1])
  );

  pwu_lane u_lane2 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .lane_index       (2'd2),
    .coef_valid       (coef_valid),
    .coef_parity      (coef_parity),
    .coef_slot_base   (coef_slot_base),
    .coef_data        (coef_data),
    .coef_beat        (coef_beat),
    .cfg_fill         (cfg_fill),
    .coef_ready       (lane_coef_ready[2]),
    .win_valid        (win_valid),
    .win_slot         (win_slot),
    .win_beat         (win_beat),
    .win_data         (win_data),
    .row_wr_count     (row_wr_count),
    .row_wr_parity    (row_wr_parity),
    .row_ret_count    (lane_ret_count[2]),
    .row_ret_parity   (lane_ret_parity[2]),
    .stat_clamp_count (lane_clamp_count[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[14:10]),
    .scan_out         (scan_out[14:10]),
    .run_valid        (lane_run_valid[2]),
    .run_first        (lane_run_first[2]),
    .run_data         (lane_run_data[2]),
    .run_credit       (lane_run_credit[2])
  );

  pwu_lane u_lane3 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .lane_index       (2'd3),
    .coef_valid       (coef_valid),
    .coef_parity      (coef_parity),
    .coef_slot_base   (coef_slot_base),
    .coef_data        (coef_data),
    .coef_beat        (coef_beat),
    .cfg_fill         (cfg_fill),
    .coef_ready       (lane_coef_ready[3]),
    .win_valid        (win_valid),
    .win_slot         (win_slot),
    .win_beat         (win_beat),
    .win_data         (win_data),
    .row_wr_count     (row_wr_count),
    .row_wr_parity    (row_wr_parity),
    .row_ret_count    (lane_ret_count[3]),
    .row_ret_parity   (lane_ret_parity[3]),
    .stat_clamp_count (lane_clamp_count[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:15]),
    .scan_out         (scan_out[19:15]),
    .run_valid        (lane_run_valid[3]),
    .run_first        (lane_run_first[3]),
    .run_data         (lane_run_data[3]),
    .run_credit       (lane_run_credit[3])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:4*LANE_SCAN_CHAINS] = '0;

  // Plane start only while every lane shows coef_ready
  assert property (@(posedge clk) disable iff (!rst_core_n) coef_valid |-> &lane_coef_ready)
    else $error("plane start while a lane has a plane in progress");

  // --------------------------------------------------------------------------
  // Strip buffers and readout
  // --------------------------------------------------------------------------

  logic [3:0][1:0]  strip_full;
  logic [3:0][1:0]  strip_first;
  logic [3:0]       read_enable;
  logic [3:0]       read_select;
  logic [3:0][7:0]  read_address;
  logic [3:0][31:0] read_data_a;
  logic [3:0][31:0] read_data_b;
  logic [3:0]       drain;
  logic [3:0]       drain_select;
  logic [3:0][31:0] strip_tdata;
  logic [3:0]       strip_tvalid;
  logic [3:0]       strip_tready;
  logic [3:0]       strip_tlast;
  logic [3:0]       strip_tuser;

  pwu_strip_buf u_strip_buf0 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .run_valid    (lane_run_valid[0]),
    .run_first    (lane_run_first[0]),
    .run_data     (lane_run_data[0]),
    .run_credit   (lane_run_credit[0]),
    .strip_full   (strip_full[0]),
    .strip_first  (strip_first[0]),
    .read_enable  (read_enable[0]),
    .read_select  (read_select[0]),
    .read_address (read_address[0]),
    .read_data_a  (read_data_a[0]),
    .read_data_b  (read_data_b[0]),
    .drain        (drain[0]),
    .drain_select (drain_select[0]),
    .first_write  (first_write[0])
  );

  pwu_strip_buf u_strip_buf1 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .run_valid    (lane_run_valid[1]),
    .run_first    (lane_run_first[1]),
    .run_data     (lane_run_data[1]),
    .run_credit   (lane_run_credit[1]),
    .strip_full   (strip_full[1]),
    .strip_first  (strip_first[1]),
    .read_enable  (read_enable[1]),
    .read_select  (read_select[1]),
    .read_address (read_address[1]),
    .read_data_a  (read_data_a[1]),
    .read_data_b  (read_data_b[1]),
    .drain        (drain[1]),
    .drain_select (drain_select[1]),
    .first_write  (first_write[1])
  );

  pwu_strip_buf u_strip_buf2 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .run_valid    (lane_run_valid[2]),
    .run_first    (lane_run_first[2]),
    .run_data     (lane_run_data[2]),
    .run_credit   (lane_run_credit[2]),
    .strip_full   (strip_full[2]),
    .strip_first  (strip_first[2]),
    .read_enable  (read_enable[2]),
    .read_select  (read_select[2]),
    .read_address (read_address[2]),
    .read_data_a  (read_data_a[2]),
    .read_data_b  (read_data_b[2]),
    .drain        (drain[2]),
    .drain_select (drain_select[2]),
    .first_write  (first_write[2])
  );

  pwu_strip_buf u_strip_buf3 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .run_valid    (lane_run_valid[3]),
    .run_first    (lane_run_first[3]),
    .run_data     (lane_run_data[3]),
    .run_credit   (lane_run_credit[3]),
    .strip_full   (strip_full[3]),
    .strip_first  (strip_first[3]),
    .read_enable  (read_enable[3]),
    .read_select  (read_select[3]),
    .read_address (read_address[3]),
    .read_data_a  (read_data_a[3]),
    .read_data_b  (read_data_b[3]),
    .drain        (drain[3]),
    .drain_select (drain_select[3]),
    .first_write  (first_write[3])
  );

  pwu_strip_out u_strip_out0 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .strip_full   (strip_full[0]),
    .strip_first  (strip_first[0]),
    .read_enable  (read_enable[0]),
    .read_select  (read_select[0]),
    .read_address (read_address[0]),
    .read_data_a  (read_data_a[0]),
    .read_data_b  (read_data_b[0]),
    .drain        (drain[0]),
    .drain_select (drain_select[0]),
    .strip_tdata  (strip_tdata[0]),
    .strip_tvalid (strip_tvalid[0]),
    .strip_tready (strip_tready[0]),
    .strip_tlast  (strip_tlast[0]),
    .strip_tuser  (strip_tuser[0])
  );

  pwu_strip_out u_strip_out1 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .strip_full   (strip_full[1]),
    .strip_first  (strip_first[1]),
    .read_enable  (read_enable[1]),
    .read_select  (read_select[1]),
    .read_address (read_address[1]),
    .read_data_a  (read_data_a[1]),
    .read_data_b  (read_data_b[1]),
    .drain        (drain[1]),
    .drain_select (drain_select[1]),
    .strip_tdata  (strip_tdata[1]),
    .strip_tvalid (strip_tvalid[1]),
    .strip_tready (strip_tready[1]),
    .strip_tlast  (strip_tlast[1]),
    .strip_tuser  (strip_tuser[1])
  );

  pwu_strip_out u_strip_out2 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .strip_full   (strip_full[2]),
    .strip_first  (strip_first[2]),
    .read_enable  (read_enable[2]),
    .read_select  (read_select[2]),
    .read_address (read_address[2]),
    .read_data_a  (read_data_a[2]),
    .read_data_b  (read_data_b[2]),
    .drain        (drain[2]),
    .drain_select (drain_select[2]),
    .strip_tdata  (strip_tdata[2]),
    .strip_tvalid (strip_tvalid[2]),
    .strip_tready (strip_tready[2]),
    .strip_tlast  (strip_tlast[2]),
    .strip_tuser  (strip_tuser[2])
  );

  pwu_strip_out u_strip_out3 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .strip_full   (strip_full[3]),
    .strip_first  (strip_first[3]),
    .read_enable  (read_enable[3]),
    .read_select  (read_select[3]),
    .read_address (read_address[3]),
    .read_data_a  (read_data_a[3]),
    .read_data_b  (read_data_b[3]),
    .drain        (drain[3]),
    .drain_select (drain_select[3]),
    .strip_tdata  (strip_tdata[3]),
    .strip_tvalid (strip_tvalid[3]),
    .strip_tready (strip_tready[3]),
    .strip_tlast  (strip_tlast[3]),
    .strip_tuser  (strip_tuser[3])
  );

  // --------------------------------------------------------------------------
  // Strip buses
  // --------------------------------------------------------------------------

  assign strip_tready = {strip3_tready, strip2_tready, strip1_tready, strip0_tready};

  assign strip0_tdata  = strip_tdata[0];
  assign strip0_tvalid = strip_tvalid[0];
  assign strip0_tlast  = strip_tlast[0];
  assign strip0_tuser  = strip_tuser[0];
  assign strip1_tdata  = strip_tdata[1];
  assign strip1_tvalid = strip_tvalid[1];
  assign strip1_tlast  = strip_tlast[1];
  assign strip1_tuser  = strip_tuser[1];
  assign strip2_tdata  = strip_tdata[2];
  assign strip2_tvalid = strip_tvalid[2];
  assign strip2_tlast  = strip_tlast[2];
  assign strip2_tuser  = strip_tuser[2];
  assign strip3_tdata  = strip_tdata[3];
  assign strip3_tvalid = strip_tvalid[3];
  assign strip3_tlast  = strip_tlast[3];
  assign strip3_tuser  = strip_tuser[3];

endmodule
