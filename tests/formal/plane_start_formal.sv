// ----------------------------------------------------------------------------
// plane_start_formal.sv    sequencer and distributor against plane_started at 1
// ----------------------------------------------------------------------------

// Inputs of the miter that are not listed here are left open, so they are
// free in every step and the same for both copies.
module plane_start_formal (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] lane_coef_ready
);

  logic trigger;
  logic coef_valid;

  plane_start_miter miter (
    .in_clk             (clk),
    .in_rst_n           (rst_n),
    .in_lane_coef_ready (lane_coef_ready),
    .gold_coef_valid    (coef_valid),
    .trigger            (trigger)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Both copies start with every register at 0, rst_n asserted and clk low,
  // so that no edge falls in the first step.
  always @* begin
    if ($initstate) begin
      assume (!clk && !rst_n);
    end
  end

  // Proved on the lane's control unit and on the top's capture registers
  coef_ready_check #(.ASSUME(1'b1), .WIDTH(4)) captured_ready (
    .clk        (clk),
    .rst_n      (rst_n),
    .coef_valid (coef_valid),
    .ready      (lane_coef_ready)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @* begin
    outputs_equal: assert (!trigger);
  end

endmodule
