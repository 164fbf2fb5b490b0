// ----------------------------------------------------------------------------
// pwu_tb.sv    Outcrop-PWU self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pwu_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Plane and strip sizes
  localparam int PLANE_WORDS   = 8000;
  localparam int STRIP_WORDS   = 250;
  localparam int PLANE_ROWS    = 800;
  localparam int ROW_BEATS     = 20;
  localparam int MAX_PLANES    = 10;
  localparam int QUARTER_SPACE = MAX_PLANES * PLANE_WORDS;
  localparam int PLANE_FIELDS  = 11;
  localparam int MAX_FAULTS    = 64;
  localparam int SCAN_CHAINS   = 23;

  // Register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_PLANES        = 12'h00C;
  localparam logic [11:0] REG_POSE_ERRORS   = 12'h010;
  localparam logic [11:0] REG_POSE_REPLACED = 12'h014;
  localparam logic [11:0] REG_SRC_ERRORS    = 12'h018;
  localparam logic [11:0] REG_LATENCY       = 12'h01C;
  localparam logic [11:0] REG_CLAMP0        = 12'h020;
  localparam logic [11:0] REG_POSES         = 12'h030;
  localparam logic [11:0] REG_SCRATCH       = 12'h040;

  // STATUS bits
  localparam logic [3:0] STATUS_IN_PLANE   = 4'b0001;
  localparam logic [3:0] STATUS_POSE_READY = 4'b0010;
  localparam logic [3:0] STATUS_SOURCE     = 4'b0100;
  localparam logic [3:0] STATUS_STAGED     = 4'b1000;

  // Limits of the bench itself
  localparam int     APB_TIMEOUT      = 64;
  localparam longint STALL_LIMIT      = 60000;
  localparam int     PRINTED_ERRORS   = 30;
  localparam int     PRINTED_MISMATCH = 8;

  // Output row about 400: strip 15 of the plane has left quarter 0
  localparam int MID_PLANE_WORDS = 15 * STRIP_WORDS;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period_ns  = 6.45;
  real  pclk_period_ns = 20.0;
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  bit   clk_running = 1'b1;

  // A stopped clk finishes its high phase and stays low, and restarts on
  // its own grid
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 6.45;
    end
    forever begin
      #(clk_period_ns / 2.0);
      if (clk || clk_running) clk = ~clk;
    end
  end

  // The APB clock starts at an odd offset so that its edges never meet clk's
  // at the nominal period
  initial begin : apb_clock
    #7.013;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Both resets start high and fall at time zero, so that the design's
  // asynchronous resets see an edge whatever state the simulator starts from
  logic                    rst_n       = 1'b1;
  logic                    presetn     = 1'b1;

  logic [63:0]             src_tdata   = '0;
  logic                    src_tvalid  = 1'b0;
  logic                    src_tready;
  logic                    src_tlast   = 1'b0;
  logic                    src_tuser   = 1'b0;

  logic [31:0]             pose_data   = '0;
  logic                    pose_valid  = 1'b0;
  logic                    pose_ready;
  logic                    pose_last   = 1'b0;

  logic [3:0][31:0]        strip_tdata;
  logic [3:0]              strip_tvalid;
  logic [3:0]              strip_tready = '0;
  logic [3:0]              strip_tlast;
  logic [3:0]              strip_tuser;

  logic [11:0]             apb_paddr   = '0;
  logic                    apb_psel    = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite  = 1'b0;
  logic [31:0]             apb_pwdata  = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;

  logic                    scan_en     = 1'b0;
  logic                    scan_mode   = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in     = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  pwu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .src_tdata     (src_tdata),
    .src_tvalid    (src_tvalid),
    .src_tready    (src_tready),
    .src_tlast     (src_tlast),
    .src_tuser     (src_tuser),
    .pose_data     (pose_data),
    .pose_valid    (pose_valid),
    .pose_ready    (pose_ready),
    .pose_last     (pose_last),
    .strip0_tdata  (strip_tdata[0]),
    .strip0_tvalid (strip_tvalid[0]),
    .strip0_tready (strip_tready[0]),
    .strip0_tlast  (strip_tlast[0]),
    .strip0_tuser  (strip_tuser[0]),
    .strip1_tdata  (strip_tdata[1]),
    .strip1_tvalid (strip_tvalid[1]),
    .strip1_tready (strip_tready[1]),
    .strip1_tlast  (strip_tlast[1]),
    .strip1_tuser  (strip_tuser[1]),
    .strip2_tdata  (strip_tdata[2]),
    .strip2_tvalid (strip_tvalid[2]),
    .strip2_tready (strip_tready[2]),
    .strip2_tlast  (strip_tlast[2]),
    .strip2_tuser  (strip_tuser[2]),
    .strip3_tdata  (strip_tdata[3]),
    .strip3_tvalid (strip_tvalid[3]),
    .strip3_tready (strip_tready[3]),
    .strip3_tlast  (strip_tlast[3]),
    .strip3_tuser  (strip_tuser[3]),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  // Run selection
  string  test_name    = "";
  string  case_root    = "tests/cases";
  string  case_dir     = "";
  int     seed_value   = 1;
  longint cycle_limit  = 0;
  bit     checking     = 1'b0;
  bit     run_finished = 1'b0;

  // Case data
  bit [31:0] expected_words [0:4*QUARTER_SPACE-1];
  bit [31:0] plane_table    [0:MAX_PLANES*PLANE_FIELDS-1];
  bit [31:0] clamp_table    [0:MAX_PLANES*4-1];
  bit [31:0] fault_table    [0:MAX_FAULTS-1];
  int        case_planes    = 0;
  int        case_faults    = 0;

  // Results
  longint cycle              = 0;
  longint last_progress      = 0;
  longint words_compared     = 0;
  int     error_count        = 0;
  int     mismatch_count     = 0;
  int     stream_violations [6];

  // Strip expectations, per quarter
  int     expect_index [4];
  int     expect_limit [4];
  longint plane_first_cycle [4][MAX_PLANES];
  bit     plane_seen [MAX_PLANES];

  // Source driver
  int     traffic_first  = 0;
  int     traffic_count  = 0;
  int     gap_percent    = 0;
  int     gap_max        = 1;
  int     pause_min      = 0;
  int     pause_max      = 0;
  int     source_delay   = 0;
  int     leftover_beats = 0;
  bit     source_abort   = 1'b0;
  int     hold_beat      = -1;
  bit     source_holding = 1'b0;
  bit     source_done    = 1'b1;
  longint source_beats   = 0;

  // Pose driver
  int     pose_from      = 0;
  bit     pose_gaps      = 1'b0;
  bit     pose_abort     = 1'b0;
  bit     pose_done      = 1'b1;
  bit     manual_fill    = 1'b0;
  bit     burst_done     = 1'b0;

  // Pose port model: word count, commits and drops since the last core reset
  int     pose_count     = 0;
  int     pose_commits   = 0;
  int     pose_drops     = 0;
  bit     pose_commit_cycle = 1'b0;
  longint last_commit_word_cycle = 0;

  // Strip readiness: 0 always, 1 random, 2 one cycle in two, 3 random then
  // paced, 4 held low from a word count on
  int     ready_mode    [4];
  int     ready_percent [4];
  int     ready_hold    [4];

  // APB master
  bit     apb_busy        = 1'b0;
  bit     apb_in_access   = 1'b0;
  realtime apb_access_time = 0.0;
  realtime apb_done_time   = 0.0;
  logic [31:0] ctrl_value = '0;
  int     apb_release_edges  = 0;
  int     core_release_edges = 0;

  // Core reset release times
  realtime core_release_seen_time = 0.0;

  // Run width from ID
  int     run_width = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void error(input string message);
    error_count++;
    if (error_count <= PRINTED_ERRORS) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void summary();
    longint violations;
    violations = 0;
    for (int s = 0; s < 6; s++) begin
      violations += longint'(stream_violations[s]);
    end
    $display("RESULT run %s: %0d strip words compared, %0d mismatches, %0d other errors, %0d stream rule violations, %0d cycles",
             test_name, words_compared, mismatch_count, error_count, violations, cycle);
    $display("FIGURE cycles %0d", cycle);
  endfunction

  task automatic fatal(input string message);
    error(message);
    $display("INFO at the stop: %0d source beats, %0d complete pose updates, strip words %0d %0d %0d %0d",
             source_beats, pose_commits, expect_index[0], expect_index[1], expect_index[2], expect_index[3]);
    run_finished = 1'b1;
    summary();
    $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic int load_table(input string path, input int table_id, input int limit);
    int          fd;
    int          count;
    int          code;
    logic [31:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while (count < limit) begin
      code = $fscanf(fd, "%h", word);
      if (code != 1) begin
        break;
      end
      case (table_id)
        0, 1, 2, 3: expected_words[table_id * QUARTER_SPACE + count] = word;
        4:          plane_table[count] = word;
        5:          clamp_table[count] = word;
        default:    fault_table[count] = word;
      endcase
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_case(input string name, input int planes_needed);
    int count;
    case_dir = {case_root, "/", name};

    count = load_table({case_dir, "/planes.hex"}, 4, MAX_PLANES * PLANE_FIELDS);
    if (count < planes_needed * PLANE_FIELDS) begin
      fatal($sformatf("%s/planes.hex holds %0d words, the run needs %0d planes", case_dir, count, planes_needed));
    end
    case_planes = planes_needed;

    for (int q = 0; q < 4; q++) begin
      count = load_table($sformatf("%s/q%0d.hex", case_dir, q), q, QUARTER_SPACE);
      if (count < planes_needed * PLANE_WORDS) begin
        fatal($sformatf("%s/q%0d.hex holds %0d words, the run needs %0d", case_dir, q, count, planes_needed * PLANE_WORDS));
      end
    end

    count = load_table({case_dir, "/clamp.hex"}, 5, MAX_PLANES * 4);
    if (count < planes_needed * 4) begin
      fatal($sformatf("%s/clamp.hex holds %0d words, the run needs %0d", case_dir, count, planes_needed * 4));
    end

    case_faults = 0;
    for (int k = 0; k < planes_needed; k++) begin
      if ((plane_field(k, 10) & 32'h1) != 0) begin
        case_faults = load_table({case_dir, "/faults.hex"}, 6, MAX_FAULTS);
        if (case_faults <= 0) begin
          fatal($sformatf("%s/faults.hex is missing or empty", case_dir));
        end
        break;
      end
    end
  endtask

  function automatic logic [31:0] plane_field(input int plane, input int field);
    return plane_table[plane * PLANE_FIELDS + field];
  endfunction

  function automatic bit plane_fill(input int plane);
    return plane_field(plane, 1) != 0;
  endfunction

  function automatic int clamp_sum(input int quarter, input int first, input int count);
    int sum;
    sum = 0;
    for (int k = first; k < first + count; k++) begin
      sum += int'(clamp_table[k * 4 + quarter]);
    end
    return sum & 32'hFFFF;
  endfunction

  // Faults of the source stream that the case's flagged planes carry
  function automatic int source_faults_expected();
    int count;
    count = 0;
    for (int f = 0; f < case_faults; f++) begin
      if ((plane_field(int'(fault_table[f][27:24]), 10) & 32'h1) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Source image beat, the generator shared with the reference model
  function automatic logic [63:0] source_word(input logic [31:0] seed, input int row, input int beat);
    longint unsigned z;
    longint unsigned s;
    longint unsigned r;
    longint unsigned b;
    s = 64'(seed);
    r = 64'(unsigned'(row));
    b = 64'(unsigned'(beat));
    z = s * 64'h9E3779B97F4A7C15 + r * 64'hD1B54A32D192ED03 + b * 64'h8CB92BA72F3D8DD7 + 64'h632BE59BD9B4E019;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // ==========================================================================
  // Cycle count, reset tracking and watchdog
  // ==========================================================================

  // Each synchronizer releases on the second edge after its reset input rises
  wire core_held = !rst_n || core_release_edges < 2;
  wire apb_held  = !presetn || apb_release_edges < 2;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Cleared at the assertion, which may come while clk is stopped
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_release_edges <= 0;
    end else if (core_release_edges < 1000) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_release_edges <= 0;
    end else if (apb_release_edges < 1000) begin
      apb_release_edges <= apb_release_edges + 1;
    end
  end

  always @(posedge clk) begin
    if (checking && !run_finished) begin
      if (cycle > cycle_limit) begin
        fatal($sformatf("watchdog: run %s passed its limit of %0d cycles", test_name, cycle_limit));
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        fatal($sformatf("watchdog: no strip word, source beat, pose word or APB transfer for %0d cycles", STALL_LIMIT));
      end
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // Outputs held low in a core reset
  always @(posedge clk) begin
    if (checking && core_held) begin
      if (src_tready !== 1'b0) begin
        error("src_tready is not low during a core reset");
      end
      if (pose_ready !== 1'b0) begin
        error("pose_ready is not low during a core reset");
      end
      for (int q = 0; q < 4; q++) begin
        if (strip_tvalid[q] !== 1'b0) begin
          error($sformatf("strip%0d_tvalid is not low during a core reset", q));
        end
      end
    end
  end

  // The same outputs seen on pclk edges while rst_n is low, which covers a
  // core reset asserted with clk stopped
  always @(posedge pclk) begin
    if (checking && !rst_n) begin
      if (src_tready !== 1'b0 || pose_ready !== 1'b0 || strip_tvalid !== 4'b0000) begin
        error($sformatf("outputs not low with rst_n low at a pclk edge: src_tready %b, pose_ready %b, tvalid %b",
                        src_tready, pose_ready, strip_tvalid));
      end
    end
  end

  // APB ready held low in an APB reset
  always @(posedge pclk) begin
    if (checking && apb_held && apb_pready !== 1'b0) begin
      error("apb_pready is not low during an APB reset");
    end
  end

  // Source beats taken
  always @(posedge clk) begin
    if (checking && !core_held && src_tvalid && src_tready === 1'b1) begin
      source_beats++;
      last_progress = cycle;
    end
  end

  // Pose port: eight-word updates, commit cycle and pose_ready
  always @(posedge clk) begin
    if (core_held) begin
      pose_count        = 0;
      pose_commits      = 0;
      pose_drops        = 0;
      pose_commit_cycle = 1'b0;
    end else if (checking) begin
      if (core_release_edges >= 4) begin
        if (pose_commit_cycle && pose_ready !== 1'b0) begin
          error("pose_ready is high in the commit cycle after a complete update");
        end
        if (!pose_commit_cycle && pose_ready !== 1'b1) begin
          error("pose_ready is low outside a commit cycle");
        end
      end
      pose_commit_cycle = 1'b0;
      if (pose_valid && pose_ready === 1'b1) begin
        last_progress = cycle;
        pose_count++;
        if (pose_last) begin
          if (pose_count == 8) begin
            pose_commits++;
            pose_commit_cycle      = 1'b1;
            last_commit_word_cycle = cycle;
          end else begin
            pose_drops++;
          end
          pose_count = 0;
        end
      end
    end
  end

  // Strip words against the case, with tlast and tuser
  always @(posedge clk) begin
    if (checking && !core_held) begin
      for (int q = 0; q < 4; q++) begin
        if (strip_tvalid[q] === 1'b1 && strip_tready[q]) begin
          strip_word(q, strip_tdata[q], strip_tlast[q], strip_tuser[q]);
        end
      end
    end
  end

  function automatic void strip_word(input int q, input logic [31:0] data, input logic last, input logic user);
    int          index;
    int          plane;
    int          strip;
    int          word;
    logic [31:0] expected;
    index = expect_index[q];
    plane = index / PLANE_WORDS;
    strip = (index % PLANE_WORDS) / STRIP_WORDS;
    word  = index % STRIP_WORDS;
    last_progress = cycle;

    if (index >= expect_limit[q]) begin
      error($sformatf("strip%0d sent an unexpected word %h after %0d words", q, data, index));
      expect_index[q] = index + 1;
      return;
    end

    expected = expected_words[q * QUARTER_SPACE + index];
    words_compared++;
    if (data !== expected) begin
      mismatch_count++;
      if (mismatch_count <= PRINTED_MISMATCH) begin
        $display("MISMATCH %0.1f ns: plane %0d quarter %0d strip %0d word %0d expected %h got %h",
                 $realtime, plane, q, strip, word, expected, data);
      end
    end
    if (last !== (word == STRIP_WORDS - 1)) begin
      error($sformatf("strip%0d_tlast is %b on plane %0d strip %0d word %0d", q, last, plane, strip, word));
    end
    if (user !== (index % PLANE_WORDS == 0)) begin
      error($sformatf("strip%0d_tuser is %b on plane %0d strip %0d word %0d", q, user, plane, strip, word));
    end
    if (index % PLANE_WORDS == 0 && plane < MAX_PLANES) begin
      plane_first_cycle[q][plane] = cycle;
      plane_seen[plane] = 1'b1;
    end
    expect_index[q] = index + 1;
  endfunction

  // Valid and ready rule on every stream
  wire stream_active = checking && !core_held;

  for (genvar q = 0; q < 4; q++) begin : g_strip_check
    pwu_tb_stream_check u_check (
      .clk        (clk),
      .active     (stream_active),
      .stream     (8'(q)),
      .valid      (strip_tvalid[q]),
      .ready      (strip_tready[q]),
      .payload    ({38'd0, strip_tuser[q], strip_tlast[q], strip_tdata[q]}),
      .violations (stream_violations[q])
    );
  end

  pwu_tb_stream_check u_source_check (
    .clk        (clk),
    .active     (stream_active),
    .stream     (8'd4),
    .valid      (src_tvalid),
    .ready      (src_tready),
    .payload    ({6'd0, src_tuser, src_tlast, src_tdata}),
    .violations (stream_violations[4])
  );

  pwu_tb_stream_check u_pose_check (
    .clk        (clk),
    .active     (stream_active),
    .stream     (8'd5),
    .valid      (pose_valid),
    .ready      (pose_ready),
    .payload    ({39'd0, pose_last, pose_data}),
    .violations (stream_violations[5])
  );

  // ==========================================================================
  // Strip readiness
  // ==========================================================================

  always @(negedge clk) begin
    for (int q = 0; q < 4; q++) begin
      case (ready_mode[q])
        1:       strip_tready[q] <= $urandom_range(99, 0) < ready_percent[q];
        2:       strip_tready[q] <= cycle[0];
        3:       strip_tready[q] <= (expect_index[q] >= PLANE_WORDS) ? cycle[0] : ($urandom_range(99, 0) < ready_percent[q]);
        4:       strip_tready[q] <= expect_index[q] < ready_hold[q];
        default: strip_tready[q] <= 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Drives on the falling edge and samples on the rising edge of pclk. With
  // aligned set, the caller is already at a falling edge and the setup phase
  // starts there.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit aligned, output logic [31:0] rdata, output logic slverr, output int waits);
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    if (!aligned) begin
      @(negedge pclk);
    end
    apb_psel     = 1'b1;
    apb_penable  = 1'b0;
    apb_pwrite   = write;
    apb_paddr    = address;
    apb_pwdata   = write ? wdata : 32'h0;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable    = 1'b1;
    apb_in_access  = 1'b1;
    waits = 0;
    @(posedge pclk);
    apb_access_time = $realtime;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > APB_TIMEOUT) begin
        error($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        break;
      end
      @(posedge pclk);
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    apb_done_time = $realtime;
    apb_in_access = 1'b0;
    last_progress = cycle;
    @(negedge pclk);
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic slverr);
    int waits;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, slverr, waits);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output logic slverr);
    logic [31:0] unused;
    int          waits;
    apb_transfer(1'b1, address, data, 1'b0, unused, slverr, waits);
  endtask

  task automatic check_read(input string name, input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    logic        slverr;
    reg_read(address, data, slverr);
    if (slverr !== 1'b0) begin
      error($sformatf("read of %s gave apb_pslverr", name));
    end else if ((data & mask) !== (expected & mask)) begin
      error($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
    end
  endtask

  task automatic check_write(input string name, input logic [11:0] address, input logic [31:0] data);
    logic slverr;
    reg_write(address, data, slverr);
    if (slverr !== 1'b0) begin
      error($sformatf("write of %s gave apb_pslverr", name));
    end
  endtask

  task automatic ctrl_write(input logic [31:0] value);
    check_write("CTRL", REG_CTRL, value);
    ctrl_value = value;
  endtask

  // Polls STATUS until the wanted bits appear, then checks the whole field
  task automatic wait_status(input logic [3:0] expected, input int tries);
    logic [31:0] data;
    logic        slverr;
    for (int i = 0; i < tries; i++) begin
      reg_read(REG_STATUS, data, slverr);
      if (slverr === 1'b0 && data[3:0] === expected) begin
        return;
      end
    end
    error($sformatf("STATUS reads %h after %0d tries, expected %h", data[3:0], tries, expected));
  endtask

  // ==========================================================================
  // Source driver
  // ==========================================================================

  task automatic source_gap(input int cycles);
    if (cycles <= 0) begin
      return;
    end
    @(negedge clk);
    src_tvalid  = 1'b0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  task automatic source_beat(input logic [63:0] data, input bit last, input bit user);
    if (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
      source_gap($urandom_range(gap_max, 1));
    end
    @(negedge clk);
    src_tdata   = data;
    src_tlast   = last;
    src_tuser   = user;
    src_tvalid  = 1'b1;
    @(posedge clk);
    while (src_tready !== 1'b1 && !source_abort) @(posedge clk);
  endtask

  // One plane of the case, with its faults when the plane is flagged
  task automatic source_plane(input int plane);
    logic [31:0] seed;
    bit          faulty;
    int          short_beat;
    int          long_extra;
    int          user_beat;
    int          kind;
    int          row;
    seed   = plane_field(plane, 0);
    faulty = (plane_field(plane, 10) & 32'h1) != 0;

    // Missing src_tuser before the plane
    if (faulty) begin
      for (int f = 0; f < case_faults; f++) begin
        if (int'(fault_table[f][31:28]) == 4 && int'(fault_table[f][27:24]) == plane) begin
          for (int i = 0; i < int'(fault_table[f][13:5]); i++) begin
            source_beat(source_word(~seed, 900 + i / ROW_BEATS, i % ROW_BEATS), (i % ROW_BEATS) == ROW_BEATS - 1, 1'b0);
            if (source_abort) return;
          end
        end
      end
    end

    for (int r = 0; r < PLANE_ROWS; r++) begin
      short_beat = ROW_BEATS;
      long_extra = 0;
      user_beat  = -1;
      if (faulty) begin
        for (int f = 0; f < case_faults; f++) begin
          kind = int'(fault_table[f][31:28]);
          row  = int'(fault_table[f][23:14]);
          if (int'(fault_table[f][27:24]) == plane && row == r) begin
            case (kind)
              1:       short_beat = int'(fault_table[f][4:0]);
              2:       long_extra = int'(fault_table[f][13:5]);
              3:       user_beat  = int'(fault_table[f][4:0]);
              default: ;
            endcase
          end
        end
      end

      for (int b = 0; b < ROW_BEATS; b++) begin
        source_beat(source_word(seed, r, b),
                    (b == ROW_BEATS - 1 && long_extra == 0) || b == short_beat,
                    (r == 0 && b == 0) || b == user_beat);
        if (source_abort) return;
        if (b == short_beat) break;

        // Source paused in mid-row on request
        if (b == hold_beat) begin
          hold_beat = -1;
          source_gap(1);
          source_holding = 1'b1;
          while (source_holding && !source_abort) @(posedge clk);
          if (source_abort) return;
        end
      end

      for (int i = 0; i < long_extra; i++) begin
        source_beat(source_word(~seed, r, ROW_BEATS + i), i == long_extra - 1, 1'b0);
        if (source_abort) return;
      end
    end
  endtask

  task automatic source_thread();
    source_done = 1'b0;
    repeat (source_delay) @(posedge clk);

    // Beats of a plane cut by a core reset, without src_tuser
    for (int i = 0; i < leftover_beats; i++) begin
      source_beat(source_word(32'hC0DE_0000, 400 + i / ROW_BEATS, i % ROW_BEATS), (i % ROW_BEATS) == ROW_BEATS - 1, 1'b0);
      if (source_abort) break;
    end

    for (int k = traffic_first; k < traffic_first + traffic_count; k++) begin
      if (source_abort) break;
      source_plane(k);
      if (pause_max > 0) begin
        source_gap($urandom_range(pause_max, pause_min));
      end
    end
    @(negedge clk);
    src_tvalid  = 1'b0;
    source_done = 1'b1;
  endtask

  // ==========================================================================
  // Pose driver
  // ==========================================================================

  task automatic pose_idle(input int cycles);
    if (cycles <= 0) begin
      return;
    end
    @(negedge clk);
    pose_valid  = 1'b0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  task automatic pose_word(input logic [31:0] data, input bit last);
    if (pose_gaps && $urandom_range(3, 0) == 0) begin
      pose_idle($urandom_range(3, 1));
    end
    @(negedge clk);
    pose_data   = data;
    pose_last   = last;
    pose_valid  = 1'b1;
    @(posedge clk);
    while (pose_ready !== 1'b1 && !pose_abort) @(posedge clk);
  endtask

  // Words h[first] onward of a plane's pose, pose_last on word last_at (or
  // none), with the offsets shifted by whole pixels
  task automatic pose_words(input int plane, input int first, input int count, input int last_at,
                            input int shift_u, input int shift_v);
    logic [31:0] word;
    int          h;
    for (int i = 0; i < count; i++) begin
      h    = (first + i) % 8;
      word = plane_field(plane, 2 + h);
      if (h == 2) word = word + 32'(shift_u * 65536);
      if (h == 5) word = word + 32'(shift_v * 65536);
      pose_word(word, i == last_at);
      if (pose_abort) return;
    end
    pose_idle(1);
  endtask

  task automatic pose_update(input int plane);
    pose_words(plane, 0, 8, 7, 0, 0);
  endtask

  // Malformed and extra updates ahead of a plane's own pose
  task automatic pose_prelude(input int plane);
    if (test_name == "source_faults") begin
      if (plane == 1) begin
        pose_words(plane, 0, 5, 4, 0, 0);
      end
      if (plane == 2) begin
        pose_words(plane, 0, 9, 8, 0, 0);
        pose_words(plane, 0, 3, -1, 0, 0);
        pose_update(plane);
      end
    end
    if (test_name == "pose_replace") begin
      if (plane == 1) begin
        pose_words(plane, 0, 8, 7, 3, 2);
        pose_words(plane, 0, 8, 7, -2, 1);
      end
      if (plane == 2) begin
        pose_words(plane, 0, 5, 4, 0, 0);
      end
    end
  endtask

  // Each pose goes out once the plane before has shown its first strip word,
  // so that it never replaces the pose of the plane in progress
  task automatic pose_thread();
    pose_done = 1'b0;
    for (int k = pose_from; k < traffic_first + traffic_count; k++) begin
      if (k > traffic_first) begin
        while (!plane_seen[k - 1] && !pose_abort) @(posedge clk);
        if (pose_abort) break;
        if (!manual_fill && plane_fill(k) != ctrl_value[1]) begin
          ctrl_write({30'd0, plane_fill(k), 1'b1});
        end
        pose_prelude(k);
      end
      pose_update(k);
      if (test_name == "pose_replace" && k == 1) begin
        burst_done = 1'b1;
      end
      if (pose_abort) break;
    end
    pose_done = 1'b1;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic expect_planes(input int first, input int count);
    for (int q = 0; q < 4; q++) begin
      expect_index[q] = first * PLANE_WORDS;
      expect_limit[q] = (first + count) * PLANE_WORDS;
    end
  endtask

  task automatic start_traffic(input int first, input int count);
    traffic_first = first;
    traffic_count = count;
    pose_from     = first;
    expect_planes(first, count);
    ctrl_write({30'd0, plane_fill(first), 1'b1});
    fork
      source_thread();
      pose_thread();
    join_none
    #0;
  endtask

  task automatic wait_words(input int quarter_words);
    while (expect_index[0] < quarter_words || expect_index[1] < quarter_words ||
           expect_index[2] < quarter_words || expect_index[3] < quarter_words) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_quarter0(input int words);
    while (expect_index[0] < words) @(posedge clk);
  endtask

  task automatic wait_plane_all(input int plane);
    while (plane_first_cycle[0][plane] == 0 || plane_first_cycle[1][plane] == 0 ||
           plane_first_cycle[2][plane] == 0 || plane_first_cycle[3][plane] == 0) begin
      @(posedge clk);
    end
  endtask

  // Registers after the last plane of a run, with the counts since the last
  // core reset
  task automatic final_checks(input int planes, input int poses, input int pose_errors, input int replaced,
                              input int source_errors, input int clamp_first, input int clamp_count);
    repeat (200) @(posedge clk);
    if (pose_commits != poses || pose_drops != pose_errors) begin
      error($sformatf("the pose port took %0d complete and %0d malformed updates, the run planned %0d and %0d",
                      pose_commits, pose_drops, poses, pose_errors));
    end
    check_read("PLANES", REG_PLANES, 32'hFFFF_FFFF, 32'(planes));
    check_read("POSES", REG_POSES, 32'hFFFF_FFFF, 32'(poses));
    check_read("POSE_ERRORS", REG_POSE_ERRORS, 32'hFFFF_FFFF, 32'(pose_errors));
    check_read("POSE_REPLACED", REG_POSE_REPLACED, 32'hFFFF_FFFF, 32'(replaced));
    check_read("SRC_ERRORS", REG_SRC_ERRORS, 32'hFFFF_FFFF, 32'(source_errors));
    for (int q = 0; q < 4; q++) begin
      check_read($sformatf("CLAMP%0d", q), REG_CLAMP0 + 12'(4 * q), 32'h0000_FFFF, 32'(clamp_sum(q, clamp_first, clamp_count)));
    end
    check_read("STATUS", REG_STATUS, 32'hF, {28'd0, STATUS_STAGED});
    check_read("CTRL", REG_CTRL, 32'h3, ctrl_value);
  endtask

  task automatic finish_run();
    // Quiet tail to catch extra words
    repeat (400) @(posedge clk);
    for (int q = 0; q < 4; q++) begin
      if (expect_index[q] != expect_limit[q]) begin
        error($sformatf("strip%0d sent %0d words, expected %0d", q, expect_index[q], expect_limit[q]));
      end
    end
    for (int s = 0; s < 6; s++) begin
      if (stream_violations[s] != 0) begin
        error($sformatf("stream %0d broke the valid and ready rule %0d times", s, stream_violations[s]));
      end
    end
    if (words_compared == 0) begin
      error("no strip word was compared");
    end
    if (mismatch_count != 0) begin
      error($sformatf("%0d strip words differ from the case", mismatch_count));
    end
    run_finished = 1'b1;
    summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Ten planes back to back with the source always valid
  task automatic run_workload();
    longint interval;
    longint longest;
    longint total;
    int     count;
    start_traffic(0, 10);
    wait_words(10 * PLANE_WORDS);
    final_checks(10, 10, 0, 0, 0, 0, 10);

    // Plane period from the first strip word of planes 1 to 9 on each quarter
    longest = 0;
    total   = 0;
    count   = 0;
    for (int q = 0; q < 4; q++) begin
      for (int k = 1; k < 9; k++) begin
        interval = plane_first_cycle[q][k + 1] - plane_first_cycle[q][k];
        total += interval;
        count++;
        if (interval > longest) longest = interval;
      end
    end
    $display("INFO plane interval: longest %0d, mean %0d cycles over %0d intervals", longest, total / longint'(count), count);
    $display("FIGURE plane_cycles %0d", longest);
    $display("FIGURE run_width %0d", run_width);
  endtask

  // The last pose word reaches a waiting plane boundary, first with every
  // quarter free, then with quarter 2's serializer held off
  task automatic run_latency();
    logic [31:0] latency;
    logic [31:0] late_latency;
    logic        slverr;
    longint      first_word;
    longint      word_cycle;
    longint      release_cycle;
    longint      drained_cycle;
    traffic_first = 0;
    traffic_count = 3;
    expect_planes(0, 3);

    // Quarter 2 stops before strip 30 of plane 1, so that strips 30 and 31
    // fill its pair and the lane ends plane 1 without credit
    ready_mode[2] = 4;
    ready_hold[2] = PLANE_WORDS + 30 * STRIP_WORDS;

    ctrl_write({30'd0, plane_fill(0), 1'b1});
    fork
      source_thread();
    join_none
    pose_update(0);

    // Plane 0 out, plane 1's first rows in the window
    wait_words(PLANE_WORDS);
    repeat (300) @(posedge clk);
    if (plane_fill(1) != ctrl_value[1]) begin
      ctrl_write({30'd0, plane_fill(1), 1'b1});
      repeat (100) @(posedge clk);
    end
    wait_status(STATUS_STAGED | STATUS_SOURCE, 4);

    pose_words(1, 0, 7, -1, 0, 0);
    repeat (50) @(posedge clk);
    pose_words(1, 7, 1, 0, 0, 0);
    word_cycle = last_commit_word_cycle;

    wait_plane_all(1);
    reg_read(REG_LATENCY, latency, slverr);
    if (slverr !== 1'b0) begin
      error("read of LATENCY gave apb_pslverr");
    end
    first_word = plane_first_cycle[0][1];
    for (int q = 1; q < 4; q++) begin
      if (plane_first_cycle[q][1] < first_word) first_word = plane_first_cycle[q][1];
    end
    $display("INFO last pose word taken at cycle %0d, first strip word of plane 1 at cycle %0d", word_cycle, first_word);

    // A strip SRAM write lies between the lane output and the strip bus
    if (latency < 23 || longint'(latency) > first_word - word_cycle) begin
      error($sformatf("LATENCY reads %0d, outside 23 to %0d", latency, first_word - word_cycle));
    end
    $display("FIGURE pose_latency_cycles %0d", latency);

    // Plane 1 out but for quarter 2's last two strips
    while (expect_index[0] < 2 * PLANE_WORDS || expect_index[1] < 2 * PLANE_WORDS ||
           expect_index[3] < 2 * PLANE_WORDS || expect_index[2] < ready_hold[2]) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    if (plane_fill(2) != ctrl_value[1]) begin
      ctrl_write({30'd0, plane_fill(2), 1'b1});
      repeat (100) @(posedge clk);
    end
    wait_status(STATUS_STAGED | STATUS_SOURCE, 4);
    if (strip_tvalid[2] !== 1'b1) begin
      error("strip2_tvalid is low with strip 30 of plane 1 waiting");
    end

    // Quarter 2 writes its first strip word only after strip 30 has left
    pose_update(2);
    word_cycle = last_commit_word_cycle;
    repeat (300) @(posedge clk);
    ready_mode[2] = 0;
    release_cycle = cycle;
    while (expect_index[2] < PLANE_WORDS + 31 * STRIP_WORDS) @(posedge clk);
    drained_cycle = cycle;
    wait_plane_all(2);
    reg_read(REG_LATENCY, late_latency, slverr);
    if (slverr !== 1'b0) begin
      error("read of LATENCY gave apb_pslverr");
    end
    $display("INFO quarter 2 held until %0d cycles after the last pose word, strip 30 out after %0d, first words of plane 2 after %0d %0d %0d %0d, LATENCY %0d",
             release_cycle - word_cycle, drained_cycle - word_cycle,
             plane_first_cycle[0][2] - word_cycle, plane_first_cycle[1][2] - word_cycle,
             plane_first_cycle[2][2] - word_cycle, plane_first_cycle[3][2] - word_cycle, late_latency);
    if (longint'(late_latency) < drained_cycle - word_cycle || longint'(late_latency) > plane_first_cycle[2][2] - word_cycle) begin
      error($sformatf("LATENCY reads %0d with quarter 2 held off, outside %0d to %0d",
                      late_latency, drained_cycle - word_cycle, plane_first_cycle[2][2] - word_cycle));
    end

    wait_words(3 * PLANE_WORDS);
    final_checks(3, 3, 0, 0, 0, 0, 3);
    check_read("LATENCY", REG_LATENCY, 32'hFFFF_FFFF, late_latency);
  endtask

  // Core reset alone at about output row 400, with APB running
  task automatic run_core_reset();
    logic [31:0] data;
    logic        slverr;
    int          waits;
    bit          inflight_done;
    logic [31:0] inflight_data;
    logic        inflight_slverr;
    int          inflight_waits;
    longint      reset_cycle;
    realtime     release_time;
    bit          normal_seen;

    // Plane 0 up to the reset
    traffic_first = 0;
    traffic_count = 1;
    expect_planes(0, 1);
    ctrl_write({30'd0, plane_fill(0), 1'b1});
    check_write("SCRATCH", REG_SCRATCH, 32'h0BAD_CAFE);
    fork
      source_thread();
    join_none
    pose_update(0);
    wait_quarter0(MID_PLANE_WORDS);

    // Update cut after three words
    pose_words(1, 0, 3, -1, 0, 0);

    // Core-side read waiting in the crossing when the reset asserts
    inflight_done = 1'b0;
    fork
      begin
        apb_transfer(1'b0, REG_PLANES, 32'h0, 1'b0, inflight_data, inflight_slverr, inflight_waits);
        inflight_done = 1'b1;
      end
    join_none
    wait (apb_in_access);
    @(posedge pclk);
    @(negedge clk);
    rst_n        = 1'b0;
    reset_cycle  = cycle;
    source_abort = 1'b1;
    pose_abort   = 1'b1;
    while (!inflight_done) @(posedge pclk);
    $display("INFO PLANES read cut by the core reset: %0d wait cycles, pslverr %b, data %h",
             inflight_waits, inflight_slverr, inflight_data);
    if (inflight_waits == 0) begin
      error("the PLANES read completed in its first access cycle, so no access waited on the crossing at the reset");
    end else if (inflight_waits > 3 || inflight_slverr !== 1'b1 || inflight_data !== 32'h0) begin
      error($sformatf("PLANES read cut by the core reset: %0d wait cycles, pslverr %b, data %h (expected at most 3, 1, 0)",
                      inflight_waits, inflight_slverr, inflight_data));
    end
    while (!source_done) @(posedge clk);
    source_abort = 1'b0;
    pose_abort   = 1'b0;
    @(negedge clk);
    pose_valid  = 1'b0;
    for (int q = 0; q < 4; q++) begin
      expect_index[q] = 0;
      expect_limit[q] = 2 * PLANE_WORDS;
    end
    for (int k = 0; k < MAX_PLANES; k++) begin
      plane_seen[k] = 1'b0;
      for (int q = 0; q < 4; q++) plane_first_cycle[q][k] = 0;
    end

    // Accesses during the reset
    check_write("SCRATCH", REG_SCRATCH, 32'h5CA7_C400);
    apb_transfer(1'b1, REG_PLANES, 32'h0000_FFFF, 1'b0, data, slverr, waits);
    if (slverr !== 1'b1 || waits != 0) begin
      error($sformatf("PLANES write in a core reset: pslverr %b after %0d wait cycles, expected 1 after 0", slverr, waits));
    end
    check_read("SCRATCH", REG_SCRATCH, 32'hFFFF_FFFF, 32'h5CA7_C400);
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = (i == 0) ? REG_PLANES : (i == 1) ? REG_STATUS : (i == 2) ? REG_POSES : REG_CLAMP0;
      apb_transfer(1'b0, address, 32'h0, 1'b0, data, slverr, waits);
      if (slverr !== 1'b1 || data !== 32'h0 || waits != 0) begin
        error($sformatf("read of %h in a core reset: pslverr %b, data %h, %0d wait cycles (expected 1, 0, 0)",
                        address, slverr, data, waits));
      end
    end
    check_read("CTRL", REG_CTRL, 32'h3, ctrl_value);
    check_read("ID", REG_ID, 32'hFFFF_FF00, 32'h5057_0100);
    while (cycle - reset_cycle < 120) @(posedge clk);

    // Release, then accesses from the first pclk cycle after it
    @(posedge pclk);
    @(negedge clk);
    rst_n        = 1'b1;
    release_time = $realtime;
    core_release_seen_time = 0.0;
    fork
      begin
        repeat (2) @(posedge clk);
        repeat (2) @(posedge pclk);
        core_release_seen_time = $realtime;
      end
    join_none

    normal_seen = 1'b0;
    for (int i = 0; i < 6 && !normal_seen; i++) begin
      apb_transfer(1'b0, REG_PLANES, 32'h0, 1'b0, data, slverr, waits);
      $display("INFO PLANES read %0d after the core reset, access phase %0.1f ns after the release: pslverr %b, %0d waits",
               i, apb_access_time - release_time, slverr, waits);
      if (slverr === 1'b1) begin
        if (data !== 32'h0 || waits != 0) begin
          error($sformatf("PLANES read just after the core reset: pslverr with data %h after %0d waits", data, waits));
        end
        if (core_release_seen_time > 0.0 && apb_access_time > core_release_seen_time + pclk_period_ns) begin
          error($sformatf("PLANES read at %0.1f ns still gave pslverr, the release was seen at %0.1f ns",
                          apb_access_time, core_release_seen_time));
        end
      end else begin
        normal_seen = 1'b1;
        if (data !== 32'h0) begin
          error($sformatf("PLANES reads %h after the core reset, expected 0", data));
        end
        if (apb_access_time < release_time + 2.0 * clk_period_ns) begin
          error("PLANES read completed normally before the core synchronizer could release");
        end
      end
      if (i == 0) begin
        check_write("SCRATCH", REG_SCRATCH, 32'h0051_DE00);
        check_read("SCRATCH", REG_SCRATCH, 32'hFFFF_FFFF, 32'h0051_DE00);
      end
    end
    if (!normal_seen) begin
      error("PLANES never read normally after the core reset");
    end
    check_read("CTRL", REG_CTRL, 32'h3, ctrl_value);
    wait_status(STATUS_STAGED, 8);

    // Rest of the cut update, then the planes after the reset
    traffic_first  = 0;
    traffic_count  = 2;
    pose_from      = 0;
    leftover_beats = 45;
    fork
      source_thread();
    join_none
    pose_words(1, 3, 5, 4, 0, 0);
    fork
      pose_thread();
    join_none
    wait_words(2 * PLANE_WORDS);
    final_checks(2, 2, 1, 0, 1, 0, 2);
  endtask

  // APB reset alone during plane 0
  task automatic run_apb_reset();
    logic [31:0] data;
    logic        slverr;
    int          waits;
    traffic_first = 0;
    traffic_count = 2;
    manual_fill   = 1'b1;
    expect_planes(0, 1);
    ctrl_write({30'd0, plane_fill(0), 1'b1});
    check_write("SCRATCH", REG_SCRATCH, 32'h1357_9BDF);
    pose_from = 0;
    fork
      source_thread();
      pose_thread();
    join_none
    wait_quarter0(MID_PLANE_WORDS);

    // Reset with a transfer offered, which must not complete
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    apb_psel     = 1'b1;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = REG_ID;
    @(negedge pclk);
    apb_penable  = 1'b1;
    repeat (6) @(negedge pclk);
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    repeat (3) @(negedge pclk);

    // First pclk cycle after the release
    presetn  = 1'b1;
    apb_busy = 1'b0;
    apb_transfer(1'b0, REG_ID, 32'h0, 1'b1, data, slverr, waits);
    if (slverr !== 1'b0 || data[31:8] !== 24'h5057_01) begin
      error($sformatf("ID read in the first cycle after the APB reset: pslverr %b, data %h", slverr, data));
    end
    check_read("SCRATCH", REG_SCRATCH, 32'hFFFF_FFFF, 32'h0);
    check_read("CTRL", REG_CTRL, 32'h3, 32'h0);
    ctrl_value = 32'h0;

    // Plane 0 ends with its own fill, and nothing follows until enable
    wait_words(PLANE_WORDS);
    repeat (3000) @(posedge clk);
    check_read("PLANES", REG_PLANES, 32'hFFFF_FFFF, 32'd1);
    check_read("STATUS", REG_STATUS, 32'hF, {28'd0, STATUS_STAGED | STATUS_SOURCE | STATUS_POSE_READY});
    expect_planes(1, 1);
    ctrl_write({30'd0, plane_fill(1), 1'b1});
    wait_words(2 * PLANE_WORDS);
    final_checks(2, 2, 0, 0, 0, 0, 2);
  endtask

  // Random strip readiness on plane 0, a paced serializer after it
  task automatic run_backpressure();
    longint interval;
    longint longest;
    for (int q = 0; q < 4; q++) begin
      ready_mode[q] = 3;
    end
    ready_percent[0] = 50;
    ready_percent[1] = 75;
    ready_percent[2] = 90;
    ready_percent[3] = 65;
    start_traffic(0, 3);
    wait_words(3 * PLANE_WORDS);
    final_checks(3, 3, 0, 0, 0, 0, 3);
    longest = 0;
    for (int q = 0; q < 4; q++) begin
      interval = plane_first_cycle[q][2] - plane_first_cycle[q][1];
      if (interval > longest) longest = interval;
    end
    $display("FIGURE paced_plane_cycles %0d", longest);
  endtask

  // Source gaps and faults, malformed pose updates
  // The gaps average 1.3 cycles a beat, so that the source falls behind the
  // lanes at every legal run width and the row grants are exercised
  task automatic run_source_faults();
    gap_percent = 20;
    gap_max     = 12;
    pose_gaps   = 1'b1;
    start_traffic(0, 3);
    wait_words(3 * PLANE_WORDS);
    final_checks(3, 3, 3, 0, source_faults_expected(), 0, 3);
  endtask

  // Envelope extremes with pauses at plane ends
  task automatic run_envelope();
    pause_min = 480;
    pause_max = 500;
    start_traffic(0, 8);
    wait_words(8 * PLANE_WORDS);
    final_checks(8, 8, 0, 0, 0, 0, 8);
  endtask

  // Poses outside the envelope, source with gaps and pauses
  task automatic run_out_of_envelope();
    gap_percent = 20;
    gap_max     = 12;
    pause_min   = 480;
    pause_max   = 500;
    start_traffic(0, 3);
    wait_words(3 * PLANE_WORDS);
    final_checks(3, 3, 0, 0, 0, 0, 3);
  endtask

  // Three updates in one plane, then a short update
  task automatic run_pose_replace();
    start_traffic(0, 3);
    while (!burst_done) @(posedge clk);
    repeat (20) @(posedge clk);
    if (plane_seen[1]) begin
      error("plane 1 began before the pose burst could be checked");
    end
    check_read("POSE_REPLACED", REG_POSE_REPLACED, 32'hFFFF_FFFF, 32'd2);
    check_read("STATUS", REG_STATUS, 32'hF, {28'd0, STATUS_STAGED | STATUS_SOURCE | STATUS_POSE_READY | STATUS_IN_PLANE});
    wait_words(3 * PLANE_WORDS);
    final_checks(3, 5, 1, 2, 0, 0, 3);
  endtask

  // Register map, then a fill change in mid-plane
  task automatic run_registers();
    logic [31:0] data;
    logic        slverr;
    int          waits;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [11];

    // APB-only registers
    check_read("CTRL", REG_CTRL, 32'h3, 32'h0);
    check_read("SCRATCH", REG_SCRATCH, 32'hFFFF_FFFF, 32'h0);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] pattern;
      pattern = (i == 0) ? 32'hA5A5_5A5A : (i == 1) ? 32'hFFFF_FFFF : (i == 2) ? 32'h1234_5678 : 32'h0;
      check_write("SCRATCH", REG_SCRATCH, pattern);
      check_read("SCRATCH", REG_SCRATCH, 32'hFFFF_FFFF, pattern);
    end
    ctrl_write(32'h2);
    check_read("CTRL", REG_CTRL, 32'h3, 32'h2);
    ctrl_write(32'h0);
    check_read("CTRL", REG_CTRL, 32'h3, 32'h0);
    check_write("SCRATCH", REG_SCRATCH, 32'hC0FF_EE11);

    // Addresses outside the map
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h044, 12'h048, 12'h080, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], 32'h0, 1'b0, data, slverr, waits);
      if (slverr !== 1'b1 || data !== 32'h0) begin
        error($sformatf("read of unmapped %h: pslverr %b, data %h (expected 1 and 0)", unmapped[i], slverr, data));
      end
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, 1'b0, data, slverr, waits);
      if (slverr !== 1'b1) begin
        error($sformatf("write of unmapped %h gave no pslverr", unmapped[i]));
      end
    end
    check_read("SCRATCH", REG_SCRATCH, 32'hFFFF_FFFF, 32'hC0FF_EE11);
    check_read("CTRL", REG_CTRL, 32'h3, 32'h0);

    // Read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_PLANES, REG_POSE_ERRORS, REG_POSE_REPLACED, REG_SRC_ERRORS,
                  REG_LATENCY, REG_CLAMP0, REG_CLAMP0 + 12'h4, REG_CLAMP0 + 12'h8, REG_POSES};
    foreach (read_only[i]) begin
      check_write($sformatf("read-only %h", read_only[i]), read_only[i], 32'hFFFF_FFFF);
    end
    check_read("ID", REG_ID, 32'hFFFF_FFFF, {16'h5057, 8'h01, 8'(run_width)});
    wait_status(STATUS_STAGED, 8);
    foreach (read_only[i]) begin
      if (i >= 2) begin
        check_read($sformatf("register %h", read_only[i]), read_only[i],
                   (read_only[i] >= REG_CLAMP0 && read_only[i] < REG_POSES) ? 32'h0000_FFFF : 32'hFFFF_FFFF, 32'h0);
      end
    end
    check_read("CLAMP3", REG_CLAMP0 + 12'hC, 32'h0000_FFFF, 32'h0);
    check_read("CTRL", REG_CTRL, 32'h3, 32'h0);

    // Core reset with CTRL.enable cleared while it lasts
    ctrl_write({30'd0, plane_fill(0), 1'b1});
    repeat (10) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    ctrl_write({30'd0, plane_fill(0), 1'b0});
    check_read("CTRL", REG_CTRL, 32'h3, ctrl_value);

    // pclk is slowed around the release so that the pose below commits
    // before the configuration sent after the reset can reach the core. A
    // start from the configuration staged before the reset then shows.
    pclk_period_ns = 100.0;
    repeat (3) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;

    // Pose held while disabled, then the plane starts without a source
    traffic_first = 0;
    traffic_count = 2;
    manual_fill   = 1'b1;
    expect_planes(0, 2);
    pose_update(0);
    repeat (20) @(posedge clk);
    repeat (6) @(posedge pclk);
    pclk_period_ns = 20.0;
    check_read("POSES", REG_POSES, 32'hFFFF_FFFF, 32'd1);
    check_read("STATUS", REG_STATUS, 32'hF, {28'd0, STATUS_STAGED | STATUS_POSE_READY});
    check_read("PLANES", REG_PLANES, 32'hFFFF_FFFF, 32'd0);
    ctrl_write({30'd0, plane_fill(0), 1'b1});
    wait_status(STATUS_STAGED | STATUS_IN_PLANE, 8);
    check_read("PLANES", REG_PLANES, 32'hFFFF_FFFF, 32'd1);

    pose_from = 1;
    fork
      source_thread();
      pose_thread();
    join_none

    // Fill write at about output row 400 of plane 0
    wait_quarter0(MID_PLANE_WORDS);
    if (plane_fill(1) == plane_fill(0)) begin
      error("case fill_change has the same fill on both planes");
    end
    check_read("STATUS", REG_STATUS, 32'hF, {28'd0, STATUS_STAGED | STATUS_SOURCE | STATUS_POSE_READY | STATUS_IN_PLANE});
    ctrl_write({30'd0, plane_fill(1), 1'b1});
    check_read("CTRL", REG_CTRL, 32'h3, ctrl_value);
    wait_words(2 * PLANE_WORDS);
    final_checks(2, 2, 0, 0, 0, 0, 2);
  endtask

  // Configuration and pose first, the source a few thousand cycles later
  task automatic run_late_source();
    source_delay = 3000;
    start_traffic(0, 2);
    repeat (2500) @(posedge clk);
    check_read("STATUS", REG_STATUS, 32'hF, {28'd0, STATUS_STAGED | STATUS_IN_PLANE});
    check_read("PLANES", REG_PLANES, 32'hFFFF_FFFF, 32'd1);
    if (source_beats != 0 || expect_index[0] != 0) begin
      error("traffic seen before the source started");
    end
    wait_words(2 * PLANE_WORDS);
    final_checks(2, 2, 0, 0, 0, 0, 2);
  endtask

  // Fill of the next plane, written while the plane before runs
  task automatic next_fill(input int plane);
    if (plane_fill(plane) != ctrl_value[1]) begin
      ctrl_write({30'd0, plane_fill(plane), 1'b1});
    end
  endtask

  // Lane 3 ends the plane last. Quarter 3 stops before strip 29, so lane 3
  // waits for credit at the start of strip 31 while the other lanes finish
  // and the next pose waits ready. Once quarter 3 runs again, the lane
  // issues strip 31 at full rate and the next plane starts right after its
  // last run.
  task automatic last_lane_boundary(input int plane);
    longint release_cycle;
    longint first_word;
    ready_hold[3] = plane * PLANE_WORDS + 29 * STRIP_WORDS;
    ready_mode[3] = 4;
    next_fill(plane + 1);
    pose_update(plane + 1);
    while (expect_index[0] < (plane + 1) * PLANE_WORDS || expect_index[1] < (plane + 1) * PLANE_WORDS ||
           expect_index[2] < (plane + 1) * PLANE_WORDS || expect_index[3] < ready_hold[3]) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    check_read("STATUS", REG_STATUS, 32'hF, {28'd0, STATUS_STAGED | STATUS_SOURCE | STATUS_POSE_READY | STATUS_IN_PLANE});
    ready_mode[3] = 0;
    release_cycle = cycle;

    // Strip 31 of lane 3 and the next plane's first strip are 1,000 runs
    // each, at one run a cycle at most
    wait_plane_all(plane + 1);
    first_word = plane_first_cycle[0][plane + 1];
    for (int q = 1; q < 4; q++) begin
      if (plane_first_cycle[q][plane + 1] < first_word) first_word = plane_first_cycle[q][plane + 1];
    end
    $display("INFO quarter 3 released at cycle %0d, first word of plane %0d %0d cycles later", release_cycle, plane + 1,
             first_word - release_cycle);
    if (first_word - release_cycle < 2000) begin
      error($sformatf("plane %0d sent its first word %0d cycles after lane 3 could finish plane %0d",
                      plane + 1, first_word - release_cycle, plane));
    end
  endtask

  // The next pose reaches a waiting boundary while quarter 0 is held off
  // before strip 30, so that quarters 1 to 3 are inside their first strip
  // of the next plane long before quarter 0 can write its own
  task automatic held_quarter_boundary(input int plane);
    logic [31:0] latency;
    logic        slverr;
    longint      word_cycle;
    longint      release_cycle;
    longint      drained_cycle;
    ready_hold[0] = plane * PLANE_WORDS + 30 * STRIP_WORDS;
    ready_mode[0] = 4;
    while (expect_index[1] < (plane + 1) * PLANE_WORDS || expect_index[2] < (plane + 1) * PLANE_WORDS ||
           expect_index[3] < (plane + 1) * PLANE_WORDS || expect_index[0] < ready_hold[0]) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    next_fill(plane + 1);
    repeat (100) @(posedge clk);
    wait_status(STATUS_STAGED | STATUS_SOURCE, 4);

    pose_update(plane + 1);
    word_cycle = last_commit_word_cycle;
    repeat (300) @(posedge clk);
    ready_mode[0] = 0;
    release_cycle = cycle;
    while (expect_index[0] < plane * PLANE_WORDS + 31 * STRIP_WORDS) @(posedge clk);
    drained_cycle = cycle;
    wait_plane_all(plane + 1);
    reg_read(REG_LATENCY, latency, slverr);
    $display("INFO quarter 0 held until %0d cycles after the last pose word, strip 30 out after %0d, first words of plane %0d after %0d %0d %0d %0d, LATENCY %0d",
             release_cycle - word_cycle, drained_cycle - word_cycle, plane + 1,
             plane_first_cycle[0][plane + 1] - word_cycle, plane_first_cycle[1][plane + 1] - word_cycle,
             plane_first_cycle[2][plane + 1] - word_cycle, plane_first_cycle[3][plane + 1] - word_cycle, latency);
    if (slverr !== 1'b0) begin
      error("read of LATENCY gave apb_pslverr");
    end else if (longint'(latency) < drained_cycle - word_cycle ||
                 longint'(latency) > plane_first_cycle[0][plane + 1] - word_cycle) begin
      error($sformatf("LATENCY reads %0d with quarter 0 held off, outside %0d to %0d",
                      latency, drained_cycle - word_cycle, plane_first_cycle[0][plane + 1] - word_cycle));
    end
  endtask

  // Core reset with a core-side read whose request has passed both stages
  // of its synchronizer, the source paused after beat 3 of a row and the
  // lanes still issuing on the rows they hold, so that run credit is on its
  // way back. With stop_clock set, clk stops two pclk cycles before the
  // assertion and starts again only after rst_n has risen. The next plane's
  // pose waits on the port from before the release.
  task automatic crossing_reset(input bit stop_clock, input int next_plane);
    bit          read_done;
    logic [31:0] read_data;
    logic        read_slverr;
    int          read_waits;
    realtime     stop_time;
    realtime     rise_time;
    realtime     assert_time;
    realtime     release_time;
    logic [31:0] data;
    logic        slverr;
    int          waits;

    // Source paused in mid-row
    source_holding = 1'b0;
    hold_beat      = 3;
    while (!source_holding) @(posedge clk);
    repeat (8) @(posedge clk);

    // Read request two clk edges into the core
    read_done = 1'b0;
    fork
      begin
        apb_transfer(1'b0, REG_PLANES, 32'h0, 1'b0, read_data, read_slverr, read_waits);
        read_done = 1'b1;
      end
    join_none
    wait (apb_in_access);
    @(posedge pclk);
    repeat (2) @(posedge clk);
    @(negedge clk);
    if (stop_clock) begin
      clk_running = 1'b0;
      stop_time   = $realtime;
      repeat (2) @(posedge pclk);
      @(negedge pclk);
    end
    rst_n        = 1'b0;
    assert_time  = $realtime;
    source_abort = 1'b1;
    for (int q = 0; q < 4; q++) begin
      expect_index[q] = next_plane * PLANE_WORDS;
      expect_limit[q] = (next_plane + 1) * PLANE_WORDS;
    end

    // The waiting read fails within three pclk cycles of the assertion
    while (!read_done) @(posedge pclk);
    $display("INFO PLANES read cut by the core reset, clk %s: %0d wait cycles, done %0.1f ns after the assertion, pslverr %b, data %h",
             stop_clock ? "stopped" : "running", read_waits, apb_done_time - assert_time, read_slverr, read_data);
    if (read_slverr !== 1'b1 || read_data !== 32'h0 || apb_done_time - assert_time > 3.0 * pclk_period_ns) begin
      error($sformatf("PLANES read cut by the core reset: done %0.1f ns after the assertion, pslverr %b, data %h",
                      apb_done_time - assert_time, read_slverr, read_data));
    end

    // Accesses during the reset
    check_write("SCRATCH", REG_SCRATCH, 32'h0C10_C500 | 32'(stop_clock));
    check_read("SCRATCH", REG_SCRATCH, 32'hFFFF_FFFF, 32'h0C10_C500 | 32'(stop_clock));
    apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b0, data, slverr, waits);
    if (slverr !== 1'b1 || data !== 32'h0 || waits != 0) begin
      error($sformatf("STATUS read in a core reset: pslverr %b, data %h, %0d wait cycles (expected 1, 0, 0)",
                      slverr, data, waits));
    end

    // Release, with the pose's first word offered ahead of it
    if (stop_clock) begin
      repeat (20) @(posedge pclk);
      @(negedge pclk);
      rst_n     = 1'b1;
      rise_time = $realtime;
      repeat (6) @(posedge pclk);
      apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b0, data, slverr, waits);
      if (slverr !== 1'b1 || waits != 0) begin
        error($sformatf("STATUS read with rst_n high and clk stopped: pslverr %b after %0d wait cycles, expected 1 after 0",
                        slverr, waits));
      end
      fork
        pose_update(next_plane);
      join_none
      clk_running = 1'b1;
      release_time = $realtime;
      $display("INFO clk stopped for %0.1f ns, from %0.1f ns before rst_n fell to %0.1f ns after it rose",
               release_time - stop_time, assert_time - stop_time, release_time - rise_time);
    end else begin
      repeat (100) @(posedge clk);
      fork
        pose_update(next_plane);
      join_none
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      release_time = $realtime;
    end
    while (!source_done) @(posedge clk);
    source_abort   = 1'b0;
    source_holding = 1'b0;

    // The plane starts before its source, once the pose and the staged
    // configuration allow
    traffic_first = next_plane;
    traffic_count = 1;
    source_delay  = 3000;
    fork
      source_thread();
    join_none
    for (int i = 0; i < 8; i++) begin
      apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b0, data, slverr, waits);
      if (slverr === 1'b0) begin
        $display("INFO first STATUS read without apb_pslverr done %0.1f ns after clk ran with rst_n high, STATUS %h",
                 apb_done_time - release_time, data[3:0]);
        break;
      end
    end
    repeat (2000) @(posedge clk);
    check_read("STATUS", REG_STATUS, 32'hF, {28'd0, STATUS_STAGED | STATUS_IN_PLANE});
    check_read("PLANES", REG_PLANES, 32'hFFFF_FFFF, 32'd1);
    check_read("POSES", REG_POSES, 32'hFFFF_FFFF, 32'd1);
    for (int q = 0; q < 4; q++) begin
      if (expect_index[q] != next_plane * PLANE_WORDS) begin
        error($sformatf("strip%0d sent words before plane %0d's source started", q, next_plane));
      end
    end
  endtask

  // Planes 0 to 4 back to back, each ending with one lane last, then two
  // core resets with crossings pending, each followed by a plane that starts
  // ahead of its source
  task automatic run_boundary_reset();
    traffic_first = 0;
    traffic_count = 5;
    expect_planes(0, 5);
    ctrl_write({30'd0, plane_fill(0), 1'b1});
    fork
      source_thread();
    join_none
    pose_update(0);

    for (int k = 0; k < 4; k++) begin
      while (!plane_seen[k]) @(posedge clk);
      if (k == 2) begin
        held_quarter_boundary(k);
      end else begin
        last_lane_boundary(k);
      end
    end

    // Clock running at the first reset, stopped across the second
    wait_quarter0(4 * PLANE_WORDS + 8 * STRIP_WORDS);
    crossing_reset(1'b0, 5);
    wait_quarter0(5 * PLANE_WORDS + 8 * STRIP_WORDS);
    crossing_reset(1'b1, 6);
    wait_words(7 * PLANE_WORDS);
    final_checks(1, 1, 0, 0, 0, 6, 1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    logic [31:0] id;
    logic        slverr;
    int          planes_needed;
    string       case_name;

    for (int q = 0; q < 4; q++) begin
      expect_index[q]  = 0;
      expect_limit[q]  = 0;
      ready_mode[q]    = 0;
      ready_percent[q] = 100;
      ready_hold[q]    = 0;
      for (int k = 0; k < MAX_PLANES; k++) plane_first_cycle[q][k] = 0;
    end
    for (int k = 0; k < MAX_PLANES; k++) plane_seen[k] = 1'b0;

    // Run selection
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    void'($urandom(seed_value));

    case (test_name)
      "workload":        begin case_name = "workload";        planes_needed = 10; end
      "latency":         begin case_name = "latency";         planes_needed = 3;  end
      "core_reset":      begin case_name = "core_reset";      planes_needed = 2;  end
      "apb_reset":       begin case_name = "apb_reset";       planes_needed = 2;  end
      "backpressure":    begin case_name = "backpressure";    planes_needed = 3;  end
      "source_faults":   begin case_name = "source_faults";   planes_needed = 3;  end
      "envelope":        begin case_name = "envelope";        planes_needed = 8;  end
      "out_of_envelope": begin case_name = "out_of_envelope"; planes_needed = 3;  end
      "pose_replace":    begin case_name = "pose_replace";    planes_needed = 3;  end
      "registers":       begin case_name = "fill_change";     planes_needed = 2;  end
      "late_source":     begin case_name = "late_source";     planes_needed = 2;  end
      "boundary_reset":  begin case_name = "boundary_reset";  planes_needed = 7;  end
      default: begin
        $display("ERROR unknown run '%s'", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    load_case(case_name, planes_needed);
    cycle_limit = 64'd100000;
    $display("INFO run %s, case %s, clk period %0.3f ns, seed %0d", test_name, case_name, clk_period_ns, seed_value);

    // Both resets from time zero. A synchronizer that powers up low gives
    // no falling edge, so registers on a stopped gated clock would keep
    // their power-up state: a first reset pulse brings every synchronizer
    // high, and the second reaches every register with an edge.
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking      = 1'b1;
    last_progress = cycle;
    repeat (10) @(posedge pclk);

    // Identification and run width
    reg_read(REG_ID, id, slverr);
    if (slverr !== 1'b0 || id[31:8] !== 24'h5057_01) begin
      error($sformatf("ID reads %h with pslverr %b, expected 505701xx", id, slverr));
    end
    run_width = int'(id[7:0]);
    if (run_width != 8 && run_width != 10 && run_width != 16) begin
      fatal($sformatf("ID gives run width %0d, not a legal value", run_width));
    end

    // Twice the nominal plane time, for paced and stalled runs
    cycle_limit = longint'(planes_needed + 2) * longint'(2 * 256000 / run_width);

    case (test_name)
      "workload":        run_workload();
      "latency":         run_latency();
      "core_reset":      run_core_reset();
      "apb_reset":       run_apb_reset();
      "backpressure":    run_backpressure();
      "source_faults":   run_source_faults();
      "envelope":        run_envelope();
      "out_of_envelope": run_out_of_envelope();
      "pose_replace":    run_pose_replace();
      "registers":       run_registers();
      "late_source":     run_late_source();
      "boundary_reset":  run_boundary_reset();
      default:           ;
    endcase
    finish_run();
  end

endmodule
