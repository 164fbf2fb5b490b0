// ----------------------------------------------------------------------------
// pwu_win_addr.sv    window read address and sample selects
// ----------------------------------------------------------------------------

module pwu_win_addr
  import pwu_pkg::*;
(
  input  logic                              clk,
  input  logic                              pipe_clk,
  input  logic                              rst_n,
  input  logic [1:0]                        lane_index,

  // Sample positions
  input  logic                              exp_valid,
  input  logic                              exp_parity,
  input  logic [9:0]                        exp_row,
  input  logic [4:0]                        exp_run,
  input  logic [RUN_WIDTH-1:0][15:0]        exp_col,
  input  logic [RUN_WIDTH-1:0][15:0]        exp_srow,

  // Plane slot bases, by parity
  input  logic [1:0][5:0]                   bank_slot_base,

  // SRAM reads, index 2 p + w
  output logic [3:0]                        rd_enable,
  output logic [3:0][7:0]                   rd_address,

  // Selects, aligned with the read register
  output logic                              sel_valid,
  output logic                              sel_parity,
  output logic [9:0]                        sel_row,
  output logic [4:0]                        sel_run,
  output logic [RUN_WIDTH-1:0][6:0]         sel_index,
  output logic [RUN_WIDTH-1:0]              sel_fill,

  // Clamped samples of a run
  output logic                              clamp_valid,
  output logic [4:0]                        clamp_add,

  // Last run of a row at the read register
  output logic                              retire_valid,
  output logic                              retire_parity,
  output logic [9:0]                        retire_row
);

  localparam int LAST = RUN_WIDTH - 1;
  localparam int COUNT_BITS = 5;

  // True when a = b + 1, without a carry chain: a + ~b is zero exactly when
  // every carry equals the OR of the bits below it.
  function automatic logic is_successor(input logic [16:0] a, input logic [16:0] b);
    logic [16:0] sum_bits;
    logic [16:0] carry_bits;
    sum_bits   = a ^ ~b;
    carry_bits = {a[15:0] | ~b[15:0], 1'b0};
    return sum_bits == carry_bits;
  endfunction

  // --------------------------------------------------------------------------
  // Run position
  // --------------------------------------------------------------------------

  // The window starts at source column 320 q - 96, which is source word
  // 10 q - 3. Columns are compared as source words (col >> 5) so that no
  // subtraction of the window origin lies on the path.
  logic signed [11:0] window_first_word;
  logic signed [11:0] window_last_word;
  logic signed [16:0] row_first_allowed;
  logic signed [16:0] row_last_allowed;
  logic [5:0]         slot_base;

  always_comb begin
    case (lane_index)
      2'd0:    window_first_word = -12'sd3;
      2'd1:    window_first_word = 12'sd7;
      2'd2:    window_first_word = 12'sd17;
      default: window_first_word = 12'sd27;
    endcase
  end

  assign window_last_word  = window_first_word + 12'sd15;
  assign row_first_allowed = 17'(signed'({1'b0, exp_row})) - 17'sd25;
  assign row_last_allowed  = 17'(signed'({1'b0, exp_row})) + 17'sd26;
  assign slot_base         = bank_slot_base[exp_parity];

  // --------------------------------------------------------------------------
  // Sample rows and words
  // --------------------------------------------------------------------------

  logic signed [16:0] sample_row [RUN_WIDTH];
  logic signed [11:0] sample_word [RUN_WIDTH];

  always_comb begin
    for (int k = 0; k < RUN_WIDTH; k++) begin
      sample_row[k]  = 17'(signed'(exp_srow[k]));
      sample_word[k] = 12'(signed'(exp_col[k][15:5]));
    end
  end

  // --------------------------------------------------------------------------
  // Read base candidates
  // --------------------------------------------------------------------------

  // The read base comes from the first or the last sample, whichever is
  // lower. Both candidates and the row or word after each are checked in
  // parallel, and the choice is made last.
  logic               first_row_lower;
  logic               first_word_lower;
  logic signed [16:0] candidate_row [4];
  logic signed [11:0] candidate_word [4];
  logic [3:0]         candidate_row_readable;
  logic [3:0]         candidate_word_readable;
  logic [3:0]         candidate_slot_parity;
  logic [3:0]         candidate_word_parity;
  logic [3:0][5:0]    candidate_slot;
  logic [3:0][3:0]    candidate_window_word;

  assign first_row_lower  = sample_row[0] <= sample_row[LAST];
  assign first_word_lower = sample_word[0] <= sample_word[LAST];

  assign candidate_row[0]  = sample_row[0];
  assign candidate_row[1]  = sample_row[0] + 17'sd1;
  assign candidate_row[2]  = sample_row[LAST];
  assign candidate_row[3]  = sample_row[LAST] + 17'sd1;
  assign candidate_word[0] = sample_word[0];
  assign candidate_word[1] = sample_word[0] + 12'sd1;
  assign candidate_word[2] = sample_word[LAST];
  assign candidate_word[3] = sample_word[LAST] + 12'sd1;

  // Rows are checked against the output row as an offset, and the bounds of
  // the row or word after a candidate are moved down by one, to keep adders
  // ahead of the comparisons off the path.
  logic signed [16:0] candidate_row_offset [2];

  assign candidate_row_offset[0] = sample_row[0] - 17'(signed'({1'b0, exp_row}));
  assign candidate_row_offset[1] = sample_row[LAST] - 17'(signed'({1'b0, exp_row}));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0) begin
        candidate_row_readable[i]  = (candidate_row[i] >= 17'sd0) && (candidate_row[i] <= 17'sd799) && (candidate_row_offset[i / 2] >= -17'sd25) && (candidate_row_offset[i / 2] <= 17'sd26);
        candidate_word_readable[i] = (candidate_word[i] >= window_first_word) && (candidate_word[i] <= window_last_word);
      end else begin
        candidate_row_readable[i]  = (candidate_row[i - 1] >= -17'sd1) && (candidate_row[i - 1] <= 17'sd798) && (candidate_row_offset[i / 2] >= -17'sd26) && (candidate_row_offset[i / 2] <= 17'sd25);
        candidate_word_readable[i] = (candidate_word[i - 1] >= window_first_word - 12'sd1) && (candidate_word[i - 1] <= window_last_word - 12'sd1);
      end
      candidate_slot[i]          = slot_base + candidate_row[i][5:0];
      candidate_slot_parity[i]   = candidate_row[i][0] ^ slot_base[0];
      candidate_word_parity[i]   = candidate_word[i][0] ^ window_first_word[0];
      candidate_window_word[i]   = candidate_word[i][3:0] - window_first_word[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // SRAM enables and addresses
  // --------------------------------------------------------------------------

  // SRAM p reads whichever base row has slot parity p, and SRAM w whichever
  // base word has window word parity w.
  logic [1:0]       row_pick;
  logic [1:0]       word_pick;
  logic [1:0]       row_readable;
  logic [1:0]       word_readable;
  logic [1:0][5:0]  slot_of_parity;
  logic [1:0][3:0]  word_of_parity;
  logic [3:0]       read_enable_next;
  logic [3:0][7:0]  read_address_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (first_row_lower) begin
        row_pick[p] = (candidate_slot_parity[0] == p[0]) ? 1'b0 : 1'b1;
      end else begin
        row_pick[p] = (candidate_slot_parity[2] == p[0]) ? 1'b0 : 1'b1;
      end
      row_readable[p]   = candidate_row_readable[{!first_row_lower, row_pick[p]}];
      slot_of_parity[p] = candidate_slot[{!first_row_lower, row_pick[p]}];
    end
    for (int w = 0; w < 2; w++) begin
      if (first_word_lower) begin
        word_pick[w] = (candidate_word_parity[0] == w[0]) ? 1'b0 : 1'b1;
      end else begin
        word_pick[w] = (candidate_word_parity[2] == w[0]) ? 1'b0 : 1'b1;
      end
      word_readable[w]  = candidate_word_readable[{!first_word_lower, word_pick[w]}];
      word_of_parity[w] = candidate_window_word[{!first_word_lower, word_pick[w]}];
    end
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 2; w++) begin
        read_enable_next[2 * p + w]  = exp_valid && row_readable[p] && word_readable[w];
        read_address_next[2 * p + w] = {slot_of_parity[p][5:1], word_of_parity[w][3:1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample rules
  // --------------------------------------------------------------------------

  // Rule 1 gives fill without a clamp, rules 2 to 4 give fill with one.
  logic [RUN_WIDTH-1:0]      outside_image;
  logic [RUN_WIDTH-1:0]      outside_window;
  logic [RUN_WIDTH-1:0]      outside_rows;
  logic [RUN_WIDTH-1:0]      outside_read;
  logic [RUN_WIDTH-1:0]      in_row_pair;
  logic [RUN_WIDTH-1:0]      in_word_pair;
  logic [RUN_WIDTH-1:0]      fill_next;
  logic [RUN_WIDTH-1:0]      clamp_next;
  logic [RUN_WIDTH-1:0][6:0] index_next;

  always_comb begin
    for (int k = 0; k < RUN_WIDTH; k++) begin
      outside_image[k]  = (signed'(exp_col[k]) < 16'sd0) || (signed'(exp_col[k]) > 16'sd1279) || (signed'(exp_srow[k]) < 16'sd0) || (signed'(exp_srow[k]) > 16'sd799);
      outside_window[k] = (sample_word[k] < window_first_word) || (sample_word[k] > window_last_word);
      outside_rows[k]   = (sample_row[k] < row_first_allowed) || (sample_row[k] > row_last_allowed);
      if (first_row_lower) begin
        in_row_pair[k] = (sample_row[k] == sample_row[0]) || is_successor(sample_row[k], sample_row[0]);
      end else begin
        in_row_pair[k] = (sample_row[k] == sample_row[LAST]) || is_successor(sample_row[k], sample_row[LAST]);
      end
      if (first_word_lower) begin
        in_word_pair[k] = (sample_word[k] == sample_word[0]) || is_successor(17'(sample_word[k]), 17'(sample_word[0]));
      end else begin
        in_word_pair[k] = (sample_word[k] == sample_word[LAST]) || is_successor(17'(sample_word[k]), 17'(sample_word[LAST]));
      end
      outside_read[k] = !(in_row_pair[k] && in_word_pair[k]);
      fill_next[k]    = outside_image[k] || outside_window[k] || outside_rows[k] || outside_read[k];
      clamp_next[k]   = !outside_image[k] && (outside_window[k] || outside_rows[k] || outside_read[k]);
      index_next[k]   = {sample_row[k][0] ^ slot_base[0], sample_word[k][0] ^ window_first_word[0], exp_col[k][4:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Address stage
  // --------------------------------------------------------------------------

  logic                      address_valid;
  logic                      address_parity;
  logic [9:0]                address_row;
  logic [4:0]                address_run;
  logic [RUN_WIDTH-1:0]      address_fill;
  logic [RUN_WIDTH-1:0]      address_clamp;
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
    rd_address     <= read_address_next;
    address_parity <= exp_parity;
    address_row    <= exp_row;
    address_run    <= exp_run;
    address_fill   <= fill_next;
    address_clamp  <= clamp_next;
    address_index  <= index_next;
  end

  // --------------------------------------------------------------------------
  // SRAM stage and clamp count
  // --------------------------------------------------------------------------

  logic                      access_valid;
  logic                      access_parity;
  logic [9:0]                access_row;
  logic [4:0]                access_run;
  logic [RUN_WIDTH-1:0]      access_fill;
  logic [RUN_WIDTH-1:0][6:0] access_index;
  logic [COUNT_BITS-1:0]     clamp_total;

  always_comb begin
    clamp_total = '0;
    for (int k = 0; k < RUN_WIDTH; k++) begin
      clamp_total = clamp_total + COUNT_BITS'(address_clamp[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      clamp_valid  <= 1'b0;
    end else begin
      access_valid <= address_valid;
      clamp_valid  <= address_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    access_parity <= address_parity;
    access_row    <= address_row;
    access_run    <= address_run;
    access_fill   <= address_fill;
    access_index  <= address_index;
    clamp_add     <= clamp_total;
  end

  // --------------------------------------------------------------------------
  // Read register stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid     <= 1'b0;
      retire_valid  <= 1'b0;
      retire_parity <= 1'b0;
      retire_row    <= '0;
    end else begin
      sel_valid    <= access_valid;
      retire_valid <= access_valid && (access_run == 5'(RUNS_PER_ROW - 1));
      if (access_valid) begin
        retire_parity <= access_parity;
        retire_row    <= access_row;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    sel_parity <= access_parity;
    sel_row    <= access_row;
    sel_run    <= access_run;
    sel_fill   <= access_fill;
    sel_index  <= access_index;
  end

endmodule
