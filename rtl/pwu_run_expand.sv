// ----------------------------------------------------------------------------
// pwu_run_expand.sv    sample positions of a run by forward differences
// ----------------------------------------------------------------------------

module pwu_run_expand
  import pwu_pkg::*;
(
  input  logic                             clk,
  input  logic                             pipe_clk,
  input  logic                             rst_n,

  // Run start and differences
  input  logic                             diff_valid,
  input  logic                             diff_parity,
  input  logic [9:0]                       diff_row,
  input  logic [4:0]                       diff_run,
  input  logic signed [35:0]               diff_u0,
  input  logic signed [24:0]               diff_du,
  input  logic signed [17:0]               diff_ddu,
  input  logic signed [35:0]               diff_v0,
  input  logic signed [24:0]               diff_dv,
  input  logic signed [17:0]               diff_ddv,

  // Source column and row of every sample
  output logic                             exp_valid,
  output logic                             exp_parity,
  output logic [9:0]                       exp_row,
  output logic [4:0]                       exp_run,
  output logic [RUN_WIDTH-1:0][15:0]       exp_col,
  output logic [RUN_WIDTH-1:0][15:0]       exp_srow
);

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end else if (value < -17'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  logic       anchor_valid;
  logic       anchor_parity;
  logic [9:0] anchor_row;
  logic [4:0] anchor_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_valid <= 1'b0;
      exp_valid    <= 1'b0;
    end else begin
      anchor_valid <= diff_valid;
      exp_valid    <= anchor_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    anchor_parity <= diff_parity;
    anchor_row    <= diff_row;
    anchor_run    <= diff_run;
    exp_parity    <= anchor_parity;
    exp_row       <= anchor_row;
    exp_run       <= anchor_run;
  end

  // --------------------------------------------------------------------------
  // Sample positions
  // --------------------------------------------------------------------------

  // The recurrence p(k+1) = p(k) + d(k), d(k+1) = d(k) + DD is taken in its
  // closed form p(k) = P0 + k D + k (k - 1) / 2 DD, which it equals exactly.
  // Edge 16 holds p and d at the first sample of each half run (the anchor),
  // with the rounding offset of 2^19 already added, and edge 17 steps from
  // the anchor to each sample, rounds and limits to 16 bits.
  localparam int HALVES = 2;
  localparam int HALF   = RUN_WIDTH / HALVES;

  logic signed [36:0] anchor_u       [HALVES];
  logic signed [36:0] anchor_v       [HALVES];
  logic signed [26:0] anchor_slope_u [HALVES];
  logic signed [26:0] anchor_slope_v [HALVES];
  logic signed [17:0] curvature_u;
  logic signed [17:0] curvature_v;
  logic signed [15:0] sample_col     [RUN_WIDTH];
  logic signed [15:0] sample_srow    [RUN_WIDTH];

  always_ff @(posedge pipe_clk) begin
    curvature_u <= diff_ddu;
    curvature_v <= diff_ddv;
  end

  for (genvar half = 0; half < HALVES; half++) begin : anchor
    localparam int               FIRST = HALF * half;
    localparam logic signed [7:0] STEPS = 8'(FIRST);
    localparam logic signed [7:0] PAIRS = 8'(FIRST * (FIRST - 1) / 2);

    always_ff @(posedge pipe_clk) begin
      anchor_u[half]       <= diff_u0 + STEPS * diff_du + PAIRS * diff_ddu + (37'sd1 <<< 19);
      anchor_v[half]       <= diff_v0 + STEPS * diff_dv + PAIRS * diff_ddv + (37'sd1 <<< 19);
      anchor_slope_u[half] <= diff_du + STEPS * diff_ddu;
      anchor_slope_v[half] <= diff_dv + STEPS * diff_ddv;
    end

    for (genvar offset = 0; offset < HALF; offset++) begin : sample
      localparam int               INDEX = FIRST + offset;
      localparam logic signed [7:0] STEPS_IN = 8'(offset);
      localparam logic signed [7:0] PAIRS_IN = 8'(offset * (offset - 1) / 2);

      logic signed [36:0] position_u;
      logic signed [36:0] position_v;

      assign position_u = anchor_u[half] + STEPS_IN * anchor_slope_u[half] + PAIRS_IN * curvature_u;
      assign position_v = anchor_v[half] + STEPS_IN * anchor_slope_v[half] + PAIRS_IN * curvature_v;

      always_ff @(posedge pipe_clk) begin
        sample_col[INDEX]  <= saturate_16(position_u[36:20]);
        sample_srow[INDEX] <= saturate_16(position_v[36:20]);
      end

      assign exp_col[INDEX]  = sample_col[INDEX];
      assign exp_srow[INDEX] = sample_srow[INDEX];
    end
  end

endmodule
