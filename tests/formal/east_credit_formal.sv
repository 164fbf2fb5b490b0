// ----------------------------------------------------------------------------
// east_credit_formal.sv    lane against its lost-reset mutant
// ----------------------------------------------------------------------------

// Inputs of the miter that are not listed here are left open, so they are
// free in every step and the same for both copies. They include the outputs
// of the window SRAMs and the shared credit_return of the cut.
module east_credit_formal (
  input logic clk,
  input logic rst_n,
  input logic run_credit
);

  logic trigger;

  east_credit_miter miter (
    .in_clk        (clk),
    .in_rst_n      (rst_n),
    .in_run_credit (run_credit),
    .trigger       (trigger)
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

  // Both proved on the top, where rst_n is rst_core_n and run_credit comes
  // from the lane's strip writer
  reset_release_check #(.ASSUME(1'b1)) core_release (
    .clk   (clk),
    .rst_n (rst_n)
  );

  always @* begin
    if (!rst_n) begin
      credit_in_reset: assume (!run_credit);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @* begin
    outputs_equal: assert (!trigger);
  end

  // The cover task makes both copies of credit_east outputs of the miter,
  // so trigger shows where they differ. A difference one step after the fall
  // of rst_n means that clk has not risen since.
  logic rst_n_before = 1'b1;

  always @($global_clock) begin
    rst_n_before <= rst_n;
  end

  always @* begin
    if (!rst_n && !rst_n_before) begin
      stale_in_reset: cover (trigger);
    end
  end

endmodule
