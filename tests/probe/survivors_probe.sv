// ----------------------------------------------------------------------------
// survivors_probe.sv    internal signals behind the top's surviving mutants
// ----------------------------------------------------------------------------

// Bound into the testbench for analysis only. It reaches inside the design,
// which sign-off's bench may not do, so it is built apart from the bench.
module pwu_probe;
  longint cyc = 0;
  always @(posedge pwu_tb.clk) cyc <= cyc + 1;

  wire rst_core = pwu_tb.dut.rst_core_n;

  // Mutant 2, bank 1 h4 and h5 against beat 3 of a parity-0 plane
  longint last_b1_read = -1;
  bit     b1_stale = 0;
  int     stale_reads = 0;
  always @(posedge pwu_tb.clk) if (rst_core) begin
    if (pwu_tb.dut.u_lane3.u_hom_eval.stage_valid[11] && pwu_tb.dut.u_lane3.u_hom_eval.step_row_first &&
        pwu_tb.dut.u_lane3.u_hom_eval.stage_parity[11] == 1'b1) begin
      last_b1_read = cyc;
      if (b1_stale) begin
        stale_reads++;
        $display("PROBE m2: bank 1 h4/h5 read at cycle %0d after the mutant's overwrite", cyc);
      end
    end
    if (pwu_tb.dut.coef_beat == 2'd3) begin
      if (pwu_tb.dut.coef_parity == 1'b0) begin
        $display("PROBE m2: parity-0 beat 3 at cycle %0d, last bank-1 h4/h5 read in lane 3 at cycle %0d, %0d cycles before",
                 cyc, last_b1_read, cyc - last_b1_read);
        b1_stale = 1;
      end else begin
        b1_stale = 0;
      end
    end
  end

  // Mutant 29, first_write of quarter 2 with the address compare stuck
  bit     m_fw2 = 0;
  bit     m_armed = 0;
  bit     m_seen2 = 0;
  bit     r_seen2 = 0;
  longint m_first = 0, r_first = 0, arm_cycle = 0;
  always @(posedge pwu_tb.clk or negedge rst_core) begin
    if (!rst_core) begin
      m_fw2 <= 0;
    end else begin
      m_fw2 <= pwu_tb.dut.u_strip_buf2.write_command && pwu_tb.dut.u_strip_buf2.strip_first[pwu_tb.dut.u_strip_buf2.write_select];
    end
  end
  always @(posedge pwu_tb.clk) if (rst_core) begin
    if (pwu_tb.dut.u_plane_seq.commit_pending && pwu_tb.dut.u_plane_seq.waiting) begin
      m_armed = 1; m_seen2 = 0; r_seen2 = 0; arm_cycle = cyc;
      $display("PROBE m29: armed at cycle %0d, strip_first[write_select] of quarters 0-3: %b%b%b%b", cyc,
               pwu_tb.dut.u_strip_buf0.strip_first[pwu_tb.dut.u_strip_buf0.write_select],
               pwu_tb.dut.u_strip_buf1.strip_first[pwu_tb.dut.u_strip_buf1.write_select],
               pwu_tb.dut.u_strip_buf2.strip_first[pwu_tb.dut.u_strip_buf2.write_select],
               pwu_tb.dut.u_strip_buf3.strip_first[pwu_tb.dut.u_strip_buf3.write_select]);
    end else if (m_armed) begin
      if (m_fw2 && !m_seen2) begin m_seen2 = 1; m_first = cyc; end
      if (pwu_tb.dut.first_write[2] && !r_seen2) begin r_seen2 = 1; r_first = cyc; end
      if (m_seen2 && r_seen2) begin
        m_armed = 0;
        $display("PROBE m29: quarter 2 first pulse after the arm: real at %0d, stuck compare at %0d (arm %0d)", r_first, m_first, arm_cycle);
      end
    end
  end
  always @(pwu_tb.dut.latency) if (rst_core) $display("PROBE m29: LATENCY register %0d at cycle %0d", pwu_tb.dut.latency, cyc);

  // Mutant 12, lane 0 window writes with capture_valid stuck at 1
  bit [63:0] shadow [bit [10:0]];
  int  stale_writes = 0;
  longint last_stale = -1, first_read = -1, release_cycle = -1, first_real = -1;
  bit  after_reset = 0;
  always @(posedge pwu_tb.clk) begin
    if (!pwu_tb.dut.u_lane0.u_win_mem.rst_n) begin
      after_reset = 1; stale_writes = 0; first_read = -1; first_real = -1; last_stale = -1; release_cycle = -1;
    end else begin
      if (release_cycle < 0) release_cycle = cyc;
      if (pwu_tb.dut.u_lane0.u_win_mem.capture_valid) begin
        shadow[{pwu_tb.dut.u_lane0.u_win_mem.capture_slot, pwu_tb.dut.u_lane0.u_win_mem.capture_beat}] = pwu_tb.dut.u_lane0.u_win_mem.capture_data;
        if (after_reset && first_real < 0) begin first_real = cyc; $display("PROBE m12: first real beat after reset: slot %0d beat %0d", pwu_tb.dut.u_lane0.u_win_mem.capture_slot, pwu_tb.dut.u_lane0.u_win_mem.capture_beat); end
      end else if (pwu_tb.dut.u_lane0.u_win_mem.word_inside != 2'b00) begin
        bit [10:0] key;
        key = {pwu_tb.dut.u_lane0.u_win_mem.capture_slot, pwu_tb.dut.u_lane0.u_win_mem.capture_beat};
        if (after_reset && (!shadow.exists(key) || shadow[key] != pwu_tb.dut.u_lane0.u_win_mem.capture_data || first_real < 0)) begin
          stale_writes++; last_stale = cyc;
        end
      end
      if (after_reset && first_read < 0 && pwu_tb.dut.u_lane0.u_win_mem.rd_enable != 0) begin
        first_read = cyc;
        $display("PROBE m12: after reset (release cycle %0d): %0d extra writes of data not yet written, last at %0d; first real beat write at %0d; first window read at %0d",
                 release_cycle, stale_writes, last_stale, first_real, first_read);
        after_reset = 0;
      end
    end
  end
  // Mutant 92, distributor release with plane_started stuck at 1
  int released_differ = 0;
  always @(posedge pwu_tb.clk) if (rst_core) begin
    bit orig, mut;
    orig = pwu_tb.dut.u_row_dist.lanes_released;
    mut  = (&pwu_tb.dut.u_row_dist.lane_coef_ready) || (pwu_tb.dut.u_row_dist.lane_plane_parity == pwu_tb.dut.u_row_dist.write_parity_next);
    if (orig != mut) begin released_differ++; if (released_differ < 5) $display("PROBE m92: lanes_released differs at cycle %0d", cyc); end
    if (pwu_tb.dut.take) $display("PROBE m92: take at cycle %0d, core out of reset for %0d cycles, captured coef_ready %b, lane coef_ready %b, plane_started %b",
                                  cyc, cyc - release_cycle, pwu_tb.dut.captured_coef_ready, pwu_tb.dut.lane_coef_ready, pwu_tb.dut.plane_started);
  end

  // Mutants 7 and 17, flops without their reset
  bit sync_m = 0, credit_m = 0;
  bit sync_before = 0, credit_before = 0, meta_before = 0, ack_before = 0, run_credit_before = 0;
  int sync_differ = 0, credit_differ = 0;
  always @(posedge pwu_tb.clk) begin
    sync_m   <= pwu_tb.dut.u_apb_regs.u_read_request_sync.meta;
    credit_m <= pwu_tb.dut.u_lane0.u_out.run_credit;
  end
  always @(posedge pwu_tb.clk) if (rst_core) begin
    if (sync_m != pwu_tb.dut.u_apb_regs.u_read_request_sync.sync) sync_differ++;
    if (credit_m != pwu_tb.dut.u_lane0.u_out.credit_east) credit_differ++;
  end
  always @(posedge pwu_tb.clk) begin
    #1;
    sync_before = pwu_tb.dut.u_apb_regs.u_read_request_sync.sync;
    meta_before = pwu_tb.dut.u_apb_regs.u_read_request_sync.meta;
    ack_before  = pwu_tb.dut.u_apb_regs.read_ack;
    credit_before = pwu_tb.dut.u_lane0.u_out.credit_east;
    run_credit_before = pwu_tb.dut.u_lane0.u_out.run_credit;
  end
  always @(negedge pwu_tb.rst_n) if (pwu_tb.checking)
    $display("PROBE m7/m17: rst_n falls at %0.1f ns, clk %s; just before: read request meta %b sync %b read_ack %b, lane 0 run_credit %b credit_east %b; win beat on lane 0 capture %0d slot %0d",
             $realtime, pwu_tb.clk_running ? "running" : "stopped", meta_before, sync_before, ack_before, run_credit_before, credit_before,
             pwu_tb.dut.u_lane0.u_win_mem.capture_beat, pwu_tb.dut.u_lane0.u_win_mem.capture_slot);

  // Mutant 33, lane 2 window low column bound from 112 to 127
  int m33_hits = 0, m33_valid = 0;
  always @(posedge pwu_tb.clk) if (rst_core && pwu_tb.dut.u_lane2.u_win_addr.exp_valid) begin
    logic signed [17:0] v;
    v = pwu_tb.dut.u_lane2.u_win_addr.window_first_col - pwu_tb.dut.u_lane2.u_win_addr.col_base;
    m33_valid++;
    if (v > 111 && v < 128) m33_hits++;
  end
  final $display("PROBE m33: lane 2 runs with the window's low column bound at 112 to 127: %0d of %0d", m33_hits, m33_valid);

  realtime fall_time = 0;
  bit      fall_seen = 0;
  always @(negedge pwu_tb.rst_n) if (pwu_tb.checking) begin fall_time = $realtime; fall_seen = 1; end
  always @(posedge pwu_tb.clk) if (fall_seen) begin
    fall_seen = 0;
    $display("PROBE m7/m17: first clk edge %0.1f ns after the assertion, rst_n %b then", $realtime - fall_time, pwu_tb.rst_n);
  end

  final $display("PROBE totals: m2 stale bank-1 reads %0d, m92 lanes_released differences %0d, m7 sync differences while running %0d, m17 credit_east differences while running %0d",
                 stale_reads, released_differ, sync_differ, credit_differ);
endmodule

bind pwu_tb pwu_probe probe ();
