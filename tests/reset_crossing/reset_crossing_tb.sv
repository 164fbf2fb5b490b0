// ----------------------------------------------------------------------------
// reset_crossing_tb.sv    resets swept across register file crossings
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_crossing_tb;

  import reset_crossing_delay::set_seed;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS  = 6.45;
  localparam real PCLK_PERIOD_NS = 20.0;

  // The first clk edge is 37 ps off the 50 ps grid of pclk edges, so the two
  // clocks never share an edge and no swept assertion lands on either.
  localparam real CLK_PHASE_NS   = 1.237;

  // Sweeps, in ns from the reference edge of each scenario. Every first
  // offset lies 20 ps off the 50 ps grid for the same reason.
  localparam real STEP_NS        = 0.05;
  localparam real READ_FIRST_NS  = -0.98;
  localparam real READ_LAST_NS   = 121.0;
  localparam real START_FIRST_NS = -1.98;
  localparam real START_LAST_NS  = 22.0;
  localparam real LOAD_FIRST_NS  = -1.98;
  localparam real LOAD_LAST_NS   = 1.0;
  localparam real PULSE_FIRST_NS = -0.98;
  localparam real PULSE_LAST_NS  = 121.0;

  // Short core reset pulses release on the second to fourth clk edge after
  // the assertion. The second is the earliest that the top's synchronizer
  // gives after a raw pulse of any length.
  localparam int PULSE_EDGES_MIN = 2;
  localparam int PULSE_EDGES_MAX = 4;

  // Cycles of pclk
  localparam int BUS_BOUND       = 64;
  localparam int LATEST_EDGE     = 4;
  localparam int RESET_CYCLES    = 4;
  localparam int SETTLE_CYCLES   = 12;
  localparam int TRANSFER_CYCLES = 40;

  // Register map and core-side values
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_PLANES = 12'h00C;

  localparam logic [31:0] PLANES        = 32'hA5C3_5A3C;
  localparam logic [31:0] POSE_ERRORS   = 32'h0000_1111;
  localparam logic [31:0] POSE_REPLACED = 32'h0000_2222;
  localparam logic [31:0] SRC_ERRORS    = 32'h0000_3333;
  localparam logic [31:0] LATENCY       = 32'h0000_4444;
  localparam logic [31:0] POSES         = 32'h0000_5555;
  localparam logic [63:0] CLAMP_COUNTS  = 64'h0004_0003_0002_0001;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic pclk = 1'b0;
  logic clk  = 1'b0;

  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  initial begin
    #(CLK_PHASE_NS);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD_NS / 2.0);
    end
  end

  // Each reset asserts at any moment and releases on an edge of its own
  // clock, as the top's reset synchronizers drive them. Both start unknown,
  // so that the first assertion is an edge for the registers on gated pclk.
  logic rst_apb_n;
  logic rst_core_n;

  // ==========================================================================
  // Core-side counters
  // ==========================================================================

  // Constant in A, B and C. In D the counters clear with the core reset and
  // stay 0 to the end of the trial, so that a value loaded after the reset
  // differs from one loaded before it.
  logic counters_cleared = 1'b0;

  logic [31:0] planes_count;
  logic [31:0] pose_error_count;
  logic [31:0] pose_replaced_count;
  logic [31:0] src_error_count;
  logic [31:0] latency_count;
  logic [31:0] pose_count;
  logic [63:0] clamp_counts;

  assign planes_count        = counters_cleared ? '0 : PLANES;
  assign pose_error_count    = counters_cleared ? '0 : POSE_ERRORS;
  assign pose_replaced_count = counters_cleared ? '0 : POSE_REPLACED;
  assign src_error_count     = counters_cleared ? '0 : SRC_ERRORS;
  assign latency_count       = counters_cleared ? '0 : LATENCY;
  assign pose_count          = counters_cleared ? '0 : POSES;
  assign clamp_counts        = counters_cleared ? '0 : CLAMP_COUNTS;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         stage_enable;
  wire         stage_fill;
  wire         stage_loaded;

  pwu_apb_regs dut (
    .pclk              (pclk),
    .rst_apb_n         (rst_apb_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .stage_enable      (stage_enable),
    .stage_fill        (stage_fill),
    .stage_loaded      (stage_loaded),
    .plane_in_progress (1'b0),
    .pose_held         (1'b0),
    .source_in_plane   (1'b0),
    .stalled           (1'b0),
    .planes            (planes_count),
    .pose_errors       (pose_error_count),
    .pose_replaced     (pose_replaced_count),
    .src_errors        (src_error_count),
    .latency           (latency_count),
    .poses             (pose_count),
    .lane_clamp_count  (clamp_counts)
  );

  // ==========================================================================
  // Findings
  // ==========================================================================

  string       scenario;
  int unsigned seed;
  real         offset;
  string       reference;

  // Totals by scenario and kind
  localparam int TALLIES = 19;

  string tally_name  [TALLIES];
  int    tally_count [TALLIES];
  int    finding_total;
  int    trials [4];

  function automatic void name_tallies();
    tally_name[0]  = "A hang";
    tally_name[1]  = "A late";
    tally_name[2]  = "A mixed";
    tally_name[3]  = "A unknown";
    tally_name[4]  = "A early";
    tally_name[5]  = "A setup";
    tally_name[6]  = "B staged";
    tally_name[7]  = "B final";
    tally_name[8]  = "B setup";
    tally_name[9]  = "C staged";
    tally_name[10] = "C final";
    tally_name[11] = "C setup";
    tally_name[12] = "D hang";
    tally_name[13] = "D late";
    tally_name[14] = "D mixed";
    tally_name[15] = "D stale";
    tally_name[16] = "D unknown";
    tally_name[17] = "D early";
    tally_name[18] = "D setup";
  endfunction

  function automatic void finding(input string kind, input string seen, input string expected);
    finding_total++;
    for (int i = 0; i < TALLIES; i++) begin
      if (tally_name[i] == {scenario, " ", kind}) tally_count[i]++;
    end
    $display("FINDING %s seed %0d offset %+0.2f ns %s: %s: saw %s, expected %s",
             scenario, seed, offset, reference, kind, seen, expected);
  endfunction

  // ==========================================================================
  // Staged configuration
  // ==========================================================================

  // Values of {stage_fill, stage_enable} that a load may give: the default
  // and the values written to CTRL in the trial. Checked once a clk cycle,
  // while the staging registers are still.
  logic [3:0] staging_allowed = '0;
  bit         staging_reported;

  always @(negedge clk) begin
    if (staging_allowed != '0 && !staging_reported) begin
      if ((^{stage_fill, stage_enable}) === 1'bx || !staging_allowed[{stage_fill, stage_enable}]) begin
        finding("staged", $sformatf("{stage_fill, stage_enable} %b at %0.3f ns",
                                    {stage_fill, stage_enable}, $realtime),
                $sformatf("one of %b (a bit per allowed value)", staging_allowed));
        staging_reported = 1'b1;
      end
    end
  end

  function automatic void check_final(input logic [1:0] ctrl);
    if (stage_loaded !== 1'b1 || {stage_fill, stage_enable} !== ctrl) begin
      finding("final", $sformatf("stage_loaded %b, {stage_fill, stage_enable} %b",
                                 stage_loaded, {stage_fill, stage_enable}),
              $sformatf("stage_loaded 1, %b", ctrl));
    end
  endfunction

  // ==========================================================================
  // APB
  // ==========================================================================

  // Inputs change on falling edges of pclk
  task automatic apb_setup(input logic [11:0] address, input logic write, input logic [31:0] data);
    @(negedge pclk);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
  endtask

  // The access cycles up to the completion or the bound. done is the time
  // of the completing edge, or zero.
  task automatic apb_access(output realtime done, output logic ready, output logic error,
                            output logic [31:0] data);
    int waits = 0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready === 1'b0 && waits < BUS_BOUND);
    done  = (apb_pready === 1'b0) ? 0.0 : $realtime;
    ready = apb_pready;
    error = apb_pslverr;
    data  = apb_prdata;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    realtime     done;
    logic        ready;
    logic        error;
    logic [31:0] data;
    apb_setup(address, 1'b1, value);
    apb_access(done, ready, error, data);
    if (ready !== 1'b1 || error !== 1'b0) begin
      finding("setup", $sformatf("write of %h to %h: pready %b, pslverr %b", value, address, ready, error),
              "pready 1, pslverr 0");
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  // Both resets from a falling edge of pclk, then released, then the first
  // configuration transfer (CTRL 0) staged
  task automatic start_trial();
    staging_allowed  = '0;
    staging_reported = 1'b0;
    @(negedge pclk);
    rst_apb_n   = 1'b0;
    rst_core_n  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge pclk);
    @(posedge clk);
    rst_core_n       <= 1'b1;
    counters_cleared <= 1'b0;
    @(posedge pclk);
    rst_apb_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    if (stage_loaded !== 1'b1 || {stage_fill, stage_enable} !== 2'b00) begin
      finding("setup", $sformatf("after the release stage_loaded %b, {stage_fill, stage_enable} %b",
                                 stage_loaded, {stage_fill, stage_enable}),
              "stage_loaded 1, 00");
    end
    trials[scenario == "A" ? 0 : scenario == "B" ? 1 : scenario == "C" ? 2 : 3]++;
  endtask

  // Completions of A and D by pclk edge after the assertion, the last entry
  // for every edge after the latest allowed
  int completion_edges [2][LATEST_EDGE + 2];

  // Core reset asserted at offset from the decode edge of a read of PLANES.
  // With pulse_edges 0 it stays asserted until the next trial (A), otherwise
  // it releases on that clk edge after the assertion and the counters clear
  // with it (D).
  task automatic read_trial(input int pulse_edges);
    realtime     decode_edge;
    realtime     assertion;
    realtime     done;
    logic        ready;
    logic        error;
    logic [31:0] data;
    int          edge_number;
    int          sweep;

    sweep = (pulse_edges == 0) ? 0 : 1;
    start_trial();
    apb_setup(ADDR_PLANES, 1'b0, '0);
    decode_edge = $realtime + PCLK_PERIOD_NS / 2.0;
    assertion   = decode_edge + offset;
    fork
      begin
        #(assertion - $realtime);
        rst_core_n = 1'b0;
        if (pulse_edges > 0) begin
          counters_cleared = 1'b1;
          repeat (pulse_edges) @(posedge clk);
          rst_core_n <= 1'b1;
        end
      end
    join_none
    apb_access(done, ready, error, data);
    wait fork;

    // Edges of pclk after the assertion up to the completing one, 0 when
    // the read completed first
    if (done == 0.0) begin
      finding("hang", $sformatf("no apb_pready in %0d pclk cycles", BUS_BOUND),
              $sformatf("completion by pclk edge %0d after the assertion", LATEST_EDGE));
      return;
    end
    edge_number = (done < assertion) ? 0 : int'($floor((done - assertion) / PCLK_PERIOD_NS)) + 1;
    completion_edges[sweep][edge_number > LATEST_EDGE ? LATEST_EDGE + 1 : edge_number]++;

    if ((^{ready, error, data}) === 1'bx) begin
      finding("unknown", $sformatf("apb_pready %b, apb_pslverr %b, apb_prdata %h", ready, error, data),
              "known values");
    end else if (error === 1'b1 && data !== 32'd0) begin
      finding("mixed", $sformatf("apb_pslverr 1 with apb_prdata %h", data), "apb_prdata 0");
    end else if (error === 1'b0 && data !== PLANES) begin
      finding(sweep == 0 ? "mixed" : "stale", $sformatf("apb_pslverr 0 with apb_prdata %h", data),
              $sformatf("apb_prdata %h, the value before the assertion", PLANES));
    end else if (error === 1'b1 && edge_number == 0) begin
      finding("early", "apb_pslverr 1 before the assertion", "apb_pslverr 0");
    end
    if (edge_number > LATEST_EDGE) begin
      finding("late", $sformatf("completion at pclk edge %0d after the assertion", edge_number),
              $sformatf("edge %0d at the latest", LATEST_EDGE));
    end
  endtask

  // Core reset asserted at offset from the pclk edge that starts the
  // configuration transfer of a CTRL write
  task automatic start_edge_trial(input logic [1:0] previous, input logic [1:0] value);
    realtime start_edge;
    realtime assertion;
    start_trial();
    if (previous != 2'b00) begin
      apb_write(ADDR_CTRL, previous);
      repeat (TRANSFER_CYCLES) @(posedge pclk);
      if ({stage_fill, stage_enable} !== previous) begin
        finding("setup", $sformatf("{stage_fill, stage_enable} %b before the swept write",
                                   {stage_fill, stage_enable}), $sformatf("%b", previous));
      end
    end
    staging_allowed = '0;
    staging_allowed[0]        = 1'b1;
    staging_allowed[previous] = 1'b1;
    staging_allowed[value]    = 1'b1;

    // Setup, access with CTRL and cfg_dirty loaded, then the start
    apb_setup(ADDR_CTRL, 1'b1, value);
    start_edge = $realtime + PCLK_PERIOD_NS / 2.0 + 2.0 * PCLK_PERIOD_NS;
    assertion  = start_edge + offset;
    fork
      begin
        #(assertion - $realtime);
        rst_core_n = 1'b0;
      end
    join_none
    begin
      realtime     done;
      logic        ready;
      logic        error;
      logic [31:0] data;
      apb_access(done, ready, error, data);
      if (done < start_edge - PCLK_PERIOD_NS - 0.001 || done > start_edge - PCLK_PERIOD_NS + 0.001
          || error !== 1'b0) begin
        finding("setup", $sformatf("CTRL write completed at %0.3f ns, pslverr %b", done, error),
                $sformatf("completion at %0.3f ns, pslverr 0", start_edge - PCLK_PERIOD_NS));
      end
    end
    wait fork;

    repeat (RESET_CYCLES) @(posedge pclk);
    @(posedge clk);
    rst_core_n <= 1'b1;
    repeat (TRANSFER_CYCLES) @(posedge pclk);
    check_final(value);
  endtask

  // APB reset asserted at offset from the clk edge that loads the staging
  // registers, with CTRL changed from 0 to 3. The load edge is the clk edge
  // after the one on which the request synchronizer's output rises.
  task automatic load_edge_trial();
    realtime load_edge;
    realtime assertion;
    start_trial();
    staging_allowed = 4'b1001;
    apb_write(ADDR_CTRL, 2'b11);
    fork
      @(posedge dut.cfg_request_clk);
      repeat (TRANSFER_CYCLES) @(posedge pclk);
    join_any
    disable fork;
    if (dut.cfg_request_clk !== 1'b1) begin
      finding("setup", "no configuration request in the clk domain", "a request");
      return;
    end
    load_edge = $realtime + CLK_PERIOD_NS;
    assertion = load_edge + offset;
    #(assertion - $realtime);
    rst_apb_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(posedge pclk);
    rst_apb_n <= 1'b1;
    repeat (TRANSFER_CYCLES) @(posedge pclk);
    check_final(2'b00);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  int unsigned first_seed = 1;
  int unsigned seeds      = 4;

  initial begin
    int steps;

    name_tallies();

    void'($value$plusargs("seed=%d", first_seed));
    void'($value$plusargs("seeds=%d", seeds));
    $display("INFO delay seeds %0d to %0d, steps of %0.2f ns", first_seed, first_seed + seeds - 1, STEP_NS);

    for (seed = first_seed; seed < first_seed + seeds; seed++) begin
      set_seed(seed);

      scenario  = "A";
      reference = "from the decode edge";
      steps = int'((READ_LAST_NS - READ_FIRST_NS) / STEP_NS);
      for (int step = 0; step <= steps; step++) begin
        offset = READ_FIRST_NS + step * STEP_NS;
        read_trial(0);
      end

      // Both directions between 0 and 3, a seed each, so that a mix of the
      // old and new value (1 or 2) is never an allowed value
      scenario  = "B";
      reference = "from the configuration start edge";
      steps = int'((START_LAST_NS - START_FIRST_NS) / STEP_NS);
      for (int step = 0; step <= steps; step++) begin
        offset = START_FIRST_NS + step * STEP_NS;
        if (seed % 2 == 0) start_edge_trial(2'b11, 2'b00);
        else               start_edge_trial(2'b00, 2'b11);
      end

      scenario  = "C";
      reference = "from the staging load edge";
      steps = int'((LOAD_LAST_NS - LOAD_FIRST_NS) / STEP_NS);
      for (int step = 0; step <= steps; step++) begin
        offset = LOAD_FIRST_NS + step * STEP_NS;
        load_edge_trial();
      end

      $display("INFO seed %0d done at %0.1f us", seed, $realtime / 1000.0);
    end

    // D runs after the other scenarios of all seeds, so that their clock
    // phases do not depend on D. Pulse lengths are taken in turn, so every
    // length meets every part of the read within a few steps.
    for (seed = first_seed; seed < first_seed + seeds; seed++) begin
      set_seed(seed);

      scenario  = "D";
      reference = "from the decode edge";
      steps = int'((PULSE_LAST_NS - PULSE_FIRST_NS) / STEP_NS);
      for (int step = 0; step <= steps; step++) begin
        offset = PULSE_FIRST_NS + step * STEP_NS;
        read_trial(PULSE_EDGES_MIN + step % (PULSE_EDGES_MAX - PULSE_EDGES_MIN + 1));
      end

      $display("INFO seed %0d of D done at %0.1f us", seed, $realtime / 1000.0);
    end

    // Totals
    $display("TRIALS A %0d", trials[0]);
    $display("TRIALS B %0d", trials[1]);
    $display("TRIALS C %0d", trials[2]);
    $display("TRIALS D %0d", trials[3]);
    for (int sweep = 0; sweep < 2; sweep++) begin
      $display("EDGES %s before %0d first %0d second %0d third %0d fourth %0d later %0d",
               sweep == 0 ? "A" : "D", completion_edges[sweep][0], completion_edges[sweep][1],
               completion_edges[sweep][2], completion_edges[sweep][3], completion_edges[sweep][4],
               completion_edges[sweep][5]);
    end
    for (int i = 0; i < TALLIES; i++) begin
      $display("TOTAL %s %0d", tally_name[i], tally_count[i]);
    end
    $display("TOTAL findings %0d", finding_total);
    if (finding_total == 0) $display("BENCH PASS");
    else                    $display("BENCH FAIL");
    $finish;
  end

endmodule
