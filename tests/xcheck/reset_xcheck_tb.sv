// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv    four-state check of outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

`ifndef XCHECK_RUN_WIDTH
`define XCHECK_RUN_WIDTH 8
`endif

module reset_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS  = 6.45;
  localparam real PCLK_PERIOD_NS = 20.0;

  // Edges of each clock in reset before outputs are judged, reset cycles in
  // all, and cycles run after the release
  localparam int SETTLE_EDGES  = 4;
  localparam int RESET_CYCLES  = 20;
  localparam int RUN_CYCLES    = 400;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #7.013;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  int clk_edges  = 0;
  int pclk_edges = 0;
  always @(posedge clk)  clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // One entry for each output group: unknown samples where a known value is
  // required, and unknown samples where the specification leaves it free
  int    required_x [string];
  int    free_x     [string];
  int    samples    [string];
  string first_seen [string];

  function automatic void judge(input string name, input logic [255:0] value, input bit required);
    if (!samples.exists(name)) begin
      samples[name]    = 0;
      required_x[name] = 0;
      free_x[name]     = 0;
    end
    samples[name]++;
    if (!$isunknown(value)) return;
    if (required) begin
      if (required_x[name] == 0) begin
        first_seen[name] = $sformatf("%0.2f ns", $realtime);
        $display("XCHECK %0.2f ns: %s is unknown (%b)", $realtime, name, value[63:0]);
      end
      required_x[name]++;
    end else begin
      free_x[name]++;
    end
  endfunction

  logic judging_clk  = 1'b0;
  logic judging_pclk = 1'b0;

`ifdef XCHECK_TOP

  // ==========================================================================
  // Top
  // ==========================================================================

  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;

  wire         src_tready;
  wire         pose_ready;
  wire  [3:0]  strip_tvalid;
  wire  [3:0]  strip_tlast;
  wire  [3:0]  strip_tuser;
  wire  [31:0] strip_tdata [4];
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [22:0] scan_out;

  pwu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .src_tdata     (64'd0),
    .src_tvalid    (1'b0),
    .src_tready    (src_tready),
    .src_tlast     (1'b0),
    .src_tuser     (1'b0),
    .pose_data     (32'd0),
    .pose_valid    (1'b0),
    .pose_ready    (pose_ready),
    .pose_last     (1'b0),
    .strip0_tdata  (strip_tdata[0]),
    .strip0_tvalid (strip_tvalid[0]),
    .strip0_tready (1'b1),
    .strip0_tlast  (strip_tlast[0]),
    .strip0_tuser  (strip_tuser[0]),
    .strip1_tdata  (strip_tdata[1]),
    .strip1_tvalid (strip_tvalid[1]),
    .strip1_tready (1'b1),
    .strip1_tlast  (strip_tlast[1]),
    .strip1_tuser  (strip_tuser[1]),
    .strip2_tdata  (strip_tdata[2]),
    .strip2_tvalid (strip_tvalid[2]),
    .strip2_tready (1'b1),
    .strip2_tlast  (strip_tlast[2]),
    .strip2_tuser  (strip_tuser[2]),
    .strip3_tdata  (strip_tdata[3]),
    .strip3_tvalid (strip_tvalid[3]),
    .strip3_tready (1'b1),
    .strip3_tlast  (strip_tlast[3]),
    .strip3_tuser  (strip_tuser[3]),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (23'd0),
    .scan_out      (scan_out)
  );

  // Core outputs on the falling edge of clk
  always @(negedge clk) begin
    if (judging_clk) begin
      judge("src_tready", src_tready, 1'b1);
      judge("pose_ready", pose_ready, 1'b1);
      for (int q = 0; q < 4; q++) begin
        judge($sformatf("strip%0d_tvalid", q), strip_tvalid[q], 1'b1);
        judge($sformatf("strip%0d_tlast", q), strip_tlast[q], 1'b1);
        judge($sformatf("strip%0d_tuser", q), strip_tuser[q], 1'b1);
        judge($sformatf("strip%0d_tdata", q), strip_tdata[q], strip_tvalid[q] !== 1'b0);
      end
      judge("scan_out", scan_out, 1'b0);
    end
  end

  // APB outputs on the falling edge of pclk; read data counts only with
  // apb_pready
  always @(negedge pclk) begin
    if (judging_pclk) begin
      judge("apb_pready", apb_pready, 1'b1);
      judge("apb_pslverr", apb_pslverr, 1'b1);
      judge("apb_prdata", apb_prdata, apb_pready !== 1'b0);
    end
  end

  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(negedge pclk);
    apb_paddr   = address;
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    $display("INFO read %h: pready %b pslverr %b prdata %h after %0d cycles",
             address, apb_pready, apb_pslverr, apb_prdata, waits);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apply_reset();
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait (clk_edges >= SETTLE_EDGES && pclk_edges >= SETTLE_EDGES);
    judging_clk  = 1'b1;
    judging_pclk = 1'b1;
    wait (clk_edges >= RESET_CYCLES);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ID is on the APB side, STATUS on the core side
  task automatic exercise();
    repeat (40) @(posedge clk);
    apb_read(12'h000);
    apb_read(12'h008);
    repeat (RUN_CYCLES) @(posedge clk);
  endtask

`else

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic rst_n = 1'b0;

  wire        coef_ready;
  wire [9:0]  row_ret_count;
  wire        row_ret_parity;
  wire [15:0] stat_clamp_count;
  wire        run_valid;
  wire        run_first;
  wire [15:0] run_data;
  wire [4:0]  scan_out;

  pwu_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_index       (2'd1),
    .coef_valid       (1'b0),
    .coef_parity      (1'b0),
    .coef_slot_base   (6'd0),
    .coef_data        (64'd0),
    .coef_beat        (2'd0),
    .cfg_fill         (1'b0),
    .coef_ready       (coef_ready),
    .win_valid        (1'b0),
    .win_slot         (6'd0),
    .win_beat         (5'd0),
    .win_data         (64'd0),
    .row_wr_count     (10'd0),
    .row_wr_parity    (1'b0),
    .row_ret_count    (row_ret_count),
    .row_ret_parity   (row_ret_parity),
    .stat_clamp_count (stat_clamp_count),
    .scan_en          (1'b0),
    .scan_in          (5'd0),
    .scan_out         (scan_out),
    .run_valid        (run_valid),
    .run_first        (run_first),
    .run_data         (run_data),
    .run_credit       (1'b0)
  );

  // Only the W bits that the level drives are judged
  localparam int RUN_BITS = `XCHECK_RUN_WIDTH;

  always @(negedge clk) begin
    if (judging_clk) begin
      judge("coef_ready", coef_ready, 1'b1);
      judge("row_ret_count", row_ret_count, 1'b1);
      judge("row_ret_parity", row_ret_parity, 1'b1);
      judge("stat_clamp_count", stat_clamp_count, 1'b1);
      judge("run_valid", run_valid, 1'b1);
      judge("run_first", run_first, 1'b1);
      judge("run_data", run_data[RUN_BITS-1:0], run_valid !== 1'b0);
      judge("scan_out", scan_out, 1'b0);
    end
  end

  task automatic apply_reset();
    rst_n = 1'b0;
    wait (clk_edges >= SETTLE_EDGES);
    judging_clk = 1'b1;
    wait (clk_edges >= RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic exercise();
    repeat (RUN_CYCLES) @(posedge clk);
  endtask

`endif

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int failed;
    apply_reset();
    $display("INFO reset released at %0.2f ns", $realtime);
    exercise();
    judging_clk  = 1'b0;
    judging_pclk = 1'b0;

    failed = 0;
    foreach (samples[name]) begin
      string verdict;
      if (required_x[name] > 0) begin
        verdict = $sformatf("FAIL, first unknown at %s", first_seen[name]);
        failed++;
      end else if (free_x[name] > 0) begin
        verdict = "known where required, unknown where left free";
      end else begin
        verdict = "known";
      end
      $display("OUTPUT %s: %0d samples, %0d unknown where required, %0d unknown where free, %s",
               name, samples[name], required_x[name], free_x[name], verdict);
    end
    if (samples.num() == 0) begin
      $error("no output was sampled");
      failed++;
    end
    if (failed == 0) begin
      $display("XCHECK PASS %0d outputs", samples.num());
    end else begin
      $error("%0d outputs unknown where the specification requires a value", failed);
      $display("XCHECK FAIL %0d outputs", failed);
    end
    $finish;
  end

endmodule
