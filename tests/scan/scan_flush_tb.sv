// ----------------------------------------------------------------------------
// scan_flush_tb.sv    scan shift through every chain of a level
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

`ifdef SCAN_TOP
  localparam int CHAINS = 23;
`else
  localparam int CHAINS = 5;
`endif

  // Bits that leave every chain after it has filled
  localparam int TAIL_BITS  = 256;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 40.0;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              scan_en = 1'b1;

`ifdef SCAN_TOP

  // Both clocks at the shift period. No chain mixes the two, so their
  // phase does not matter here.
  pwu_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .src_tdata     (64'd0),
    .src_tvalid    (1'b0),
    .src_tready    (),
    .src_tlast     (1'b0),
    .src_tuser     (1'b0),
    .pose_data     (32'd0),
    .pose_valid    (1'b0),
    .pose_ready    (),
    .pose_last     (1'b0),
    .strip0_tdata  (),
    .strip0_tvalid (),
    .strip0_tready (1'b0),
    .strip0_tlast  (),
    .strip0_tuser  (),
    .strip1_tdata  (),
    .strip1_tvalid (),
    .strip1_tready (1'b0),
    .strip1_tlast  (),
    .strip1_tuser  (),
    .strip2_tdata  (),
    .strip2_tvalid (),
    .strip2_tready (1'b0),
    .strip2_tlast  (),
    .strip2_tuser  (),
    .strip3_tdata  (),
    .strip3_tvalid (),
    .strip3_tready (1'b0),
    .strip3_tlast  (),
    .strip3_tuser  (),
    .pclk          (clk),
    .presetn       (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (scan_en),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`else

  pwu_lane dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .lane_index       (2'd0),
    .coef_valid       (1'b0),
    .coef_parity      (1'b0),
    .coef_slot_base   (6'd0),
    .coef_data        (64'd0),
    .coef_beat        (2'd0),
    .cfg_fill         (1'b0),
    .coef_ready       (),
    .win_valid        (1'b0),
    .win_slot         (6'd0),
    .win_beat         (5'd0),
    .win_data         (64'd0),
    .row_wr_count     (10'd0),
    .row_wr_parity    (1'b0),
    .row_ret_count    (),
    .row_ret_parity   (),
    .stat_clamp_count (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .run_valid        (),
    .run_first        (),
    .run_data         (),
    .run_credit       (1'b0)
  );

`endif

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length [CHAINS];
  int longest;
  int cycles;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    flops;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int c = 0; c < CHAINS; c++) length[c] = 0;
    while ($fscanf(file, "%d %d\n", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS || flops <= 0) begin
        $fatal(1, "bad chain line: %0d %0d", chain, flops);
      end
      length[chain] = flops;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $fatal(1, "chain %0d has no length in %s", c, path);
      end
      if (length[c] > longest) longest = length[c];
    end
    cycles = longest + TAIL_BITS;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains longer than the bench holds");
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own pseudo-random stream, so that two chains crossed
  // at equal depth are told apart from a correct pair
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic make_patterns(input int seed);
    logic [31:0] state [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E37_79B9 * (c + 1) + 32'(seed);
    end
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c]   = xorshift(state[c]);
        sent[t][c] = state[c][16];
      end
    end
  endtask

  // ==========================================================================
  // Analysis
  // ==========================================================================

  // Depth d at which chain c's output repeats chain k's input, or -1
  function automatic int depth_of(input int c, input int k);
    for (int d = 1; d <= cycles - TAIL_BITS; d++) begin
      bit match;
      match = 1'b1;
      for (int t = d; t < cycles && match; t++) begin
        if (seen[t][c] !== sent[t - d][k]) match = 1'b0;
      end
      if (match) return d;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int seed;
    int failed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains();
    make_patterns(seed);
    $display("INFO %0d chains, longest %0d flops, %0d shift cycles, seed %0d", CHAINS, longest, cycles, seed);

    // Inputs change on the falling edge, and the output is sampled there
    // before the next bit goes in
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = sent[t];
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int first_error;
      int measured;
      errors      = 0;
      first_error = -1;
      for (int t = length[c]; t < cycles; t++) begin
        if (seen[t][c] !== sent[t - length[c]][c]) begin
          errors++;
          if (first_error < 0) first_error = t;
        end
      end
      if (errors == 0) begin
        $display("CHAIN %2d length %4d measured %4d PASS", c, length[c], length[c]);
        continue;
      end
      failed++;
      measured = depth_of(c, c);
      $display("CHAIN %2d length %4d measured %4d FAIL: %0d of %0d bits differ, first at cycle %0d (out %b, expected %b)",
               c, length[c], measured, errors, cycles - length[c], first_error,
               seen[first_error][c], sent[first_error - length[c]][c]);
      if (measured < 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          int depth;
          if (k == c) continue;
          depth = depth_of(c, k);
          if (depth > 0) $display("CHAIN %2d repeats the input of chain %0d after %0d flops", c, k, depth);
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
