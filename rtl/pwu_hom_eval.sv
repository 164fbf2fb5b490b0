// ----------------------------------------------------------------------------
// pwu_hom_eval.sv    exact homography terms and run differences
// ----------------------------------------------------------------------------

module pwu_hom_eval
  import pwu_pkg::*;
(
  input  logic               clk,
  input  logic               pipe_clk,
  input  logic               rst_n,
  input  logic [1:0]         lane_index,

  // Issued run
  input  logic               issue_valid,
  input  logic               issue_parity,
  input  logic [9:0]         issue_row,
  input  logic [4:0]         issue_run,

  // Coefficient banks
  input  logic [255:0]       bank0_coef,
  input  logic [255:0]       bank1_coef,

  // Run start and differences
  output logic               diff_valid,
  output logic               diff_parity,
  output logic [9:0]         diff_row,
  output logic [4:0]         diff_run,
  output logic signed [35:0] diff_u0,
  output logic signed [24:0] diff_du,
  output logic signed [17:0] diff_ddu,
  output logic signed [35:0] diff_v0,
  output logic signed [24:0] diff_dv,
  output logic signed [17:0] diff_ddv
);

  // Edge of the last register, counted from the issue register
  localparam int LAST = 15;

  // Word select and limits
  function automatic logic signed [31:0] coef_word(
    input logic [255:0] bank,
    input int           index
  );
    return signed'(bank[32*index +: 32]);
  endfunction

  function automatic logic signed [21:0] saturate_22(input logic signed [27:0] value);
    if (value > 28'sd2097151) begin
      return 22'sd2097151;
    end else if (value < -28'sd2097152) begin
      return -22'sd2097152;
    end else begin
      return value[21:0];
    end
  endfunction

  function automatic logic signed [19:0] saturate_20(input logic signed [26:0] value);
    if (value > 27'sd524287) begin
      return 20'sd524287;
    end else if (value < -27'sd524288) begin
      return -20'sd524288;
    end else begin
      return value[19:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Run control pipeline
  // --------------------------------------------------------------------------

  // Valid bits 2 to 9 are those of the reciprocal
  logic                run_valid;
  logic                recip_valid;
  logic [LAST:10]      stage_valid;
  logic                stage_parity [1:LAST];
  logic [9:0]          stage_row    [1:LAST];
  logic [4:0]          stage_run    [1:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid   <= 1'b0;
      stage_valid <= '0;
    end else begin
      run_valid   <= issue_valid;
      stage_valid <= {stage_valid[LAST-1:10], recip_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_parity[1] <= issue_parity;
    stage_row[1]    <= issue_row;
    stage_run[1]    <= issue_run;
    for (int stage = 2; stage <= LAST; stage++) begin
      stage_parity[stage] <= stage_parity[stage-1];
      stage_row[stage]    <= stage_row[stage-1];
      stage_run[stage]    <= stage_run[stage-1];
    end
  end

  assign diff_valid  = stage_valid[LAST];
  assign diff_parity = stage_parity[LAST];
  assign diff_row    = stage_row[LAST];
  assign diff_run    = stage_run[LAST];

  // --------------------------------------------------------------------------
  // Linear terms (edge 1)
  // --------------------------------------------------------------------------

  logic [255:0]       issue_coef;
  logic signed [31:0] issue_h0;
  logic signed [31:0] issue_h1;
  logic signed [31:0] issue_h2;
  logic signed [31:0] issue_h3;
  logic signed [31:0] issue_h4;
  logic signed [31:0] issue_h5;
  logic signed [31:0] issue_h6;
  logic signed [31:0] issue_h7;

  assign issue_coef = issue_parity ? bank1_coef : bank0_coef;
  assign issue_h0   = coef_word(issue_coef, 0);
  assign issue_h1   = coef_word(issue_coef, 1);
  assign issue_h2   = coef_word(issue_coef, 2);
  assign issue_h3   = coef_word(issue_coef, 3);
  assign issue_h4   = coef_word(issue_coef, 4);
  assign issue_h5   = coef_word(issue_coef, 5);
  assign issue_h6   = coef_word(issue_coef, 6);
  assign issue_h7   = coef_word(issue_coef, 7);

  // First column of the lane, 320 q
  logic signed [11:0] lane_origin;

  assign lane_origin = signed'({2'b00, lane_index * 10'(QUARTER_COLUMNS)});

  // Values at x0 = 320 q, y = 0
  logic signed [43:0] plane_nu;
  logic signed [43:0] plane_nv;
  logic signed [44:0] plane_dn;

  assign plane_nu = issue_h0 * lane_origin + (44'(issue_h2) <<< 8);
  assign plane_nv = issue_h3 * lane_origin + (44'(issue_h5) <<< 8);
  assign plane_dn = issue_h6 * lane_origin + (45'sd1 <<< 40);

  logic issue_row_first;
  logic issue_plane_first;

  assign issue_row_first   = issue_run == '0;
  assign issue_plane_first = issue_row_first && issue_row == '0;

  // Stepping accumulators. They are data registers on the pipeline clock
  // that must hold between runs, so the clock has to run at every issue
  // edge, which the pipeline enable ensures.
  logic signed [43:0] run_nu;
  logic signed [43:0] run_nv;
  logic signed [44:0] run_dn;
  logic signed [43:0] row_nu;
  logic signed [43:0] row_nv;
  logic signed [44:0] row_dn;
  logic signed [43:0] next_nu;
  logic signed [43:0] next_nv;
  logic signed [44:0] next_dn;

  always_comb begin
    if (issue_plane_first) begin
      next_nu = plane_nu;
      next_nv = plane_nv;
      next_dn = plane_dn;
    end else if (issue_row_first) begin
      next_nu = row_nu + issue_h1;
      next_nv = row_nv + issue_h4;
      next_dn = row_dn + issue_h7;
    end else begin
      next_nu = run_nu + issue_h0 * RUN_WIDTH;
      next_nv = run_nv + issue_h3 * RUN_WIDTH;
      next_dn = run_dn + issue_h6 * RUN_WIDTH;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (issue_valid) begin
      run_nu <= next_nu;
      run_nv <= next_nv;
      run_dn <= next_dn;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (issue_valid && issue_row_first) begin
      row_nu <= next_nu;
      row_nv <= next_nv;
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
    .clk       (clk),
    .pipe_clk  (pipe_clk),
    .rst_n     (rst_n),
    .in_valid  (run_valid),
    .in_dc     (run_dc),
    .out_valid (recip_valid),
    .out_r     (recip)
  );

  // Numerators wait beside the reciprocal
  logic signed [21:0] nu_stage [2:9];
  logic signed [21:0] nv_stage [2:9];

  always_ff @(posedge pipe_clk) begin
    nu_stage[2] <= saturate_22(run_nu[43:16]);
    nv_stage[2] <= saturate_22(run_nv[43:16]);
    for (int stage = 3; stage <= 9; stage++) begin
      nu_stage[stage] <= nu_stage[stage-1];
      nv_stage[stage] <= nv_stage[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Products with the reciprocal (edges 10 and 11)
  // --------------------------------------------------------------------------

  // Each product is taken as two partial products of the reciprocal's
  // halves at edge 10 and summed at edge 11. The slopes are read again from
  // the run's own bank, because the other bank can hold the next plane.
  logic [255:0]       product_coef;
  logic signed [23:0] slope_u;
  logic signed [23:0] slope_v;
  logic signed [23:0] slope_d;
  logic signed [12:0] recip_low;
  logic signed [12:0] recip_high;

  assign product_coef = stage_parity[9] ? bank1_coef : bank0_coef;
  assign slope_u      = product_coef[0*32+8 +: 24];
  assign slope_v      = product_coef[3*32+8 +: 24];
  assign slope_d      = product_coef[6*32+8 +: 24];
  assign recip_low    = signed'({1'b0, recip[11:0]});
  assign recip_high   = signed'({1'b0, recip[23:12]});

  logic signed [34:0] nu_low_10;
  logic signed [34:0] nu_high_10;
  logic signed [34:0] nv_low_10;
  logic signed [34:0] nv_high_10;
  logic signed [36:0] a_low_10;
  logic signed [36:0] a_high_10;
  logic signed [36:0] b_low_10;
  logic signed [36:0] b_high_10;
  logic signed [36:0] e_low_10;
  logic signed [36:0] e_high_10;

  always_ff @(posedge pipe_clk) begin
    nu_low_10  <= nu_stage[9] * recip_low;
    nu_high_10 <= nu_stage[9] * recip_high;
    nv_low_10  <= nv_stage[9] * recip_low;
    nv_high_10 <= nv_stage[9] * recip_high;
    a_low_10   <= slope_u * recip_low;
    a_high_10  <= slope_u * recip_high;
    b_low_10   <= slope_v * recip_low;
    b_high_10  <= slope_v * recip_high;
    e_low_10   <= slope_d * recip_low;
    e_high_10  <= slope_d * recip_high;
  end

  logic signed [46:0] nu_product;
  logic signed [46:0] nv_product;
  logic signed [48:0] a_product;
  logic signed [48:0] b_product;
  logic signed [48:0] e_product;

  assign nu_product = (47'(nu_high_10) <<< 12) + nu_low_10;
  assign nv_product = (47'(nv_high_10) <<< 12) + nv_low_10;
  assign a_product  = (49'(a_high_10) <<< 12) + a_low_10;
  assign b_product  = (49'(b_high_10) <<< 12) + b_low_10;
  assign e_product  = (49'(e_high_10) <<< 12) + e_low_10;

  // u0, v0 at scale 2^16, a, b at 2^16 and e at 2^32
  logic signed [30:0] u0_11;
  logic signed [30:0] v0_11;
  logic signed [25:0] a_11;
  logic signed [25:0] b_11;
  logic signed [25:0] e_11;

  always_ff @(posedge pipe_clk) begin
    u0_11 <= nu_product[44:14];
    v0_11 <= nv_product[44:14];
    a_11  <= a_product[47:22];
    b_11  <= b_product[47:22];
    e_11  <= e_product[47:22];
  end

  // --------------------------------------------------------------------------
  // First derivatives (edges 12 and 13)
  // --------------------------------------------------------------------------

  logic signed [13:0] e_low_11;
  logic signed [12:0] e_high_11;

  assign e_low_11  = signed'({1'b0, e_11[12:0]});
  assign e_high_11 = e_11[25:13];

  logic signed [36:0] pu_low_12;
  logic signed [35:0] pu_high_12;
  logic signed [36:0] pv_low_12;
  logic signed [35:0] pv_high_12;
  logic signed [25:0] a_12;
  logic signed [25:0] b_12;
  logic signed [25:0] e_12;
  logic signed [30:0] u0_12;
  logic signed [30:0] v0_12;

  always_ff @(posedge pipe_clk) begin
    pu_low_12  <= signed'(u0_11[30:8]) * e_low_11;
    pu_high_12 <= signed'(u0_11[30:8]) * e_high_11;
    pv_low_12  <= signed'(v0_11[30:8]) * e_low_11;
    pv_high_12 <= signed'(v0_11[30:8]) * e_high_11;
    a_12       <= a_11;
    b_12       <= b_11;
    e_12       <= e_11;
    u0_12      <= u0_11;
    v0_12      <= v0_11;
  end

  // du = a - ((u0 >> 8) e >> 24)
  logic signed [48:0] pu_product;
  logic signed [48:0] pv_product;
  logic signed [26:0] du;
  logic signed [26:0] dv;

  assign pu_product = (49'(pu_high_12) <<< 13) + pu_low_12;
  assign pv_product = (49'(pv_high_12) <<< 13) + pv_low_12;
  assign du         = a_12 - signed'(pu_product[48:24]);
  assign dv         = b_12 - signed'(pv_product[48:24]);

  logic signed [19:0] dut_13;
  logic signed [19:0] dvt_13;
  logic signed [25:0] e_13;
  logic signed [30:0] u0_13;
  logic signed [30:0] v0_13;

  always_ff @(posedge pipe_clk) begin
    dut_13 <= saturate_20(du);
    dvt_13 <= saturate_20(dv);
    e_13   <= e_12;
    u0_13  <= u0_12;
    v0_13  <= v0_12;
  end

  // --------------------------------------------------------------------------
  // Second differences (edges 14 and 15)
  // --------------------------------------------------------------------------

  logic signed [13:0] e_low_13;
  logic signed [12:0] e_high_13;

  assign e_low_13  = signed'({1'b0, e_13[12:0]});
  assign e_high_13 = e_13[25:13];

  logic signed [33:0] mu_low_14;
  logic signed [32:0] mu_high_14;
  logic signed [33:0] mv_low_14;
  logic signed [32:0] mv_high_14;
  logic signed [19:0] dut_14;
  logic signed [19:0] dvt_14;
  logic signed [30:0] u0_14;
  logic signed [30:0] v0_14;

  always_ff @(posedge pipe_clk) begin
    mu_low_14  <= dut_13 * e_low_13;
    mu_high_14 <= dut_13 * e_high_13;
    mv_low_14  <= dvt_13 * e_low_13;
    mv_high_14 <= dvt_13 * e_high_13;
    dut_14     <= dut_13;
    dvt_14     <= dvt_13;
    u0_14      <= u0_13;
    v0_14      <= v0_13;
  end

  // mu = dut e >> 28
  logic signed [45:0] mu_product;
  logic signed [45:0] mv_product;
  logic signed [16:0] mu;
  logic signed [16:0] mv;

  assign mu_product = (46'(mu_high_14) <<< 13) + mu_low_14;
  assign mv_product = (46'(mv_high_14) <<< 13) + mv_low_14;
  assign mu         = mu_product[44:28];
  assign mv         = mv_product[44:28];

  always_ff @(posedge pipe_clk) begin
    diff_u0  <= 36'(u0_14) <<< 4;
    diff_du  <= (25'(dut_14) <<< 4) - mu;
    diff_ddu <= -(18'(mu) <<< 1);
    diff_v0  <= 36'(v0_14) <<< 4;
    diff_dv  <= (25'(dvt_14) <<< 4) - mv;
    diff_ddv <= -(18'(mv) <<< 1);
  end

endmodule
