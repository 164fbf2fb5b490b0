// ----------------------------------------------------------------------------
// coef_ready_formal.sv    coef_ready from reset to the first plane start
// ----------------------------------------------------------------------------

// The lane's control unit, with every other input free
module lane_ready_formal (
  input logic clk,
  input logic rst_n,
  input logic coef_valid
);

  logic coef_ready;

  pwu_lane_ctrl ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready)
  );

  // Registers start at any value, in a reset
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  coef_ready_check #(.ASSUME(1'b0), .WIDTH(1)) lane_ready (
    .clk        (clk),
    .rst_n      (rst_n),
    .coef_valid (coef_valid),
    .ready      (coef_ready)
  );

endmodule

// The top's capture registers, with the lanes and SRAMs cut out. The script
// makes the four nets below ports of the top.
module top_ready_formal (
  input logic clk,
  input logic rst_n,
  input logic scan_mode
);

  logic       rst_core_n;
  logic       coef_valid;
  logic [3:0] lane_coef_ready;
  logic [3:0] captured_coef_ready;

  pwu_top top (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_mode           (scan_mode),
    .rst_core_n          (rst_core_n),
    .coef_valid          (coef_valid),
    .lane_coef_ready     (lane_coef_ready),
    .captured_coef_ready (captured_coef_ready)
  );

  // Registers start at any value, in a reset
  always @* begin
    if ($initstate) begin
      assume (!rst_n && !scan_mode);
    end
  end

  // Every lane's coef_ready, as proved on its control unit. Each lane takes
  // the top's coef_valid and rst_core_n.
  coef_ready_check #(.ASSUME(1'b1), .WIDTH(4)) lane_ready (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .coef_valid (coef_valid),
    .ready      (lane_coef_ready)
  );

  coef_ready_check #(.ASSUME(1'b0), .WIDTH(4)) captured_ready (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .coef_valid (coef_valid),
    .ready      (captured_coef_ready)
  );

endmodule
