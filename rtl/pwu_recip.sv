// ----------------------------------------------------------------------------
// pwu_recip.sv    pipelined reciprocal of the homography denominator
// ----------------------------------------------------------------------------

module pwu_recip
  import pwu_pkg::*;
(
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [22:0] in_dc,
  output logic        out_valid,
  output logic [23:0] out_r
);

  localparam int STAGES = 8;

  // --------------------------------------------------------------------------
  // Division step
  // --------------------------------------------------------------------------

  // One radix-4 step and one radix-2 step of restoring division by an
  // unshifted divisor. The remainder is below the divisor on entry and on
  // exit. Returns {three quotient bits, remainder}.
  function automatic logic [25:0] divide_step(
    input logic [22:0] remainder,
    input logic [22:0] divisor
  );
    logic signed [25:0] wide_divisor;
    logic signed [25:0] quad_remainder;
    logic signed [25:0] minus_one;
    logic signed [25:0] minus_two;
    logic signed [25:0] minus_three;
    logic        [1:0]  quad_digit;
    logic        [22:0] quad_result;
    logic signed [24:0] double_remainder;
    logic signed [24:0] double_minus_one;
    logic               last_digit;
    logic        [22:0] last_result;

    wide_divisor   = signed'({3'b000, divisor});
    quad_remainder = signed'({1'b0, remainder, 2'b00});
    minus_one      = quad_remainder - wide_divisor;
    minus_two      = quad_remainder - (wide_divisor <<< 1);
    minus_three    = quad_remainder - (wide_divisor <<< 1) - wide_divisor;

    if (!minus_three[25]) begin
      quad_digit  = 2'd3;
      quad_result = minus_three[22:0];
    end else if (!minus_two[25]) begin
      quad_digit  = 2'd2;
      quad_result = minus_two[22:0];
    end else if (!minus_one[25]) begin
      quad_digit  = 2'd1;
      quad_result = minus_one[22:0];
    end else begin
      quad_digit  = 2'd0;
      quad_result = quad_remainder[22:0];
    end

    double_remainder = signed'({1'b0, quad_result, 1'b0});
    double_minus_one = double_remainder - signed'({2'b00, divisor});

    if (!double_minus_one[24]) begin
      last_digit  = 1'b1;
      last_result = double_minus_one[22:0];
    end else begin
      last_digit  = 1'b0;
      last_result = double_remainder[22:0];
    end

    return {quad_digit, last_digit, last_result};
  endfunction

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [STAGES:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = stage_valid[STAGES];

  // --------------------------------------------------------------------------
  // First stage
  // --------------------------------------------------------------------------

  // The first three quotient bits are floor(2^23 / Dc), which is 1 to 4
  // because Dc lies in [2^21, 2^23). The partial remainder before them is a
  // constant, so the step reduces to three subtractions from 2^23.
  logic signed [25:0] seed_divisor;
  logic signed [25:0] seed_minus_one;
  logic signed [25:0] seed_minus_two;
  logic signed [25:0] seed_minus_three;
  logic signed [25:0] seed_minus_four;
  logic        [2:0]  seed_digit;
  logic        [22:0] seed_result;

  assign seed_divisor     = signed'({3'b000, in_dc});
  assign seed_minus_one   = (26'sd1 <<< 23) - seed_divisor;
  assign seed_minus_two   = (26'sd1 <<< 23) - (seed_divisor <<< 1);
  assign seed_minus_three = (26'sd1 <<< 23) - (seed_divisor <<< 1) - seed_divisor;
  assign seed_minus_four  = (26'sd1 <<< 23) - (seed_divisor <<< 2);

  always_comb begin
    if (!seed_minus_four[25]) begin
      seed_digit  = 3'd4;
      seed_result = seed_minus_four[22:0];
    end else if (!seed_minus_three[25]) begin
      seed_digit  = 3'd3;
      seed_result = seed_minus_three[22:0];
    end else if (!seed_minus_two[25]) begin
      seed_digit  = 3'd2;
      seed_result = seed_minus_two[22:0];
    end else begin
      seed_digit  = 3'd1;
      seed_result = seed_minus_one[22:0];
    end
  end

  // --------------------------------------------------------------------------
  // Quotient stages
  // --------------------------------------------------------------------------

  logic [22:0] stage_remainder [1:STAGES-1];
  logic [22:0] stage_divisor   [1:STAGES-1];

  for (genvar stage = 1; stage <= STAGES; stage++) begin : step
    logic [3*stage-1:0] quotient;

    if (stage == 1) begin : seed
      always_ff @(posedge pipe_clk) begin
        quotient               <= seed_digit;
        stage_remainder[stage] <= seed_result;
        stage_divisor[stage]   <= in_dc;
      end
    end else begin : iterate
      logic [25:0] result;

      assign result = divide_step(stage_remainder[stage-1], stage_divisor[stage-1]);

      always_ff @(posedge pipe_clk) begin
        quotient <= {step[stage-1].quotient, result[25:23]};
      end

      if (stage < STAGES) begin : forward
        always_ff @(posedge pipe_clk) begin
          stage_remainder[stage] <= result[22:0];
          stage_divisor[stage]   <= stage_divisor[stage-1];
        end
      end
    end
  end

  assign out_r = step[STAGES].quotient;

endmodule
