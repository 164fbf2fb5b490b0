// ----------------------------------------------------------------------------
// east_credit_formal.sv    lane against its lost-reset mutant
// ----------------------------------------------------------------------------

// Inputs of the miter that are not listed here are left open, so they are
// free in every step and the same for both copies. They include the outputs
// of the window SRAMs and the shared credit_return of the cut.
module east_credit_formal (
  input logic clk,
  input logic run_credit,
  input logic rst_n,
  input logic scan_mode
);

  logic rst_core_n;
  logic trigger;

  east_credit_miter miter (
    .in_clk        (clk),
    .in_rst_n      (rst_core_n),
    .in_run_credit (run_credit),
    .trigger       (trigger)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Both copies start with every register at 0, rst_core_n asserted and clk
  // low, so that no edge falls in the first step.
  always @* begin
    if ($initstate) begin
      assume (!clk && !rst_core_n);
    end
  end

`ifdef SCAN_MODE_FREE
  // The core reset as the top builds it, with scan_mode free
  logic core_reset_sync;

  pwu_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_reset_sync)
  );

  assign rst_core_n = core_reset_sync | scan_mode;
`else
  // rst_core_n, the lane's rst_n, is left undriven, so it is free in every
  // step, under the release rule proved on the top
  reset_release_check #(.ASSUME(1'b1)) core_release (
    .clk   (clk),
    .rst_n (rst_core_n)
  );
`endif

  // Proved on the top, where run_credit comes from the lane's strip writer
  always @* begin
    if (!rst_core_n) begin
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
  // of rst_core_n means that clk has not risen since.
  logic rst_core_n_before = 1'b1;

  always @($global_clock) begin
    rst_core_n_before <= rst_core_n;
  end

  always @* begin
    if (!rst_core_n && !rst_core_n_before) begin
      stale_in_reset: cover (trigger);
    end
  end

endmodule
