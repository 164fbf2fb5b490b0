// ----------------------------------------------------------------------------
// pwu_lane.sv    warp lane partition
// ----------------------------------------------------------------------------

module pwu_lane
  import pwu_pkg::*;
(
  // Clock, reset and position
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  lane_index,

  // Plane start and coefficients
  input  logic                        coef_valid,
  input  logic                        coef_parity,
  input  logic [5:0]                  coef_slot_base,
  input  logic [255:0]                coef_data,
  input  logic                        cfg_fill,
  output logic                        coef_ready,

  // Window writes
  input  logic                        win_valid,
  input  logic [5:0]                  win_slot,
  input  logic [4:0]                  win_beat,
  input  logic [63:0]                 win_data,

  // Row limits
  input  logic [9:0]                  row_wr_count,
  input  logic                        row_wr_parity,
  output logic [9:0]                  row_ret_count,
  output logic                        row_ret_parity,

  // Status
  output logic [15:0]                 stat_clamp_count,

  // Scan
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // Output runs and credit, east edge
  output logic                        run_valid,
  output logic                        run_first,
  output logic [RUN_WIDTH-1:0]        run_data,
  input  logic                        run_credit
);

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------

  logic                              pipe_clk;
  logic                              pipe_enable;

  logic                              issue_valid;
  logic                              issue_parity;
  logic [9:0]                        issue_row;
  logic [4:0]                        issue_run;
  logic [255:0]                      bank0_coef;
  logic [255:0]                      bank1_coef;
  logic [1:0][5:0]                   bank_slot_base;
  logic [1:0]                        bank_fill;

  logic                              diff_valid;
  logic                              diff_parity;
  logic [9:0]                        diff_row;
  logic [4:0]                        diff_run;
  logic signed [35:0]                diff_u0;
  logic signed [24:0]                diff_du;
  logic signed [17:0]                diff_ddu;
  logic signed [35:0]                diff_v0;
  logic signed [24:0]                diff_dv;
  logic signed [17:0]                diff_ddv;

  logic                              exp_valid;
  logic                              exp_parity;
  logic [9:0]                        exp_row;
  logic [4:0]                        exp_run;
  logic [RUN_WIDTH-1:0][15:0]        exp_col;
  logic [RUN_WIDTH-1:0][15:0]        exp_srow;

  logic [3:0]                        rd_enable;
  logic [3:0][7:0]                   rd_address;
  logic [127:0]                      rd_data;
  logic                              sel_valid;
  logic                              sel_parity;
  logic [9:0]                        sel_row;
  logic [4:0]                        sel_run;
  logic [RUN_WIDTH-1:0][6:0]         sel_index;
  logic [RUN_WIDTH-1:0]              sel_fill;
  logic                              clamp_valid;
  logic [4:0]                        clamp_add;
  logic                              retire_valid;
  logic                              retire_parity;
  logic [9:0]                        retire_row;

  logic                              gat_valid;
  logic                              gat_first;
  logic [RUN_WIDTH-1:0]              gat_data;
  logic                              credit_east;

  // --------------------------------------------------------------------------
  // Row count delay
  // --------------------------------------------------------------------------

  // A window beat passes two registers (capture and write) before the SRAM
  // takes it. The written-row count passes two as well, so that a row is
  // never issued ahead of its last write. Keep this path at least as long
  // as the window write path.
  logic [1:0][9:0] row_wr_stage_count;
  logic [1:0]      row_wr_stage_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_wr_stage_count  <= '0;
      row_wr_stage_parity <= '0;
    end else begin
      row_wr_stage_count  <= {row_wr_stage_count[0], row_wr_count};
      row_wr_stage_parity <= {row_wr_stage_parity[0], row_wr_parity};
    end
  end

  // --------------------------------------------------------------------------
  // Credit return from the east edge
  // --------------------------------------------------------------------------

  logic credit_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= credit_east;
    end
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  pwu_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .coef_valid     (coef_valid),
    .coef_parity    (coef_parity),
    .coef_slot_base (coef_slot_base),
    .coef_data      (coef_data),
    .cfg_fill       (cfg_fill),
    .coef_ready     (coef_ready),
    .row_wr_count   (row_wr_stage_count[1]),
    .row_wr_parity  (row_wr_stage_parity[1]),
    .credit_return  (credit_return),
    .retire_valid   (retire_valid),
    .retire_parity  (retire_parity),
    .retire_row     (retire_row),
    .issue_valid    (issue_valid),
    .issue_parity   (issue_parity),
    .issue_row      (issue_row),
    .issue_run      (issue_run),
    .bank0_coef     (bank0_coef),
    .bank1_coef     (bank1_coef),
    .bank_slot_base (bank_slot_base),
    .bank_fill      (bank_fill),
    .row_ret_count  (row_ret_count),
    .row_ret_parity (row_ret_parity),
    .pipe_enable    (pipe_enable)
  );

  // --------------------------------------------------------------------------
  // Pipeline clock gate
  // --------------------------------------------------------------------------

  pwu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Homography and expansion
  // --------------------------------------------------------------------------

  pwu_hom_eval u_hom_eval (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .lane_index   (lane_index),
    .issue_valid  (issue_valid),
    .issue_parity (issue_parity),
    .issue_row    (issue_row),
    .issue_run    (issue_run),
    .bank0_coef   (bank0_coef),
    .bank1_coef   (bank1_coef),
    .diff_valid   (diff_valid),
    .diff_parity  (diff_parity),
    .diff_row     (diff_row),
    .diff_run     (diff_run),
    .diff_u0      (diff_u0),
    .diff_du      (diff_du),
    .diff_ddu     (diff_ddu),
    .diff_v0      (diff_v0),
    .diff_dv      (diff_dv),
    .diff_ddv     (diff_ddv)
  );

  pwu_run_expand u_run_expand (
    .clk         (clk),
    .pipe_clk    (pipe_clk),
    .rst_n       (rst_n),
    .diff_valid  (diff_valid),
    .diff_parity (diff_parity),
    .diff_row    (diff_row),
    .diff_run    (diff_run),
    .diff_u0     (diff_u0),
    .diff_du     (diff_du),
    .diff_ddu    (diff_ddu),
    .diff_v0     (diff_v0),
    .diff_dv     (diff_dv),
    .diff_ddv    (diff_ddv),
    .exp_valid   (exp_valid),
    .exp_parity  (exp_parity),
    .exp_row     (exp_row),
    .exp_run     (exp_run),
    .exp_col     (exp_col),
    .exp_srow    (exp_srow)
  );

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  pwu_win_addr u_win_addr (
    .clk            (clk),
    .pipe_clk       (pipe_clk),
    .rst_n          (rst_n),
    .lane_index     (lane_index),
    .exp_valid      (exp_valid),
    .exp_parity     (exp_parity),
    .exp_row        (exp_row),
    .exp_run        (exp_run),
    .exp_col        (exp_col),
    .exp_srow       (exp_srow),
    .bank_slot_base (bank_slot_base),
    .rd_enable      (rd_enable),
    .rd_address     (rd_address),
    .sel_valid      (sel_valid),
    .sel_parity     (sel_parity),
    .sel_row        (sel_row),
    .sel_run        (sel_run),
    .sel_index      (sel_index),
    .sel_fill       (sel_fill),
    .clamp_valid    (clamp_valid),
    .clamp_add      (clamp_add),
    .retire_valid   (retire_valid),
    .retire_parity  (retire_parity),
    .retire_row     (retire_row)
  );

  pwu_win_mem u_win_mem (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_index (lane_index),
    .win_valid  (win_valid),
    .win_slot   (win_slot),
    .win_beat   (win_beat),
    .win_data   (win_data),
    .rd_enable  (rd_enable),
    .rd_address (rd_address),
    .rd_data    (rd_data)
  );

  pwu_gather u_gather (
    .clk        (clk),
    .pipe_clk   (pipe_clk),
    .rst_n      (rst_n),
    .rd_data    (rd_data),
    .sel_valid  (sel_valid),
    .sel_parity (sel_parity),
    .sel_row    (sel_row),
    .sel_run    (sel_run),
    .sel_index  (sel_index),
    .sel_fill   (sel_fill),
    .bank_fill  (bank_fill),
    .gat_valid  (gat_valid),
    .gat_first  (gat_first),
    .gat_data   (gat_data)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  pwu_lane_out u_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .gat_valid   (gat_valid),
    .gat_first   (gat_first),
    .gat_data    (gat_data),
    .run_valid   (run_valid),
    .run_first   (run_first),
    .run_data    (run_data),
    .run_credit  (run_credit),
    .credit_east (credit_east)
  );

  // --------------------------------------------------------------------------
  // Clamp counter
  // --------------------------------------------------------------------------

  logic [15:0] clamp_count;
  logic [15:0] clamp_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_count      <= '0;
      clamp_stage      <= '0;
      stat_clamp_count <= '0;
    end else begin
      if (clamp_valid) begin
        clamp_count <= clamp_count + 16'(clamp_add);
      end
      clamp_stage      <= clamp_count;
      stat_clamp_count <= clamp_stage;
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
