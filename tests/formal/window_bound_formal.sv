// ----------------------------------------------------------------------------
// window_bound_formal.sv    window address unit against its bound mutant
// ----------------------------------------------------------------------------

// Inputs of the miter that are not listed here are left open, so they are
// free in every step and the same for both copies. lane_index is among them,
// which covers u_lane2 and the other three lanes.
module window_bound_formal (
  input logic clk,
  input logic pipe_clk,
  input logic rst_n
);

  logic trigger;

  window_bound_miter miter (
    .in_clk      (clk),
    .in_pipe_clk (pipe_clk),
    .in_rst_n    (rst_n),
    .trigger     (trigger)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Both copies start with every register at 0, rst_n asserted and both
  // clocks low, so that no edge falls in the first step.
  always @* begin
    if ($initstate) begin
      assume (!clk && !pipe_clk && !rst_n);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @* begin
    outputs_equal: assert (!trigger);
  end

  // The cover task makes both copies of window_col_low outputs of the
  // miter, so trigger shows where the bounds differ.
  always @* begin
    bound_differs: cover (trigger);
  end

endmodule
