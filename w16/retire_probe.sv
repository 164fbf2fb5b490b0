// ----------------------------------------------------------------------------
// retire_probe.sv    source waits on the distributor's retire rule
// ----------------------------------------------------------------------------

// Bound into the distributor for analysis only. It reads the intake beside
// it by upward names, which sign-off's bench may not do, so it is built
// apart from the bench.
module pwu_retire_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       row_start,
  input logic       source_valid,
  input logic       source_ready,
  input logic       next_parity,
  input logic [3:0] lane_ret_parity,
  input logic [3:0] lane_clear
);

  // --------------------------------------------------------------------------
  // Withheld grant and its rule
  // --------------------------------------------------------------------------

  logic blocked_same;
  logic blocked_before;

  always_comb begin
    blocked_same   = 1'b0;
    blocked_before = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!lane_clear[i]) begin
        if (lane_ret_parity[i] == next_parity) begin
          blocked_same = 1'b1;
        end else begin
          blocked_before = 1'b1;
        end
      end
    end
  end

  // The rule reaches the source two cycles late, through row_grant and then
  // the intake's registered ready, so it is delayed by as much here.
  logic [1:0] same_delay;
  logic [1:0] before_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_delay   <= '0;
      before_delay <= '0;
    end else begin
      same_delay   <= {same_delay[0], blocked_same};
      before_delay <= {before_delay[0], blocked_before};
    end
  end

  // --------------------------------------------------------------------------
  // Source beat held at a row start
  // --------------------------------------------------------------------------

  logic waiting;

  assign waiting = row_start && source_valid && !source_ready;

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------

  longint wait_cycles   = 0;
  longint same_cycles   = 0;
  longint before_cycles = 0;
  longint both_cycles   = 0;
  longint other_cycles  = 0;

  always @(posedge clk) begin
    if (rst_n && waiting) begin
      if (same_delay[1] || before_delay[1]) begin
        wait_cycles++;
      end else begin
        other_cycles++;
      end
      if (same_delay[1]) begin
        same_cycles++;
      end
      if (before_delay[1]) begin
        before_cycles++;
      end
      if (same_delay[1] && before_delay[1]) begin
        both_cycles++;
      end
    end
  end

  final begin
    $display("FIGURE retire_wait_cycles %0d", wait_cycles);
    $display("FIGURE retire_wait_same %0d", same_cycles);
    $display("FIGURE retire_wait_before %0d", before_cycles);
    $display("FIGURE retire_wait_both %0d", both_cycles);
    $display("FIGURE grant_wait_other %0d", other_cycles);
  end

endmodule

// A beat is held for a new row when the intake is at a row start (or waits
// for a plane) with the source valid and its ready low.
bind pwu_row_dist pwu_retire_probe u_retire_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .row_start       ((u_src_intake.mode == u_src_intake.WAIT_PLANE) ||
                    ((u_src_intake.mode == u_src_intake.TAKE_ROW) && (u_src_intake.beat == 5'd0))),
  .source_valid    (u_src_intake.src_tvalid),
  .source_ready    (u_src_intake.src_tready),
  .next_parity     (next_parity),
  .lane_ret_parity (lane_ret_parity),
  .lane_clear      (lane_clear)
);
