// ----------------------------------------------------------------------------
// pwu_hom_eval.sv    exact homography terms and run differences
// ----------------------------------------------------------------------------

module pwu_hom_eval
  import pwu_pkg::*;
(
  input  logic                        clk,
  input  logic                        pipe_clk,
  input  logic                        rst_n,
  input  logic [1:0]                  lane_index,

  // Issued run
  input  logic                        issue_valid,
  input  logic                        issue_parity,
  input  logic                        issue_first,
  input  logic                        issue_row_first,

  // Coefficients
  input  logic [1:0][6:0][31:0]       bank_coef,
  input  logic [31:0]                 issue_h7,

  // Run start and differences
  output logic                        diff_valid,
  output logic                        diff_parity,
  output logic                        diff_first,
  output logic signed [30:0]          diff_u0,
  output logic signed [30:0]          diff_v0,
  output logic signed [17:0]          diff_du,
  output logic signed [17:0]          diff_dv,
  output logic signed [11:0]          diff_mu,
  output logic signed [11:0]          diff_mv
);

  // Edge of the last register, counted from the issue register
  localparam int LAST = 15;

  localparam logic [RUN_INDEX_BITS-1:0] LAST_RUN = RUN_INDEX_BITS'(RUNS_PER_ROW - 1);

  function automatic logic signed [21:0] saturate_22(input logic signed [27:0] value);
    if (value > 28'sd2097151) begin
      return 22'sd2097151;
    end else if (value < -28'sd2097152) begin
      return -22'sd2097152;
    end else begin
      return value[21:0];
    end
  endfunction

  function automatic logic signed [17:0] saturate_18(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      return 18'sd131071;
    end else if (value < -23'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  // h0 to h6 of a bank
  function automatic logic signed [31:0] coef_word(
    input logic [6:0][31:0] bank,
    input int               index
  );
    return signed'(bank[index]);
  endfunction

  // h q 320, the term of the lane's first column, from shifts and adds
  function automatic logic signed [43:0] lane_term(
    input logic signed [31:0] slope,
    input logic [1:0]         lane
  );
    logic signed [33:0] times_lane;
    case (lane)
      2'd0:    times_lane = '0;
      2'd1:    times_lane = 34'(slope);
      2'd2:    times_lane = 34'(slope) <<< 1;
      default: times_lane = 34'(slope) + (34'(slope) <<< 1);
    endcase
    return (44'(times_lane) <<< 8) + (44'(times_lane) <<< 6);
  endfunction

  // --------------------------------------------------------------------------
  // Run control pipeline
  // --------------------------------------------------------------------------

  logic [LAST:1] stage_valid;
  logic [LAST:1] stage_parity;
  logic [LAST:1] stage_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], issue_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_parity <= {stage_parity[LAST-1:1], issue_parity};
    stage_first  <= {stage_first[LAST-1:1], issue_first};
  end

  assign diff_valid  = stage_valid[LAST];
  assign diff_parity = stage_parity[LAST];
  assign diff_first  = stage_first[LAST];

  // --------------------------------------------------------------------------
  // Denominator (edge 1)
  // --------------------------------------------------------------------------

  logic [6:0][31:0]   issue_bank;
  logic signed [31:0] issue_h6;
  logic signed [44:0] plane_dn;
  logic signed [44:0] run_dn;
  logic signed [44:0] row_dn;
  logic signed [44:0] next_dn;

  assign issue_bank = bank_coef[issue_parity];
  assign issue_h6   = coef_word(issue_bank, 6);
  assign plane_dn   = 45'(lane_term(issue_h6, lane_index)) + (45'sd1 <<< 40);

  always_comb begin
    if (issue_first) begin
      next_dn = plane_dn;
    end else if (issue_row_first) begin
      next_dn = row_dn + 45'(signed'(issue_h7));
    end else begin
      next_dn = run_dn + 45'(issue_h6) * 45'(RUN_WIDTH);
    end
  end

  // The accumulators hold between runs. The pipeline clock runs at every
  // edge that follows an issue, which the pipeline enable ensures.
  always_ff @(posedge pipe_clk) begin
    if (issue_valid) begin
      run_dn <= next_dn;
    end
    if (issue_valid && issue_row_first) begin
      row_dn <= next_dn;
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal (edges 2 to 9)
  // --------------------------------------------------------------------------

  // Dc = clamp(Dn >> 18, 2^21, 2^23 - 1)
  logic signed [26:0] dn_shifted;
  logic        [22:0] run_dc;
  logic        [23:0] recip;

  assign dn_shifted = run_dn[44:18];

  always_comb begin
    if (dn_shifted < 27'sd2097152) begin
      run_dc = 23'd2097152;
    end else if (dn_shifted > 27'sd8388607) begin
      run_dc = 23'd8388607;
    end else begin
      run_dc = dn_shifted[22:0];
    end
  end

  pwu_recip u_recip (
    .pipe_clk (pipe_clk),
    .in_dc    (run_dc),
    .out_r    (recip)
  );

  // --------------------------------------------------------------------------
  // Reciprocal wait (edges 10 to 12)
  // --------------------------------------------------------------------------

  // The run is narrowest here, so the numerators are formed only at edge 12
  // and their products at edge 13. Three edges carry R alone.
  logic [23:0] recip_wait [10:12];

  always_ff @(posedge pipe_clk) begin
    recip_wait[10] <= recip;
    recip_wait[11] <= recip_wait[10];
    recip_wait[12] <= recip_wait[11];
  end

  // --------------------------------------------------------------------------
  // Numerators (edge 12)
  // --------------------------------------------------------------------------

  // Runs reach this stage in issue order with no gaps inside a plane, so
  // the run position is counted here again from the plane's first run.
  logic [RUN_INDEX_BITS-1:0] step_run;
  logic                      step_row_first;

  assign step_row_first = stage_first[11] || (step_run == LAST_RUN);

  always_ff @(posedge pipe_clk) begin
    if (stage_valid[11]) begin
      if (step_row_first) begin
        step_run <= '0;
      end else begin
        step_run <= step_run + 1'b1;
      end
    end
  end

  logic [6:0][31:0]   step_bank;
  logic signed [31:0] step_h0;
  logic signed [31:0] step_h1;
  logic signed [31:0] step_h2;
  logic signed [31:0] step_h3;
  logic signed [31:0] step_h4;
  logic signed [31:0] step_h5;
  logic signed [43:0] plane_nu;
  logic signed [43:0] plane_nv;
  logic signed [43:0] run_nu;
  logic signed [43:0] run_nv;
  logic signed [43:0] row_nu;
  logic signed [43:0] row_nv;
  logic signed [43:0] next_nu;
  logic signed [43:0] next_nv;

  assign step_bank = bank_coef[stage_parity[11]];
  assign step_h0   = coef_word(step_bank, 0);
  assign step_h1   = coef_word(step_bank, 1);
  assign step_h2   = coef_word(step_bank, 2);
  assign step_h3   = coef_word(step_bank, 3);
  assign step_h4   = coef_word(step_bank, 4);
  assign step_h5   = coef_word(step_bank, 5);
  assign plane_nu  = lane_term(step_h0, lane_index) + (44'(step_h2) <<< 8);
  assign plane_nv  = lane_term(step_h3, lane_index) + (44'(step_h5) <<< 8);

  always_comb begin
    if (stage_first[11]) begin
      next_nu = plane_nu;
      next_nv = plane_nv;
    end else if (step_row_first) begin
      next_nu = row_nu + 44'(step_h1);
      next_nv = row_nv + 44'(step_h4);
    end else begin
      next_nu = run_nu + 44'(step_h0) * 44'(RUN_WIDTH);
      next_nv = run_nv + 44'(step_h3) * 44'(RUN_WIDTH);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (stage_valid[11]) begin
      run_nu <= next_nu;
      run_nv <= next_nv;
    end
    if (stage_valid[11] && step_row_first) begin
      row_nu <= next_nu;
      row_nv <= next_nv;
    end
  end

  // --------------------------------------------------------------------------
  // Products with the reciprocal (edge 13)
  // --------------------------------------------------------------------------

  // The slopes are read from the run's own bank, because the other bank can
  // hold the next plane.
  logic [6:0][31:0]   product_bank;
  logic signed [31:0] product_h0;
  logic signed [31:0] product_h3;
  logic signed [31:0] product_h6;
  logic signed [21:0] nu;
  logic signed [21:0] nv;
  logic signed [24:0] recip_signed;
  logic signed [18:0] recip_short;
  logic signed [17:0] slope_u;
  logic signed [17:0] slope_v;
  logic signed [18:0] slope_d;

  assign product_bank = bank_coef[stage_parity[12]];
  assign product_h0   = coef_word(product_bank, 0);
  assign product_h3   = coef_word(product_bank, 3);
  assign product_h6   = coef_word(product_bank, 6);
  assign nu           = saturate_22(run_nu[43:16]);
  assign nv           = saturate_22(run_nv[43:16]);
  assign recip_signed = signed'({1'b0, recip_wait[12]});
  assign recip_short  = signed'({1'b0, recip_wait[12][23:6]});
  assign slope_u      = saturate_18(23'(product_h0 >>> 10));
  assign slope_v      = saturate_18(23'(product_h3 >>> 10));
  assign slope_d      = product_h6[31:13];

  logic signed [46:0] nu_product;
  logic signed [46:0] nv_product;
  logic signed [36:0] a_product;
  logic signed [36:0] b_product;
  logic signed [37:0] e_product;

  assign nu_product = nu * recip_signed;
  assign nv_product = nv * recip_signed;
  assign a_product  = slope_u * recip_short;
  assign b_product  = slope_v * recip_short;
  assign e_product  = slope_d * recip_short;

  // u0, v0 at scale 2^16, a, b at 2^14 and e at 2^26
  logic signed [30:0] u0_13;
  logic signed [30:0] v0_13;
  logic signed [18:0] a_13;
  logic signed [18:0] b_13;
  logic signed [18:0] e_13;

  always_ff @(posedge pipe_clk) begin
    u0_13 <= nu_product[44:14];
    v0_13 <= nv_product[44:14];
    a_13  <= a_product[34:16];
    b_13  <= b_product[34:16];
    e_13  <= e_product[35:17];
  end

  // --------------------------------------------------------------------------
  // First derivatives (edge 14)
  // --------------------------------------------------------------------------

  // du = a - ((u0 >> 12) e >> 16)
  logic signed [37:0] pu_product;
  logic signed [37:0] pv_product;
  logic signed [22:0] du;
  logic signed [22:0] dv;

  assign pu_product = signed'(u0_13[30:12]) * e_13;
  assign pv_product = signed'(v0_13[30:12]) * e_13;
  assign du         = 23'(a_13) - 23'(signed'(pu_product[37:16]));
  assign dv         = 23'(b_13) - 23'(signed'(pv_product[37:16]));

  logic signed [30:0] u0_14;
  logic signed [30:0] v0_14;
  logic signed [17:0] dut_14;
  logic signed [17:0] dvt_14;
  logic signed [13:0] e_shifted_14;

  always_ff @(posedge pipe_clk) begin
    u0_14        <= u0_13;
    v0_14        <= v0_13;
    dut_14       <= saturate_18(du);
    dvt_14       <= saturate_18(dv);
    e_shifted_14 <= e_13[18:5];
  end

  // --------------------------------------------------------------------------
  // Second differences (edge 15)
  // --------------------------------------------------------------------------

  // mu = ((dut >> 4) (e >> 5) + 2^15) >> 16, rounded
  logic signed [27:0] mu_product;
  logic signed [27:0] mv_product;

  assign mu_product = signed'(dut_14[17:4]) * e_shifted_14 + 28'sd32768;
  assign mv_product = signed'(dvt_14[17:4]) * e_shifted_14 + 28'sd32768;

  always_ff @(posedge pipe_clk) begin
    diff_u0 <= u0_14;
    diff_v0 <= v0_14;
    diff_du <= dut_14;
    diff_dv <= dvt_14;
    diff_mu <= mu_product[27:16];
    diff_mv <= mv_product[27:16];
  end

endmodule
