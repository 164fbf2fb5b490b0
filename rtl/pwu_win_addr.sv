// ----------------------------------------------------------------------------
// pwu_win_addr.sv    window read address and sample selects
// ----------------------------------------------------------------------------

module pwu_win_addr
  import pwu_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              pipe_clk,
  input  logic                                              rst_n,
  input  logic [1:0]                                        lane_index,

  // Run position, base column and row, and sample offsets
  input  logic                                              exp_valid,
  input  logic                                              exp_parity,
  input  logic                                              exp_first,
  input  logic [9:0]                                        exp_row,
  input  logic                                              exp_row_last,
  input  logic signed [14:0]                                exp_col_base,
  input  logic signed [14:0]                                exp_row_base,
  input  logic [RUN_WIDTH-1:0][SAMPLE_OFFSET_BITS-1:0]      exp_col_offset,
  input  logic [RUN_WIDTH-1:0][SAMPLE_OFFSET_BITS-1:0]      exp_row_offset,

  // Plane slot bases, by parity
  input  logic [1:0][5:0]                                   bank_slot_base,

  // SRAM reads, index 2 p + w
  output logic [3:0]                                        rd_enable,
  output logic [3:0][7:0]                                   rd_address,

  // Selects, aligned with the read register
  output logic                                              sel_valid,
  output logic                                              sel_parity,
  output logic                                              sel_first,
  output logic [RUN_WIDTH-1:0][6:0]                         sel_index,
  output logic [RUN_WIDTH-1:0]                              sel_fill,

  // Clamped samples of a run, at the address register
  output logic                                              clamp_valid,
  output logic [RUN_WIDTH-1:0]                              clamp_flags,

  // Last run of a row at the read register
  output logic                                              retire_valid,
  output logic                                              retire_parity,
  output logic                                              retire_first_row
);

  localparam int OFFSET = SAMPLE_OFFSET_BITS;
  localparam int BOUND  = SAMPLE_OFFSET_BITS + 1;
  localparam int LAST   = RUN_WIDTH - 1;

  // A run-level bound for an offset test, limited to BOUND bits. Offsets lie
  // well inside that range, so the narrow compare gives the exact result.
  function automatic logic signed [BOUND-1:0] limit(input logic signed [17:0] value);
    if (value > 18'((2 ** (BOUND - 1)) - 1)) begin
      return BOUND'((2 ** (BOUND - 1)) - 1);
    end else if (value < -18'(2 ** (BOUND - 1))) begin
      return BOUND'(-(2 ** (BOUND - 1)));
    end else begin
      return value[BOUND-1:0];
    end
  endfunction

  function automatic logic signed [BOUND-1:0] lower(
    input logic signed [BOUND-1:0] a,
    input logic signed [BOUND-1:0] b
  );
    return (a < b) ? a : b;
  endfunction

  function automatic logic signed [BOUND-1:0] higher(
    input logic signed [BOUND-1:0] a,
    input logic signed [BOUND-1:0] b
  );
    return (a > b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Run bounds
  // --------------------------------------------------------------------------

  // Every test of section 3.4 on col_k = U + o_k or row_k = V + o_k is made
  // as a test of the offset o_k against a bound taken from U or V.
  logic signed [17:0] col_base;
  logic signed [17:0] row_base;
  logic signed [17:0] output_row;
  logic signed [17:0] window_first_col;

  assign col_base         = 18'(exp_col_base);
  assign row_base         = 18'(exp_row_base);
  assign output_row       = signed'({8'd0, exp_row});
  assign window_first_col = signed'({8'd0, lane_index, 8'd0}) + signed'({10'd0, lane_index, 6'd0}) - 18'sd96;

  logic signed [BOUND-1:0] image_col_low;
  logic signed [BOUND-1:0] image_col_high;
  logic signed [BOUND-1:0] window_col_low;
  logic signed [BOUND-1:0] window_col_high;
  logic signed [BOUND-1:0] image_row_low;
  logic signed [BOUND-1:0] image_row_high;
  logic signed [BOUND-1:0] near_row_low;
  logic signed [BOUND-1:0] near_row_high;

  assign image_col_low   = limit(-col_base);
  assign image_col_high  = limit(18'sd1279 - col_base);
  assign window_col_low  = limit(window_first_col - col_base);
  assign window_col_high = limit(window_first_col + 18'sd511 - col_base);
  assign image_row_low   = limit(-row_base);
  assign image_row_high  = limit(18'sd799 - row_base);
  assign near_row_low    = limit(output_row - 18'(ROW_TRAIL) - row_base);
  assign near_row_high   = limit(output_row + 18'(ROW_LEAD) - row_base);

  // --------------------------------------------------------------------------
  // Read base
  // --------------------------------------------------------------------------

  // rb = V + min(o_0, o_(W-1)). Since the window origin is a multiple of 32,
  // c_k = 32 Bw + Bl + o_k with Bl = U mod 32, and wb = Bw + (Bl + omin) >> 5.
  logic signed [BOUND-1:0] col_offset [RUN_WIDTH];
  logic signed [BOUND-1:0] row_offset [RUN_WIDTH];

  always_comb begin
    for (int k = 0; k < RUN_WIDTH; k++) begin
      col_offset[k] = BOUND'(signed'(exp_col_offset[k]));
      row_offset[k] = BOUND'(signed'(exp_row_offset[k]));
    end
  end

  logic signed [BOUND-1:0] col_offset_min;
  logic signed [BOUND-1:0] row_offset_min;
  logic signed [BOUND-1:0] col_in_word_min;
  logic signed [BOUND-1:0] word_start;
  logic signed [12:0]      base_word;
  logic signed [5:0]       word_step;
  logic signed [12:0]      read_word [2];
  logic [5:0]              read_slot [2];

  assign col_offset_min  = lower(col_offset[0], col_offset[LAST]);
  assign row_offset_min  = lower(row_offset[0], row_offset[LAST]);
  assign col_in_word_min = BOUND'({1'b0, exp_col_base[4:0]}) + col_offset_min;
  assign word_start      = {col_in_word_min[BOUND-1:5], 5'd0};
  assign word_step       = 6'(col_in_word_min >>> 5);
  assign base_word       = 13'(col_base >>> 5) - 13'(window_first_col >>> 5);
  assign read_word[0]    = base_word + 13'(word_step);
  assign read_word[1]    = read_word[0] + 13'sd1;
  assign read_slot[0]    = bank_slot_base[exp_parity] + 6'(exp_row_base) + 6'(row_offset_min);
  assign read_slot[1]    = read_slot[0] + 6'd1;

  // --------------------------------------------------------------------------
  // SRAM enables and addresses
  // --------------------------------------------------------------------------

  // Row rb and rb + 1 are readable inside 0 to 799 and y - 25 to y + 26,
  // word wb and wb + 1 inside 0 to 15. SRAM p reads whichever base row has
  // slot parity p, and SRAM w whichever base word has parity w.
  logic signed [BOUND-1:0] readable_row_low;
  logic signed [BOUND-1:0] readable_row_high;
  logic signed [BOUND-1:0] row_offset_next;
  logic [1:0]              row_readable;
  logic [1:0]              word_readable;
  logic [1:0]              row_pick;
  logic [1:0]              word_pick;
  logic [3:0]              read_enable_next;
  logic [3:0][7:0]         read_address_next;

  assign readable_row_low  = higher(image_row_low, near_row_low);
  assign readable_row_high = lower(image_row_high, near_row_high);
  assign row_offset_next   = row_offset_min + BOUND'(1);
  assign row_readable[0]   = (row_offset_min >= readable_row_low) && (row_offset_min <= readable_row_high);
  assign row_readable[1]   = (row_offset_next >= readable_row_low) && (row_offset_next <= readable_row_high);
  assign word_readable[0]  = (read_word[0] >= 13'sd0) && (read_word[0] <= 13'sd15);
  assign word_readable[1]  = (read_word[0] >= -13'sd1) && (read_word[0] <= 13'sd14);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      row_pick[p]  = read_slot[0][0] != p[0];
      word_pick[p] = read_word[0][0] != p[0];
    end
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 2; w++) begin
        read_enable_next[2 * p + w]  = exp_valid && row_readable[row_pick[p]] && word_readable[word_pick[w]];
        read_address_next[2 * p + w] = {read_slot[row_pick[p]][5:1], read_word[word_pick[w]][3:1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample rules
  // --------------------------------------------------------------------------

  // Rule 1 gives fill without a clamp, rules 2 to 4 give fill with one
  logic [RUN_WIDTH-1:0]      outside_image;
  logic [RUN_WIDTH-1:0]      outside_window;
  logic [RUN_WIDTH-1:0]      outside_rows;
  logic [RUN_WIDTH-1:0]      outside_read;
  logic [RUN_WIDTH-1:0]      fill_next;
  logic [RUN_WIDTH-1:0]      clamp_next;
  logic [RUN_WIDTH-1:0][6:0] index_next;

  always_comb begin
    for (int k = 0; k < RUN_WIDTH; k++) begin
      logic signed [BOUND-1:0] row_step;
      logic signed [BOUND-1:0] col_in_word;
      logic signed [BOUND:0]   col_in_pair;

      row_step    = row_offset[k] - row_offset_min;
      col_in_word = BOUND'({1'b0, exp_col_base[4:0]}) + col_offset[k];
      col_in_pair = (BOUND + 1)'(col_in_word) - (BOUND + 1)'(word_start);

      outside_image[k]  = (col_offset[k] < image_col_low) || (col_offset[k] > image_col_high) || (row_offset[k] < image_row_low) || (row_offset[k] > image_row_high);
      outside_window[k] = (col_offset[k] < window_col_low) || (col_offset[k] > window_col_high);
      outside_rows[k]   = (row_offset[k] < near_row_low) || (row_offset[k] > near_row_high);
      outside_read[k]   = (row_step[BOUND-1:1] != '0) || (col_in_pair < 0) || (col_in_pair > 63);
      fill_next[k]      = outside_image[k] || outside_window[k] || outside_rows[k] || outside_read[k];
      clamp_next[k]     = !outside_image[k] && (outside_window[k] || outside_rows[k] || outside_read[k]);
      index_next[k]     = {read_slot[0][0] ^ row_step[0], read_word[0][0] ^ col_in_pair[5], col_in_word[4:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Address stage
  // --------------------------------------------------------------------------

  logic                      address_valid;
  logic                      address_parity;
  logic                      address_first;
  logic                      address_retire;
  logic                      address_first_row;
  logic [RUN_WIDTH-1:0]      address_fill;
  logic [RUN_WIDTH-1:0][6:0] address_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      rd_enable     <= '0;
    end else begin
      address_valid <= exp_valid;
      rd_enable     <= read_enable_next;
    end
  end

  always_ff @(posedge pipe_clk) begin
    rd_address        <= read_address_next;
    address_parity    <= exp_parity;
    address_first     <= exp_first;
    address_retire    <= exp_row_last;
    address_first_row <= exp_row == '0;
    address_fill      <= fill_next;
    address_index     <= index_next;
    clamp_flags       <= clamp_next;
  end

  assign clamp_valid = address_valid;

  // --------------------------------------------------------------------------
  // SRAM stage
  // --------------------------------------------------------------------------

  logic                      access_valid;
  logic                      access_parity;
  logic                      access_first;
  logic                      access_retire;
  logic                      access_first_row;
  logic [RUN_WIDTH-1:0]      access_fill;
  logic [RUN_WIDTH-1:0][6:0] access_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= address_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    access_parity    <= address_parity;
    access_first     <= address_first;
    access_retire    <= address_retire;
    access_first_row <= address_first_row;
    access_fill      <= address_fill;
    access_index     <= address_index;
  end

  // --------------------------------------------------------------------------
  // Read register stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid        <= 1'b0;
      retire_valid     <= 1'b0;
      retire_parity    <= 1'b0;
      retire_first_row <= 1'b0;
    end else begin
      sel_valid    <= access_valid;
      retire_valid <= access_valid && access_retire;
      if (access_valid) begin
        retire_parity    <= access_parity;
        retire_first_row <= access_first_row;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    sel_parity <= access_parity;
    sel_first  <= access_first;
    sel_fill   <= access_fill;
    sel_index  <= access_index;
  end

endmodule
