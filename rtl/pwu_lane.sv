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
  input  logic [63:0]                 coef_data,
  input  logic [1:0]                  coef_beat,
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

  localparam int OFFSET = SAMPLE_OFFSET_BITS;

  logic                               pipe_clk;
  logic                               pipe_enable;

  logic                               issue_valid;
  logic                               issue_parity;
  logic                               issue_first;
  logic                               issue_row_first;
  logic [1:0][6:0][31:0]              bank_coef;
  logic [31:0]                        issue_h7;
  logic [1:0][5:0]                    bank_slot_base;
  logic [1:0]                         bank_fill;

  logic                               diff_valid;
  logic                               diff_parity;
  logic                               diff_first;
  logic signed [30:0]                 diff_u0;
  logic signed [30:0]                 diff_v0;
  logic signed [17:0]                 diff_du;
  logic signed [17:0]                 diff_dv;
  logic signed [11:0]                 diff_mu;
  logic signed [11:0]                 diff_mv;

  logic                               exp_valid;
  logic                               exp_parity;
  logic                               exp_first;
  logic [9:0]                         exp_row;
  logic                               exp_row_last;
  logic signed [14:0]                 exp_col_base;
  logic signed [14:0]                 exp_row_base;
  logic [RUN_WIDTH-1:0][OFFSET-1:0]   exp_col_offset;
  logic [RUN_WIDTH-1:0][OFFSET-1:0]   exp_row_offset;

  logic [3:0]                         rd_enable;
  logic [3:0][7:0]                    rd_address;
  logic [127:0]                       rd_data;
  logic                               sel_valid;
  logic                               sel_parity;
  logic                               sel_first;
  logic [RUN_WIDTH-1:0][6:0]          sel_index;
  logic [RUN_WIDTH-1:0]               sel_fill;
  logic                               clamp_valid;
  logic [RUN_WIDTH-1:0]               clamp_flags;
  logic                               retire_valid;
  logic                               retire_parity;
  logic                               retire_first_row;

  logic                               gat_valid;
  logic                               gat_first;
  logic [RUN_WIDTH-1:0]               gat_data;
  logic                               credit_east;

  // --------------------------------------------------------------------------
  // Lane position
  // --------------------------------------------------------------------------

  // The tie-off is timed as a plane input, so it is registered once to keep
  // its budget off the lane-origin arithmetic. It is static after power-up.
  logic [1:0] lane_position;

  always_ff @(posedge clk) begin
    lane_position <= lane_index;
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
    .clk              (clk),
    .rst_n            (rst_n),
    .coef_valid       (coef_valid),
    .coef_parity      (coef_parity),
    .coef_slot_base   (coef_slot_base),
    .coef_data        (coef_data),
    .coef_beat        (coef_beat),
    .cfg_fill         (cfg_fill),
    .coef_ready       (coef_ready),
    .row_wr_count     (row_wr_count),
    .row_wr_parity    (row_wr_parity),
    .credit_return    (credit_return),
    .retire_valid     (retire_valid),
    .retire_parity    (retire_parity),
    .retire_first_row (retire_first_row),
    .issue_valid      (issue_valid),
    .issue_parity     (issue_parity),
    .issue_first      (issue_first),
    .issue_row_first  (issue_row_first),
    .bank_coef        (bank_coef),
    .issue_h7         (issue_h7),
    .bank_slot_base   (bank_slot_base),
    .bank_fill        (bank_fill),
    .row_ret_count    (row_ret_count),
    .row_ret_parity   (row_ret_parity),
    .pipe_enable      (pipe_enable)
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
    .clk             (clk),
    .pipe_clk        (pipe_clk),
    .rst_n           (rst_n),
    .lane_index      (lane_position),
    .issue_valid     (issue_valid),
    .issue_parity    (issue_parity),
    .issue_first     (issue_first),
    .issue_row_first (issue_row_first),
    .bank_coef       (bank_coef),
    .issue_h7        (issue_h7),
    .diff_valid      (diff_valid),
    .diff_parity     (diff_parity),
    .diff_first      (diff_first),
    .diff_u0         (diff_u0),
    .diff_v0         (diff_v0),
    .diff_du         (diff_du),
    .diff_dv         (diff_dv),
    .diff_mu         (diff_mu),
    .diff_mv         (diff_mv)
  );

  pwu_run_expand u_run_expand (
    .clk            (clk),
    .pipe_clk       (pipe_clk),
    .rst_n          (rst_n),
    .diff_valid     (diff_valid),
    .diff_parity    (diff_parity),
    .diff_first     (diff_first),
    .diff_u0        (diff_u0),
    .diff_v0        (diff_v0),
    .diff_du        (diff_du),
    .diff_dv        (diff_dv),
    .diff_mu        (diff_mu),
    .diff_mv        (diff_mv),
    .exp_valid      (exp_valid),
    .exp_parity     (exp_parity),
    .exp_first      (exp_first),
    .exp_row        (exp_row),
    .exp_row_last   (exp_row_last),
    .exp_col_base   (exp_col_base),
    .exp_row_base   (exp_row_base),
    .exp_col_offset (exp_col_offset),
    .exp_row_offset (exp_row_offset)
  );

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  pwu_win_addr u_win_addr (
    .clk              (clk),
    .pipe_clk         (pipe_clk),
    .rst_n            (rst_n),
    .lane_index       (lane_position),
    .exp_valid        (exp_valid),
    .exp_parity       (exp_parity),
    .exp_first        (exp_first),
    .exp_row          (exp_row),
    .exp_row_last     (exp_row_last),
    .exp_col_base     (exp_col_base),
    .exp_row_base     (exp_row_base),
    .exp_col_offset   (exp_col_offset),
    .exp_row_offset   (exp_row_offset),
    .bank_slot_base   (bank_slot_base),
    .rd_enable        (rd_enable),
    .rd_address       (rd_address),
    .sel_valid        (sel_valid),
    .sel_parity       (sel_parity),
    .sel_first        (sel_first),
    .sel_index        (sel_index),
    .sel_fill         (sel_fill),
    .clamp_valid      (clamp_valid),
    .clamp_flags      (clamp_flags),
    .retire_valid     (retire_valid),
    .retire_parity    (retire_parity),
    .retire_first_row (retire_first_row)
  );

  pwu_win_mem u_win_mem (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_index (lane_position),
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
    .sel_first  (sel_first),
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

  logic [4:0]  clamp_add;
  logic [15:0] clamp_count;

  always_comb begin
    clamp_add = '0;
    for (int k = 0; k < RUN_WIDTH; k++) begin
      clamp_add = clamp_add + 5'(clamp_flags[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_count      <= '0;
      stat_clamp_count <= '0;
    end else begin
      if (clamp_valid) begin
        clamp_count <= clamp_count + 16'(clamp_add);
      end
      stat_clamp_count <= clamp_count;
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
