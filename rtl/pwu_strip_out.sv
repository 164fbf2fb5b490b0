// ----------------------------------------------------------------------------
// pwu_strip_out.sv    strip readout as AXI4-Stream master
// ----------------------------------------------------------------------------

module pwu_strip_out
  import pwu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Strip SRAMs
  input  logic [1:0]  strip_full,
  input  logic [1:0]  strip_first,
  output logic        read_enable,
  output logic        read_select,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data_a,
  input  logic [31:0] read_data_b,
  output logic        drain,
  output logic        drain_select,

  // Strip bus
  output logic [31:0] strip_tdata,
  output logic        strip_tvalid,
  input  logic        strip_tready,
  output logic        strip_tlast,
  output logic        strip_tuser
);

  localparam logic [7:0] LAST_WORD = 8'(STRIP_WORDS - 1);
  localparam int         DEPTH     = 4;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // A read takes two edges to land in the buffer (port register, then the
  // SRAM), so reads are issued while the buffer has room for every read in
  // flight. Four entries keep one word a cycle.
  logic       read_pointer;
  logic [7:0] read_word;
  logic       stage1_valid;
  logic       stage1_select;
  logic       stage1_last;
  logic       stage1_first;
  logic       stage2_valid;
  logic       stage2_select;
  logic       stage2_last;
  logic       stage2_first;
  logic [2:0] count;
  logic [2:0] committed;

  assign committed    = count + 3'(stage1_valid) + 3'(stage2_valid);
  assign read_enable  = strip_full[read_pointer] && (committed < 3'(DEPTH));
  assign read_select  = read_pointer;
  assign read_address = read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 1'b0;
      read_word     <= '0;
      stage1_valid  <= 1'b0;
      stage1_select <= 1'b0;
      stage1_last   <= 1'b0;
      stage1_first  <= 1'b0;
      stage2_valid  <= 1'b0;
      stage2_select <= 1'b0;
      stage2_last   <= 1'b0;
      stage2_first  <= 1'b0;
    end else begin
      if (read_enable) begin
        if (read_word == LAST_WORD) begin
          read_word    <= '0;
          read_pointer <= !read_pointer;
        end else begin
          read_word <= read_word + 8'd1;
        end
      end
      stage1_valid  <= read_enable;
      stage1_select <= read_pointer;
      stage1_last   <= read_word == LAST_WORD;
      stage1_first  <= (read_word == 8'd0) && strip_first[read_pointer];
      stage2_valid  <= stage1_valid;
      stage2_select <= stage1_select;
      stage2_last   <= stage1_last;
      stage2_first  <= stage1_first;
    end
  end

  // The SRAM is free once its last word is in the buffer.
  assign drain        = stage2_valid && stage2_last;
  assign drain_select = stage2_select;

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][33:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             head;
  logic                   push;
  logic                   pop;

  assign push = stage2_valid;
  assign pop  = strip_tvalid && strip_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry         <= '0;
      write_pointer <= '0;
      head          <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        entry[write_pointer] <= {stage2_first, stage2_last, stage2_select ? read_data_b : read_data_a};
        write_pointer        <= write_pointer + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign strip_tvalid = count != 3'd0;
  assign strip_tdata  = entry[head][31:0];
  assign strip_tlast  = entry[head][32];
  assign strip_tuser  = entry[head][33];

endmodule
