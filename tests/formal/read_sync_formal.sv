// ----------------------------------------------------------------------------
// read_sync_formal.sv    register file against its lost-reset mutant
// ----------------------------------------------------------------------------

// Inputs of the miter that are not listed here are left open, so they are
// free in every step and the same for both copies.
module read_sync_formal (
  input logic clk,
  input logic pclk,
  input logic rst_apb_n,
  input logic rst_n,
  input logic scan_mode
);

  logic rst_core_n;
  logic trigger;

  read_sync_miter miter (
    .in_clk        (clk),
    .in_pclk       (pclk),
    .in_rst_core_n (rst_core_n),
    .in_rst_apb_n  (rst_apb_n),
    .trigger       (trigger)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Both copies start with every register at 0, both resets asserted and
  // both clocks low, so that no edge falls in the first step.
  always @* begin
    if ($initstate) begin
      assume (!clk && !pclk && !rst_core_n && !rst_apb_n);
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
  // rst_core_n is left undriven, so it is free in every step, under the
  // release rule proved on the top
  reset_release_check #(.ASSUME(1'b1)) core_release (
    .clk   (clk),
    .rst_n (rst_core_n)
  );
`endif

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @* begin
    outputs_equal: assert (!trigger);
  end

  // The cover task makes both copies of the flop outputs of the miter, so
  // trigger shows where they differ. A difference one step after the fall of
  // rst_core_n means that clk has not risen since.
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
