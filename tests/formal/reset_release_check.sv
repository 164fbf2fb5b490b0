// ----------------------------------------------------------------------------
// reset_release_check.sv    reset release after a clock edge
// ----------------------------------------------------------------------------

// Yosys's own reader takes this file, for $global_clock. In the multiclock
// model every step of the global clock is one point in time, and a flop
// takes its new value in the step in which its clock rises.
module reset_release_check #(
  parameter bit ASSUME = 1'b1
) (
  input logic clk,
  input logic rst_n
);

  // A reset that is low in the first step counts as falling there
  logic clk_before    = 1'b0;
  logic rst_n_before  = 1'b1;
  logic edge_in_reset = 1'b0;
  logic edge_seen;
  logic release_now;

  assign edge_seen   = edge_in_reset || (clk && !clk_before && !rst_n_before);
  assign release_now = rst_n && !rst_n_before;

  always @($global_clock) begin
    clk_before    <= clk;
    rst_n_before  <= rst_n;
    edge_in_reset <= !rst_n && edge_seen;
  end

  // A clk rising edge after the fall, at the latest in the step of the release
  generate
    if (ASSUME) begin : g_assume
      always @* begin
        if (release_now) begin
          release_after_edge: assume (edge_seen);
        end
      end
    end else begin : g_assert
      always @* begin
        if (release_now) begin
          release_after_edge: assert (edge_seen);
        end
      end
    end
  endgenerate

endmodule
