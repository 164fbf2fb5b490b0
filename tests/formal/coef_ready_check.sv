// ----------------------------------------------------------------------------
// coef_ready_check.sv    coef_ready high until the first plane start
// ----------------------------------------------------------------------------

// started is set at the first clk edge that samples coef_valid after a
// reset. Until then every bit of ready must be 1.
module coef_ready_check #(
  parameter bit ASSUME = 1'b1,
  parameter int WIDTH  = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             coef_valid,
  input logic [WIDTH-1:0] ready
);

  logic started;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (coef_valid) begin
      started <= 1'b1;
    end
  end

  generate
    if (ASSUME) begin : g_assume
      always @* begin
        if (!started) begin
          ready_until_start: assume (&ready);
        end
      end
    end else begin : g_assert
      always @* begin
        if (!started) begin
          ready_until_start: assert (&ready);
        end
      end
    end
  endgenerate

endmodule
