// ----------------------------------------------------------------------------
// pwu_strip_buf.sv    strip writer, ping-pong SRAM pair and run credit
// ----------------------------------------------------------------------------

module pwu_strip_buf
  import pwu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Runs from the lane
  input  logic                 run_valid,
  input  logic                 run_first,
  input  logic [RUN_WIDTH-1:0] run_data,
  output logic                 run_credit,

  // Readout side
  output logic [1:0]           strip_full,
  output logic [1:0]           strip_first,
  input  logic                 read_enable,
  input  logic                 read_select,
  input  logic [7:0]           read_address,
  output logic [31:0]          read_data_a,
  output logic [31:0]          read_data_b,
  input  logic                 drain,
  input  logic                 drain_select,

  // Word 0 of a plane's first strip written
  output logic                 first_write
);

  localparam int         STRIP_RUNS     = STRIP_ROWS * QUARTER_COLUMNS / RUN_WIDTH;
  localparam int         SPACE_BITS     = $clog2(2 * STRIP_RUNS + 1);
  localparam int         OWED_BITS      = $clog2(LANE_CREDITS + 1);
  localparam bit         STRADDLE       = (32 % RUN_WIDTH) != 0;
  localparam logic [8:0] LAST_COLUMN    = 9'(QUARTER_COLUMNS - RUN_WIDTH);
  localparam logic [4:0] LAST_STRIP_ROW = 5'(STRIP_ROWS - 1);

  // --------------------------------------------------------------------------
  // Write position
  // --------------------------------------------------------------------------

  logic [8:0] column;
  logic [4:0] strip_row;
  logic [7:0] row_base;
  logic       write_select;
  logic [3:0] word;
  logic [4:0] offset;
  logic       word_done;
  logic       strip_start;
  logic       strip_end;
  logic       write_command;
  logic [7:0] write_address;

  assign word          = column[8:5];
  assign offset        = column[4:0];
  assign word_done     = (6'(offset) + 6'(RUN_WIDTH)) >= 6'd32;
  assign strip_start   = (column == 9'd0) && (strip_row == 5'd0);
  assign strip_end     = (column == LAST_COLUMN) && (strip_row == LAST_STRIP_ROW);
  assign write_command = run_valid && word_done;
  assign write_address = row_base + 8'(word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column       <= '0;
      strip_row    <= '0;
      row_base     <= '0;
      write_select <= 1'b0;
    end else if (run_valid) begin
      if (column == LAST_COLUMN) begin
        column <= '0;
        if (strip_row == LAST_STRIP_ROW) begin
          strip_row    <= '0;
          row_base     <= '0;
          write_select <= !write_select;
        end else begin
          strip_row <= strip_row + 5'd1;
          row_base  <= row_base + 8'(WORDS_PER_ROW);
        end
      end else begin
        column <= column + 9'(RUN_WIDTH);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Strip state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_full  <= '0;
      strip_first <= '0;
    end else begin
      if (run_valid && strip_start) begin
        strip_first[write_select] <= run_first;
      end
      if (run_valid && strip_end) begin
        strip_full[write_select] <= 1'b1;
      end
      if (drain) begin
        strip_full[drain_select] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  // The lane's run is captured straight into the word, so the word that a
  // run completes is written on the next edge. At widths that do not divide
  // 32 a run can straddle two words, and alternate word registers take both
  // parts in the same cycle.
  logic [31:0] write_word;

  generate
    if (STRADDLE) begin : g_straddle
      logic [1:0][31:0] word_pair;
      logic [63:0]      placed_data;
      logic [63:0]      placed_mask;
      logic             command_odd;

      assign placed_data = 64'(run_data) << offset;
      assign placed_mask = 64'({RUN_WIDTH{1'b1}}) << offset;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_pair   <= '0;
          command_odd <= 1'b0;
        end else if (run_valid) begin
          for (int b = 0; b < 32; b++) begin
            if (placed_mask[b]) begin
              word_pair[word[0]][b] <= placed_data[b];
            end
            if (placed_mask[32 + b]) begin
              word_pair[!word[0]][b] <= placed_data[32 + b];
            end
          end
          if (word_done) begin
            command_odd <= word[0];
          end
        end
      end

      assign write_word = word_pair[command_odd];
    end else begin : g_aligned
      localparam int SLOTS     = 32 / RUN_WIDTH;
      localparam int SLOT_BITS = $clog2(SLOTS);

      logic [SLOT_BITS-1:0] slot;
      logic [31:0]          word_data;

      assign slot = offset[4 -: SLOT_BITS];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_data <= '0;
        end else if (run_valid) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (slot == SLOT_BITS'(s)) begin
              word_data[s * RUN_WIDTH +: RUN_WIDTH] <= run_data;
            end
          end
        end
      end

      assign write_word = word_data;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------

  // Each SRAM's enable, write and address come from its own registers, and
  // its data pins from the word register. The writer owns an SRAM that it
  // points at and that holds no complete strip, and the readout owns the
  // other.
  logic [1:0]      ram_enable;
  logic [1:0]      ram_write;
  logic [1:0][7:0] ram_address;
  logic [1:0]      writer_owns;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      writer_owns[x] = (write_select == 1'(x)) && !strip_full[x];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable  <= '0;
      ram_write   <= '0;
      ram_address <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (writer_owns[x]) begin
          ram_enable[x]  <= write_command;
          ram_write[x]   <= 1'b1;
          ram_address[x] <= write_address;
        end else begin
          ram_enable[x]  <= read_enable && (read_select == 1'(x));
          ram_write[x]   <= 1'b0;
          ram_address[x] <= read_address;
        end
      end
    end
  end

  pwu_ram_1p u_ram_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (write_word),
    .read_data  (read_data_a)
  );

  pwu_ram_1p u_ram_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (write_word),
    .read_data  (read_data_b)
  );

  // --------------------------------------------------------------------------
  // First strip write
  // --------------------------------------------------------------------------

  logic command_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_first <= 1'b0;
      first_write   <= 1'b0;
    end else begin
      command_first <= write_command && (write_address == 8'd0) && strip_first[write_select];
      first_write   <= command_first;
    end
  end

  // --------------------------------------------------------------------------
  // Run credit
  // --------------------------------------------------------------------------

  // The lane starts with LANE_CREDITS, so the space not yet promised starts
  // at two strips less that. A credit owed for lack of space goes back once
  // a strip drains.
  logic                  run_arrived;
  logic [OWED_BITS-1:0]  owed;
  logic [OWED_BITS-1:0]  owed_total;
  logic [SPACE_BITS-1:0] space;
  logic                  give;

  assign owed_total = owed + OWED_BITS'(run_arrived);
  assign give       = (owed_total != '0) && (space != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_arrived <= 1'b0;
      owed        <= '0;
      space       <= SPACE_BITS'(2 * STRIP_RUNS - LANE_CREDITS);
      run_credit  <= 1'b0;
    end else begin
      run_arrived <= run_valid;
      owed        <= owed_total - OWED_BITS'(give);
      space       <= space + (drain ? SPACE_BITS'(STRIP_RUNS) : '0) - SPACE_BITS'(give);
      run_credit  <= give;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) run_valid |-> !strip_full[write_select])
    else $error("run arrived with no free strip space");

  assert property (@(posedge clk) disable iff (!rst_n) (run_valid && run_first) |-> strip_start)
    else $error("first run of a plane away from a strip start");

  assert property (@(posedge clk) disable iff (!rst_n) read_enable |-> strip_full[read_select])
    else $error("strip read from an SRAM that holds no complete strip");

endmodule
