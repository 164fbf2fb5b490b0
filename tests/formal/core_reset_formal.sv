// ----------------------------------------------------------------------------
// core_reset_formal.sv    core reset release and run credit in reset
// ----------------------------------------------------------------------------

// The script makes rst_core_n and lane_run_credit ports of the top and cuts
// out the lanes and SRAMs, whose outputs are then free. Inputs that are not
// listed here are free as well, and the registers start at any value.
module core_reset_formal (
  input logic clk,
  input logic rst_n,
  input logic scan_mode
);

  logic       rst_core_n;
  logic [3:0] lane_run_credit;

  pwu_top top (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .rst_core_n      (rst_core_n),
    .lane_run_credit (lane_run_credit)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Held at 0 in functional use, by the testbench and by sign-off
  always @* begin
    scan_mode_low: assume (!scan_mode);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The lanes and the register file take rst_core_n as their reset
  reset_release_check #(.ASSUME(1'b0)) core_release (
    .clk   (clk),
    .rst_n (rst_core_n)
  );

  // Lane k takes lane_run_credit[k] as its run_credit
  always @* begin
    if (!rst_core_n) begin
      credit_in_reset: assert (lane_run_credit == 4'd0);
    end
  end

endmodule
