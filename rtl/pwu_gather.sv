// ----------------------------------------------------------------------------
// pwu_gather.sv    run bits from the registered window read
// ----------------------------------------------------------------------------

module pwu_gather
  import pwu_pkg::*;
(
  input  logic                      clk,
  input  logic                      pipe_clk,
  input  logic                      rst_n,

  // Registered read, {p1w1, p1w0, p0w1, p0w0}
  input  logic [127:0]              rd_data,

  // Selects
  input  logic                      sel_valid,
  input  logic                      sel_parity,
  input  logic                      sel_first,
  input  logic [RUN_WIDTH-1:0][6:0] sel_index,
  input  logic [RUN_WIDTH-1:0]      sel_fill,
  input  logic [1:0]                bank_fill,

  // Gathered run
  output logic                      gat_valid,
  output logic                      gat_first,
  output logic [RUN_WIDTH-1:0]      gat_data
);

  logic                 fill_value;
  logic [RUN_WIDTH-1:0] run_bits;

  assign fill_value = bank_fill[sel_parity];

  always_comb begin
    for (int k = 0; k < RUN_WIDTH; k++) begin
      run_bits[k] = sel_fill[k] ? fill_value : rd_data[sel_index[k]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gat_valid <= 1'b0;
      gat_first <= 1'b0;
    end else begin
      gat_valid <= sel_valid;
      gat_first <= sel_valid && sel_first;
    end
  end

  always_ff @(posedge pipe_clk) begin
    gat_data <= run_bits;
  end

endmodule
