// ----------------------------------------------------------------------------
// coef_beats_check.sv    coefficient beats and their hold
// ----------------------------------------------------------------------------

module coef_beats_check (
  input logic         clk,
  input logic         rst_n,
  input logic         take,
  input logic [255:0] ready_coef,
  input logic         ready_valid,
  input logic         commit_pending,
  input logic         coef_valid,
  input logic [1:0]   coef_beat,
  input logic [63:0]  coef_data,
  input logic         coef_parity,
  input logic [5:0]   coef_slot_base,
  input logic         cfg_fill
);

  // ==========================================================================
  // Transfer in progress
  // ==========================================================================

  // beat is 1 to 3 in the cycles after coef_valid, and 0 otherwise
  logic         started;
  logic [1:0]   beat;
  logic [255:0] taken;
  logic         launch_parity;
  logic [5:0]   launch_slot_base;
  logic         launch_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started          <= 1'b0;
      beat             <= '0;
      taken            <= '0;
      launch_parity    <= 1'b0;
      launch_slot_base <= '0;
      launch_fill      <= 1'b0;
    end else begin
      started <= take;

      if (take) begin
        taken <= ready_coef;
      end

      if (coef_valid) begin
        beat             <= 2'd1;
        launch_parity    <= coef_parity;
        launch_slot_base <= coef_slot_base;
        launch_fill      <= cfg_fill;
      end else if (beat != 2'd0) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // Words of the current beat, h7 and h6 with coef_valid, then h1 and h0,
  // h3 and h2, h5 and h4
  logic [63:0] expected;

  always_comb begin
    case (beat)
      2'd1:    expected = taken[63:0];
      2'd2:    expected = taken[127:64];
      2'd3:    expected = taken[191:128];
      default: expected = taken[255:192];
    endcase
  end

  // ==========================================================================
  // Rules
  // ==========================================================================

  always_comb begin
    if (rst_n) begin
      start_follows_take: assert (coef_valid == started);
      beat_order:         assert (coef_beat == beat);
      no_restart:         assert (!coef_valid || (beat == 2'd0));
      beat_words:         assert (!(coef_valid || (beat != 2'd0)) || (coef_data == expected));
      launch_held:        assert ((beat == 2'd0) || ((coef_parity == launch_parity)
                                   && (coef_slot_base == launch_slot_base)
                                   && (cfg_fill == launch_fill)));
    end
  end

  // ==========================================================================
  // Reachability
  // ==========================================================================

  // Commit in beat 1 or 2, so that a new update is ready before beat 3
  logic commit_in_beats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_in_beats <= 1'b0;
    end else if (coef_valid) begin
      commit_in_beats <= 1'b0;
    end else if (commit_pending && ((beat == 2'd1) || (beat == 2'd2))) begin
      commit_in_beats <= 1'b1;
    end
  end

  // Previous cycle was beat 0, 1 or 2. Kept out of reset so that it still
  // shows the cut transfer in the reset cycle.
  logic beats_open = 1'b0;

  always_ff @(posedge clk) begin
    beats_open <= rst_n && (coef_valid || (beat == 2'd1) || (beat == 2'd2));
  end

  // Cycles since the last coef_valid, held at 7
  logic [2:0] gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 3'd7;
    end else if (coef_valid) begin
      gap <= 3'd1;
    end else if (gap != 3'd7) begin
      gap <= gap + 3'd1;
    end
  end

  always_comb begin
    held_over_commit_seen: cover (rst_n && (beat == 2'd3) && commit_in_beats && ready_valid
                                  && (ready_coef[191:128] != taken[191:128])
                                  && (coef_data == taken[191:128]));
    reset_in_beats_seen:   cover (!rst_n && beats_open);
    closest_starts_seen:   cover (rst_n && coef_valid && (gap == 3'd4));
  end

endmodule
