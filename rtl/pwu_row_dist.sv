// ----------------------------------------------------------------------------
// pwu_row_dist.sv    ring slots, window write broadcast and row counts
// ----------------------------------------------------------------------------

module pwu_row_dist
  import pwu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Framed beats
  input  logic            beat_valid,
  input  logic [63:0]     beat_data,
  input  logic [4:0]      beat_index,
  input  logic [9:0]      beat_row,
  input  logic            beat_plane_start,
  output logic            row_grant,

  // Lane state
  input  logic [3:0]      lane_coef_ready,
  input  logic            plane_started,
  input  logic            lane_plane_parity,
  input  logic [3:0][9:0] lane_ret_count,
  input  logic [3:0]      lane_ret_parity,

  // Window writes and written rows, to every lane
  output logic            win_valid,
  output logic [5:0]      win_slot,
  output logic [4:0]      win_beat,
  output logic [63:0]     win_data,
  output logic [9:0]      row_wr_count,
  output logic            row_wr_parity
);

  localparam logic [4:0] LAST_BEAT = 5'(BEATS_PER_ROW - 1);
  localparam logic [9:0] LAST_ROW  = 10'(IMAGE_ROWS - 1);
  localparam logic [9:0] ALL_ROWS  = 10'(IMAGE_ROWS);
  localparam int         REUSE     = SLOT_REUSE - 1;
  localparam int         BEFORE    = IMAGE_ROWS - SLOT_REUSE + 1;

  logic beat_parity;
  logic plane_begins;
  logic row_begins;
  logic row_ends;

  // --------------------------------------------------------------------------
  // Window write broadcast
  // --------------------------------------------------------------------------

  // Row r of a plane of parity p goes to slot (32 p + r) mod 64.
  logic       write_parity;
  logic [9:0] write_rows;

  assign plane_begins = beat_valid && beat_plane_start;
  assign row_begins   = beat_valid && (beat_index == 5'd0);
  assign row_ends     = beat_valid && (beat_index == LAST_BEAT);
  assign beat_parity  = plane_begins ? !write_parity : write_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_slot  <= '0;
      win_beat  <= '0;
      win_data  <= '0;
    end else begin
      win_valid <= beat_valid;
      if (beat_valid) begin
        win_slot <= {beat_row[5] ^ beat_parity, beat_row[4:0]};
        win_beat <= beat_index;
        win_data <= beat_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Written rows
  // --------------------------------------------------------------------------

  // The distributor may begin plane T + 1 once every lane has retired row
  // 761 of plane T, while a lane can still need count 800 of plane T for
  // rows 773 to 799. The report therefore stays at plane T with 800 until
  // no lane needs it: every lane shows coef_ready (all runs of T issued),
  // or plane T + 1 has been started in the lanes. A lane never sees the
  // parity of a plane that it is not working on.
  logic       write_parity_next;
  logic [9:0] write_rows_next;
  logic       report_lag;
  logic       report_lag_next;
  logic       lanes_released;

  always_comb begin
    write_parity_next = write_parity;
    write_rows_next   = write_rows;
    if (plane_begins) begin
      write_parity_next = !write_parity;
      write_rows_next   = '0;
    end
    if (row_ends) begin
      write_rows_next = beat_row + 10'd1;
    end
  end

  assign lanes_released  = (&lane_coef_ready) || (plane_started && (lane_plane_parity == write_parity_next));
  assign report_lag_next = (plane_begins || report_lag) && !lanes_released;

  // The first plane after reset follows a notional plane of parity 1 that
  // is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_parity  <= 1'b1;
      write_rows    <= ALL_ROWS;
      report_lag    <= 1'b0;
      row_wr_count  <= ALL_ROWS;
      row_wr_parity <= 1'b1;
    end else begin
      write_parity <= write_parity_next;
      write_rows   <= write_rows_next;
      report_lag   <= report_lag_next;
      if (report_lag_next) begin
        row_wr_count  <= ALL_ROWS;
        row_wr_parity <= !write_parity_next;
      end else begin
        row_wr_count  <= write_rows_next;
        row_wr_parity <= write_parity_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row grant
  // --------------------------------------------------------------------------

  // Source row r of plane parity p may be written once every lane has
  // retired the global row 39 rows earlier: row r - 38 retired in a lane on
  // parity p, or row 762 + r of the plane before for r up to 38.
  logic        next_parity;
  logic        next_low;
  logic [9:0]  need_same;
  logic [9:0]  need_before;
  logic [9:0]  following_row;
  logic [3:0]  lane_clear;

  assign following_row = beat_row + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_parity <= 1'b0;
      next_low    <= 1'b1;
      need_same   <= '0;
      need_before <= 10'(BEFORE);
    end else if (row_begins) begin
      if (beat_row == LAST_ROW) begin
        next_parity <= !beat_parity;
        next_low    <= 1'b1;
        need_same   <= '0;
        need_before <= 10'(BEFORE);
      end else begin
        next_parity <= beat_parity;
        next_low    <= following_row <= 10'(REUSE);
        need_same   <= following_row - 10'(REUSE);
        need_before <= following_row + 10'(BEFORE);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (lane_ret_parity[i] == next_parity) begin
        lane_clear[i] = next_low || (lane_ret_count[i] >= need_same);
      end else begin
        lane_clear[i] = next_low && (lane_ret_count[i] >= need_before);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_grant <= 1'b0;
    end else begin
      row_grant <= &lane_clear;
    end
  end

endmodule
