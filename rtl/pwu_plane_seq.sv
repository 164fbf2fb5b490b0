// ----------------------------------------------------------------------------
// pwu_plane_seq.sv    plane start, coefficient launch and latency capture
// ----------------------------------------------------------------------------

module pwu_plane_seq (
  input  logic         clk,
  input  logic         rst_n,

  // Ready update
  input  logic         ready_valid,
  input  logic [255:0] ready_coef,
  input  logic         commit_pending,
  output logic         take,

  // Staged configuration
  input  logic         stage_enable,
  input  logic         stage_fill,
  input  logic         stage_loaded,

  // Lanes, coef_ready as captured at the top
  input  logic [3:0]   lane_coef_ready,
  output logic         coef_valid,
  output logic         coef_parity,
  output logic [5:0]   coef_slot_base,
  output logic [63:0]  coef_data,
  output logic [1:0]   coef_beat,
  output logic         cfg_fill,
  output logic         plane_started,

  // First strip writes of a plane, one per quarter
  input  logic [3:0]   first_write,

  // Status and counters
  output logic         plane_in_progress,
  output logic [31:0]  planes,
  output logic [31:0]  latency
);

  logic       all_ready;
  logic       start_pending;
  logic [3:0] lanes_dropped;
  logic [3:0] dropped_now;
  logic       next_parity;

  assign all_ready   = &lane_coef_ready;
  assign dropped_now = lanes_dropped | ~lane_coef_ready;

  // The captured coef_ready stays high for two cycles after coef_valid, so
  // a start is held off until every lane has been seen to drop it.
  assign take = ready_valid && all_ready && stage_loaded && stage_enable && !start_pending;

  // --------------------------------------------------------------------------
  // Plane start and launch registers
  // --------------------------------------------------------------------------

  // h6 and h7 leave first, with coef_valid, because the plane's first Dn
  // needs them. h0 to h5 wait in the hold register and shift out of it as
  // beats 1 to 3 on the next three edges.
  logic [2:0][63:0] coef_hold;
  logic             beat_launch;

  assign beat_launch = coef_valid || (coef_beat == 2'd1) || (coef_beat == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid     <= 1'b0;
      coef_beat      <= '0;
      coef_parity    <= 1'b0;
      coef_slot_base <= '0;
      coef_data      <= '0;
      coef_hold      <= '0;
      cfg_fill       <= 1'b0;
      next_parity    <= 1'b0;
      plane_started  <= 1'b0;
      planes         <= '0;
    end else begin
      coef_valid <= take;
      coef_beat  <= beat_launch ? coef_beat + 2'd1 : 2'd0;
      if (take) begin
        coef_parity    <= next_parity;
        coef_slot_base <= {next_parity, 5'd0};
        coef_data      <= ready_coef[255:192];
        coef_hold      <= ready_coef[191:0];
        cfg_fill       <= stage_fill;
        next_parity    <= !next_parity;
        plane_started  <= 1'b1;
        planes         <= planes + 32'd1;
      end else if (beat_launch) begin
        coef_data <= coef_hold[0];
        coef_hold <= coef_hold >> 64;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start in progress
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending     <= 1'b0;
      lanes_dropped     <= '0;
      plane_in_progress <= 1'b0;
    end else begin
      if (take) begin
        start_pending <= 1'b1;
        lanes_dropped <= '0;
      end else if (start_pending) begin
        lanes_dropped <= dropped_now;
        if (&dropped_now) begin
          start_pending <= 1'b0;
        end
      end
      plane_in_progress <= take || start_pending || !all_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Latency capture
  // --------------------------------------------------------------------------

  // The count is armed one edge after the last pose word is taken, so it
  // starts at 2 and holds t_w - t_a + 1 at the last first-strip write.
  logic        waiting;
  logic        armed;
  logic [31:0] latency_count;
  logic [3:0]  quarters_seen;
  logic [3:0]  seen_now;

  assign waiting  = all_ready && stage_enable && !ready_valid && !start_pending;
  assign seen_now = quarters_seen | first_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      latency_count <= '0;
      quarters_seen <= '0;
      latency       <= '0;
    end else if (commit_pending && waiting) begin
      armed         <= 1'b1;
      latency_count <= 32'd2;
      quarters_seen <= '0;
    end else if (armed) begin
      latency_count <= latency_count + 32'd1;
      quarters_seen <= seen_now;
      if (&seen_now) begin
        armed   <= 1'b0;
        latency <= latency_count;
      end
    end
  end

endmodule
