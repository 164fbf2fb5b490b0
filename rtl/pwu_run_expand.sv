// ----------------------------------------------------------------------------
// pwu_run_expand.sv    sample positions of a run by forward differences
// ----------------------------------------------------------------------------

module pwu_run_expand
  import pwu_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              pipe_clk,
  input  logic                                              rst_n,

  // Run start and differences
  input  logic                                              diff_valid,
  input  logic                                              diff_parity,
  input  logic                                              diff_first,
  input  logic signed [30:0]                                diff_u0,
  input  logic signed [30:0]                                diff_v0,
  input  logic signed [17:0]                                diff_du,
  input  logic signed [17:0]                                diff_dv,
  input  logic signed [11:0]                                diff_mu,
  input  logic signed [11:0]                                diff_mv,

  // Run position, base column and row, and sample offsets from them
  output logic                                              exp_valid,
  output logic                                              exp_parity,
  output logic                                              exp_first,
  output logic [9:0]                                        exp_row,
  output logic                                              exp_row_last,
  output logic signed [14:0]                                exp_col_base,
  output logic signed [14:0]                                exp_row_base,
  output logic [RUN_WIDTH-1:0][SAMPLE_OFFSET_BITS-1:0]      exp_col_offset,
  output logic [RUN_WIDTH-1:0][SAMPLE_OFFSET_BITS-1:0]      exp_row_offset
);

  localparam int SUM_BITS = 16 + SAMPLE_OFFSET_BITS;

  localparam logic [RUN_INDEX_BITS-1:0] LAST_RUN = RUN_INDEX_BITS'(RUNS_PER_ROW - 1);

  // --------------------------------------------------------------------------
  // Run control and position
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
    end else begin
      exp_valid <= diff_valid;
    end
  end

  // Runs arrive in issue order, row-major with no gaps inside a plane, so
  // the position is counted from the plane's first run.
  logic [RUN_INDEX_BITS-1:0] exp_run;

  assign exp_row_last = exp_run == LAST_RUN;

  always_ff @(posedge pipe_clk) begin
    exp_parity <= diff_parity;
    exp_first  <= diff_first;
    if (diff_valid) begin
      if (diff_first) begin
        exp_run <= '0;
        exp_row <= '0;
      end else if (exp_row_last) begin
        exp_run <= '0;
        exp_row <= exp_row + 10'd1;
      end else begin
        exp_run <= exp_run + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample offsets
  // --------------------------------------------------------------------------

  // p_k = u0 + k DU + C(k, 2) DDU = u0 + 4 k dut - 2 k^2 mu. The integer part
  // of u0 is common to the run, so each sample needs only
  // o_k = ((u0 & 0xFFFF) + 4 k dut - 2 k^2 mu + 2^15) >> 16 and
  // col_k = (u0 >> 16) + o_k. The sum is formed modulo 2^SUM_BITS, which
  // holds every o_k.
  logic [SUM_BITS-1:0] fraction_u;
  logic [SUM_BITS-1:0] fraction_v;

  assign fraction_u = SUM_BITS'(diff_u0[15:0]) + SUM_BITS'(17'h08000);
  assign fraction_v = SUM_BITS'(diff_v0[15:0]) + SUM_BITS'(17'h08000);

  for (genvar k = 0; k < RUN_WIDTH; k++) begin : sample
    localparam logic signed [SUM_BITS-1:0] SLOPE_TIMES = SUM_BITS'(4 * k);
    localparam logic signed [SUM_BITS-1:0] BEND_TIMES  = SUM_BITS'(2 * k * k);

    logic signed [SUM_BITS-1:0] position_u;
    logic signed [SUM_BITS-1:0] position_v;

    assign position_u = signed'(fraction_u) + SUM_BITS'(diff_du) * SLOPE_TIMES - SUM_BITS'(diff_mu) * BEND_TIMES;
    assign position_v = signed'(fraction_v) + SUM_BITS'(diff_dv) * SLOPE_TIMES - SUM_BITS'(diff_mv) * BEND_TIMES;

    always_ff @(posedge pipe_clk) begin
      exp_col_offset[k] <= position_u[SUM_BITS-1:16];
      exp_row_offset[k] <= position_v[SUM_BITS-1:16];
    end
  end

  always_ff @(posedge pipe_clk) begin
    exp_col_base <= diff_u0[30:16];
    exp_row_base <= diff_v0[30:16];
  end

endmodule
