// ----------------------------------------------------------------------------
// pwu_recip.sv    pipelined reciprocal of the homography denominator
// ----------------------------------------------------------------------------

module pwu_recip
  import pwu_pkg::*;
(
  input  logic        pipe_clk,
  input  logic [22:0] in_dc,
  output logic [23:0] out_r
);

  // Eight stages of three quotient bits each
  localparam int STAGES = 8;

  // --------------------------------------------------------------------------
  // Division step
  // --------------------------------------------------------------------------

  // Three restoring steps. The remainder is below the divisor on entry and
  // on exit. Returns {three quotient bits, remainder}.
  function automatic logic [25:0] divide_step(
    input logic [22:0] remainder,
    input logic [22:0] divisor
  );
    logic [23:0] partial;
    logic [23:0] trial;
    logic [2:0]  digits;

    partial = {1'b0, remainder};
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      trial = {partial[22:0], 1'b0} - {1'b0, divisor};
      if (!trial[23]) begin
        digits[bit_index] = 1'b1;
        partial           = {1'b0, trial[22:0]};
      end else begin
        digits[bit_index] = 1'b0;
        partial           = {partial[22:0], 1'b0};
      end
    end
    return {digits, partial[22:0]};
  endfunction

  // --------------------------------------------------------------------------
  // First stage
  // --------------------------------------------------------------------------

  // The first three quotient bits are floor(2^23 / Dc), which is 1 to 4
  // because Dc lies in [2^21, 2^23).
  logic signed [25:0] seed_divisor;
  logic signed [25:0] seed_minus_two;
  logic signed [25:0] seed_minus_three;
  logic signed [25:0] seed_minus_four;
  logic        [2:0]  seed_digit;
  logic        [22:0] seed_result;

  assign seed_divisor     = signed'({3'b000, in_dc});
  assign seed_minus_two   = (26'sd1 <<< 23) - (seed_divisor <<< 1);
  assign seed_minus_three = seed_minus_two - seed_divisor;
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
      seed_result = 23'((26'sd1 <<< 23) - seed_divisor);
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
