// ----------------------------------------------------------------------------
// pwu_win_mem.sv    window SRAMs, write and read sides
// ----------------------------------------------------------------------------

module pwu_win_mem (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        lane_index,

  // Window writes
  input  logic              win_valid,
  input  logic [5:0]        win_slot,
  input  logic [4:0]        win_beat,
  input  logic [63:0]       win_data,

  // Reads, SRAM index 2 p + w
  input  logic [3:0]        rd_enable,
  input  logic [3:0][7:0]   rd_address,
  output logic [127:0]      rd_data
);

  // --------------------------------------------------------------------------
  // Write capture at the west edge
  // --------------------------------------------------------------------------

  logic              capture_valid;
  logic [5:0]        capture_slot;
  logic [4:0]        capture_beat;
  logic [63:0]       capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= win_slot;
    capture_beat <= win_beat;
    capture_data <= win_data;
  end

  // --------------------------------------------------------------------------
  // Window words of the two halves
  // --------------------------------------------------------------------------

  // Source word 2 b + i lands in window word 2 b + i - 10 q + 3
  logic signed [6:0] word_low;
  logic signed [6:0] word_high;
  logic              low_inside;
  logic              high_inside;

  assign word_low    = 7'(signed'({1'b0, capture_beat, 1'b0})) - 7'(signed'({1'b0, lane_index, 3'b000})) - 7'(signed'({1'b0, lane_index, 1'b0})) + 7'sd3;
  assign word_high   = word_low + 7'sd1;
  assign low_inside  = (word_low >= 7'sd0) && (word_low <= 7'sd15);
  assign high_inside = (word_high >= 7'sd0) && (word_high <= 7'sd15);

  // --------------------------------------------------------------------------
  // Write register beside the SRAMs
  // --------------------------------------------------------------------------

  // The halves always differ in word parity, so each beat writes at most one
  // SRAM of each word parity, both in the bank of the slot parity.
  logic [3:0]        write_enable;
  logic [1:0][7:0]   write_address;
  logic [1:0][31:0]  write_data;
  logic [1:0]        word_inside;
  logic [1:0][3:0]   word_of_parity;
  logic [1:0][31:0]  data_of_parity;

  always_comb begin
    if (word_low[0]) begin
      word_inside[0]    = high_inside;
      word_inside[1]    = low_inside;
      word_of_parity[0] = word_high[3:0];
      word_of_parity[1] = word_low[3:0];
      data_of_parity[0] = capture_data[63:32];
      data_of_parity[1] = capture_data[31:0];
    end else begin
      word_inside[0]    = low_inside;
      word_inside[1]    = high_inside;
      word_of_parity[0] = word_low[3:0];
      word_of_parity[1] = word_high[3:0];
      data_of_parity[0] = capture_data[31:0];
      data_of_parity[1] = capture_data[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= capture_valid && !capture_slot[0] && word_inside[0];
      write_enable[1] <= capture_valid && !capture_slot[0] && word_inside[1];
      write_enable[2] <= capture_valid && capture_slot[0] && word_inside[0];
      write_enable[3] <= capture_valid && capture_slot[0] && word_inside[1];
    end
  end

  always_ff @(posedge clk) begin
    write_address[0] <= {capture_slot[5:1], word_of_parity[0][3:1]};
    write_address[1] <= {capture_slot[5:1], word_of_parity[1][3:1]};
    write_data       <= data_of_parity;
  end

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  logic [3:0][31:0] read_dout;

  pwu_ram_2p u_ram_p0_w0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_enable   (rd_enable[0]),
    .read_address  (rd_address[0]),
    .read_data     (read_dout[0])
  );

  pwu_ram_2p u_ram_p0_w1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_enable   (rd_enable[1]),
    .read_address  (rd_address[1]),
    .read_data     (read_dout[1])
  );

  pwu_ram_2p u_ram_p1_w0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[2]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_enable   (rd_enable[2]),
    .read_address  (rd_address[2]),
    .read_data     (read_dout[2])
  );

  pwu_ram_2p u_ram_p1_w1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[3]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_enable   (rd_enable[3]),
    .read_address  (rd_address[3]),
    .read_data     (read_dout[3])
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // Taken straight from DOUT with no logic in between, because the SRAM's
  // clock-to-output leaves well under a nanosecond of the cycle.
  always_ff @(posedge clk) begin
    rd_data <= read_dout;
  end

  // --------------------------------------------------------------------------
  // Read and write collision check
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      for (int i = 0; i < 4; i++) begin
        assert (!(rd_enable[i] && write_enable[i] && (rd_address[i] == write_address[i % 2])))
          else $error("window SRAM %0d read and written at address %0d in one cycle", i, rd_address[i]);
      end
    end
  end

endmodule
