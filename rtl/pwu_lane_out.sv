// ----------------------------------------------------------------------------
// pwu_lane_out.sv    output run register at the east edge
// ----------------------------------------------------------------------------

module pwu_lane_out
  import pwu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Gathered run
  input  logic                 gat_valid,
  input  logic                 gat_first,
  input  logic [RUN_WIDTH-1:0] gat_data,

  // East edge
  output logic                 run_valid,
  output logic                 run_first,
  output logic [RUN_WIDTH-1:0] run_data,
  input  logic                 run_credit,
  output logic                 credit_east
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid   <= 1'b0;
      run_first   <= 1'b0;
      run_data    <= '0;
      credit_east <= 1'b0;
    end else begin
      run_valid   <= gat_valid;
      run_first   <= gat_first;
      run_data    <= gat_data;
      credit_east <= run_credit;
    end
  end

endmodule
