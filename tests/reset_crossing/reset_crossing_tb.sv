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

  // Slow pclk sweeps cover six periods from the decode edge. Their periods
  // are multiples of 50 ps, so rising pclk edges stay on the grid.
  localparam real SLOW_FIRST_NS  = -0.98;
  localparam int  SLOW_CYCLES    = 6;
  localparam real E_PERIOD_NS    = 40.0;
  localparam real E_STEP_NS      = 0.05;
  localparam real F_PERIOD_NS    = 32.25;
  localparam real F_STEP_NS      = 0.05;
  localparam real G_PERIOD_NS    = 97.3;
  localparam real G_STEP_NS      = 0.1;

  // Stopped pclk. The assertion follows the falling edge at which pclk
  // stops, and the restart follows the release edge of clk by a delay that
  // ends in 13 ps, so that the restarted edges fall back on the 50 ps grid.
  localparam real HOLD_FIRST_NS    = 0.02;
  localparam real HOLD_STEP_NS     = 0.5;
  localparam int  HOLD_STEPS       = 40;
  localparam real RESTART_FIRST_NS = 0.013;
  localparam real RESTART_STEP_NS  = 0.25;
  localparam int  RESTART_STEPS    = 160;
  localparam int  STOP_EDGES_MIN   = 2;
  localparam int  STOP_EDGES_MAX   = 23;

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

  // pclk stops low at the first falling edge with pclk_hold set and
  // restarts with a rising edge the moment it clears. The restart waits for
  // the clearing edge rather than the level, so that a hold set again in
  // the same time step cannot keep pclk stopped.
  real pclk_half_ns = PCLK_PERIOD_NS / 2.0;
  bit  pclk_hold    = 1'b0;

  always begin
    #(pclk_half_ns) pclk = ~pclk;
    if (!pclk && pclk_hold) begin
      @(negedge pclk_hold);
      pclk = 1'b1;
    end
  end

  // Rising pclk edges so far. Updated after the edge, so a process woken by
  // the edge still reads the count before it.
  int pclk_rises = 0;

  always @(posedge pclk) pclk_rises <= pclk_rises + 1;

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

  // Constant in A, B and C. From D on the counters clear with the core
  // reset and stay 0 to the end of the trial, so that a value loaded after
  // the reset differs from one loaded before it.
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

  // Scenarios A to K, and the reads among them whose core reset releases
  localparam int    SCENARIOS   = 11;
  localparam string PULSE_READS = "DEFGHIJK";

  string tally_name  [$];
  int    tally_count [$];
  int    finding_total;
  int    trials [SCENARIOS];

  function automatic int scenario_index(input string name);
    return name[0] - "A";
  endfunction

  function automatic void add_tallies(input string name, input string kinds [$]);
    foreach (kinds[i]) begin
      tally_name.push_back({name, " ", kinds[i]});
      tally_count.push_back(0);
    end
  endfunction

  function automatic void name_tallies();
    add_tallies("A", '{"hang", "late", "mixed", "unknown", "early", "setup"});
    add_tallies("B", '{"staged", "final", "setup"});
    add_tallies("C", '{"staged", "final", "setup"});
    for (int i = 0; i < PULSE_READS.len(); i++) begin
      add_tallies(PULSE_READS.substr(i, i),
                  '{"hang", "late", "mixed", "stale", "unknown", "early", "setup"});
    end
  endfunction

  function automatic void finding(input string kind, input string seen, input string expected);
    finding_total++;
    foreach (tally_name[i]) begin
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
    trials[scenario_index(scenario)]++;
  endtask

  // Completions of the reads by pclk edge after the assertion, the last
  // entry for every edge after the latest allowed
  int completion_edges [SCENARIOS][LATEST_EDGE + 2];

  // Completion of a read caught by a core reset. rises is the count of
  // pclk edges after the assertion up to the completion, and done is zero
  // on a hang.
  task automatic judge_read(input realtime assertion, input int rises, input realtime done,
                            input logic ready, input logic error, input logic [31:0] data);
    int edge_number;

    if (done == 0.0) begin
      finding("hang", $sformatf("no apb_pready in %0d pclk cycles", BUS_BOUND),
              $sformatf("completion by pclk edge %0d after the assertion", LATEST_EDGE));
      return;
    end
    edge_number = (done < assertion) ? 0 : rises;
    completion_edges[scenario_index(scenario)][edge_number > LATEST_EDGE ? LATEST_EDGE + 1 : edge_number]++;

    if ((^{ready, error, data}) === 1'bx) begin
      finding("unknown", $sformatf("apb_pready %b, apb_pslverr %b, apb_prdata %h", ready, error, data),
              "known values");
    end else if (error === 1'b1 && data !== 32'd0) begin
      finding("mixed", $sformatf("apb_pslverr 1 with apb_prdata %h", data), "apb_prdata 0");
    end else if (error === 1'b0 && data !== PLANES) begin
      finding(scenario == "A" ? "mixed" : "stale", $sformatf("apb_pslverr 0 with apb_prdata %h", data),
              $sformatf("apb_prdata %h, the value before the assertion", PLANES));
    end else if (error === 1'b1 && edge_number == 0) begin
      finding("early", "apb_pslverr 1 before the assertion", "apb_pslverr 0");
    end
    if (edge_number > LATEST_EDGE) begin
      finding("late", $sformatf("completion at pclk edge %0d after the assertion", edge_number),
              $sformatf("edge %0d at the latest", LATEST_EDGE));
    end
  endtask

  // Core reset asserted at offset from the decode edge of a read of PLANES.
  // With pulse_edges 0 it stays asserted until the next trial (A), otherwise
  // it releases on that clk edge after the assertion and the counters clear
  // with it (D to G).
  task automatic read_trial(input int pulse_edges);
    realtime     decode_edge;
    realtime     assertion;
    realtime     done;
    logic        ready;
    logic        error;
    logic [31:0] data;
    int          rises_before;
    int          rises_done;

    start_trial();
    apb_setup(ADDR_PLANES, 1'b0, '0);
    decode_edge = $realtime + pclk_half_ns;
    assertion   = decode_edge + offset;
    fork
      begin
        #(assertion - $realtime);
        rises_before = pclk_rises;
        rst_core_n   = 1'b0;
        if (pulse_edges > 0) begin
          counters_cleared = 1'b1;
          repeat (pulse_edges) @(posedge clk);
          rst_core_n <= 1'b1;
        end
      end
    join_none
    apb_access(done, ready, error, data);
    rises_done = pclk_rises;
    wait fork;
    judge_read(assertion, rises_done - rises_before, done, ready, error, data);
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

  // pclk stopped during a read of PLANES: low from the falling edge after
  // the stop point, with a core reset of pulse_edges clk cycles asserted
  // hold_delay after that edge, and restarted restart_delay after the
  // release. Stop points: 0 the decode edge, 1 the edge that raises
  // read_request, 2 the edge that takes read_ack into the first stage of
  // u_read_ack_sync, 3 the edge that raises read_ack_pclk.
  task automatic stopped_trial(input int stop_point, input real hold_delay, input int pulse_edges,
                               input real restart_delay);
    realtime     assertion;
    realtime     done;
    logic        ready;
    logic        error;
    logic [31:0] data;
    int          rises_before;
    int          rises_done;
    bit          stopped;

    start_trial();
    apb_setup(ADDR_PLANES, 1'b0, '0);
    fork
      begin
        fork
          begin
            case (stop_point)
              0:       @(posedge pclk);
              1:       @(posedge dut.read_request);
              2:       @(posedge dut.\u_read_ack_sync.meta );
              default: @(posedge dut.read_ack_pclk);
            endcase
            stopped = 1'b1;
          end
          repeat (BUS_BOUND) @(posedge pclk);
        join_any
        disable fork;

        if (stopped) begin
          pclk_hold = 1'b1;
          @(negedge pclk);
          #(hold_delay);
          assertion        = $realtime;
          rises_before     = pclk_rises;
          rst_core_n       = 1'b0;
          counters_cleared = 1'b1;
          repeat (pulse_edges) @(posedge clk);
          rst_core_n <= 1'b1;
          #(restart_delay);
          pclk_hold = 1'b0;
        end
      end
    join_none
    apb_access(done, ready, error, data);
    rises_done = pclk_rises;
    wait fork;

    if (!stopped) begin
      finding("setup", "read completed without reaching the stop point", "a stop");
      return;
    end
    judge_read(assertion, rises_done - rises_before, done, ready, error, data);
  endtask

  // pclk period changed while stopped, restarting on the rising edge that
  // would have come next, so that rising edges stay on the 50 ps grid
  task automatic set_pclk_period(input real period);
    pclk_hold = 1'b1;
    @(negedge pclk);
    #(pclk_half_ns);
    pclk_half_ns = period / 2.0;
    pclk_hold    = 1'b0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  int unsigned first_seed = 1;
  int unsigned seeds      = 4;

  string scenario_names = "ADEFGHIJK";

  // Short pulses across a read at a slow pclk, all seeds
  task automatic slow_sweep(input string name, input real period, input real step);
    int steps;
    set_pclk_period(period);
    scenario  = name;
    reference = $sformatf("from the decode edge, pclk %0.2f ns", period);
    steps = int'(SLOW_CYCLES * period / step);
    for (seed = first_seed; seed < first_seed + seeds; seed++) begin
      set_seed(seed);
      for (int step_number = 0; step_number <= steps; step_number++) begin
        offset = SLOW_FIRST_NS + step_number * step;
        read_trial(PULSE_EDGES_MIN + step_number % (PULSE_EDGES_MAX - PULSE_EDGES_MIN + 1));
      end
      $display("INFO seed %0d of %s done at %0.1f us", seed, name, $realtime / 1000.0);
    end
    set_pclk_period(PCLK_PERIOD_NS);
  endtask

  // Every reset length meets every restart delay. The assertion delay is
  // taken in turn, shifted by one from one length to the next.
  task automatic stopped_sweep(input string name, input int stop_point, input string point);
    real restart_delay;
    scenario = name;
    for (seed = first_seed; seed < first_seed + seeds; seed++) begin
      set_seed(seed);
      for (int pulse_edges = STOP_EDGES_MIN; pulse_edges <= STOP_EDGES_MAX; pulse_edges++) begin
        for (int step = 0; step < RESTART_STEPS; step++) begin
          offset        = HOLD_FIRST_NS + ((step + pulse_edges) % HOLD_STEPS) * HOLD_STEP_NS;
          restart_delay = RESTART_FIRST_NS + step * RESTART_STEP_NS;
          reference     = $sformatf("from the stop after %s, reset of %0d clk cycles, restart %0.3f ns %s",
                                    point, pulse_edges, restart_delay, "after the release");
          stopped_trial(stop_point, offset, pulse_edges, restart_delay);
        end
      end
      $display("INFO seed %0d of %s done at %0.1f us", seed, name, $realtime / 1000.0);
    end
  endtask

  initial begin
    int steps;
    int index;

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

    // Slow pclk
    slow_sweep("E", E_PERIOD_NS, E_STEP_NS);
    slow_sweep("F", F_PERIOD_NS, F_STEP_NS);
    slow_sweep("G", G_PERIOD_NS, G_STEP_NS);

    // Stopped pclk
    stopped_sweep("H", 0, "the decode edge");
    stopped_sweep("I", 1, "the rise of read_request");
    stopped_sweep("J", 2, "read_ack entering u_read_ack_sync");
    stopped_sweep("K", 3, "the rise of read_ack_pclk");

    // Totals
    for (int i = 0; i < SCENARIOS; i++) begin
      $display("TRIALS %c %0d", "A" + i, trials[i]);
    end
    for (int i = 0; i < scenario_names.len(); i++) begin
      index = scenario_index(scenario_names.substr(i, i));
      $display("EDGES %c before %0d first %0d second %0d third %0d fourth %0d later %0d",
               scenario_names[i], completion_edges[index][0], completion_edges[index][1],
               completion_edges[index][2], completion_edges[index][3], completion_edges[index][4],
               completion_edges[index][5]);
    end
    foreach (tally_name[i]) begin
      $display("TOTAL %s %0d", tally_name[i], tally_count[i]);
    end
    $display("TOTAL findings %0d", finding_total);
    if (finding_total == 0) $display("BENCH PASS");
    else                    $display("BENCH FAIL");
    $finish;
  end

endmodule
