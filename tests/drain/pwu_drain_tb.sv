// ----------------------------------------------------------------------------
// pwu_drain_tb.sv    top-level testbench with paced strip serializers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pwu_drain_tb;

  pwu_tb bench ();

  // ==========================================================================
  // Pacing
  // ==========================================================================

  // Every stripN_tready is high in ready_cycles of every pace_cycles clk
  // cycles, spread as evenly as the ratio allows. The force overrides the
  // testbench's own readiness in every run, so the run's checks stay on.
  int         ready_cycles = 1;
  int         pace_cycles  = 1;
  longint     count        = 0;
  longint     ready_seen   = 0;
  logic [3:0] paced        = '0;

  initial begin
    void'($value$plusargs("ready_cycles=%d", ready_cycles));
    void'($value$plusargs("pace_cycles=%d", pace_cycles));
    if (pace_cycles < 1 || ready_cycles < 1 || ready_cycles > pace_cycles) begin
      $fatal(1, "bad pacing %0d in %0d", ready_cycles, pace_cycles);
    end
    $display("INFO serializers ready %0d cycles in %0d (duty %0.4f)", ready_cycles, pace_cycles,
             real'(ready_cycles) / real'(pace_cycles));
    force bench.strip_tready = paced;
  end

  always @(negedge bench.clk) begin
    logic ready;
    ready = ((count + 1) * ready_cycles) / pace_cycles != (count * ready_cycles) / pace_cycles;
    paced <= {4{ready}};
    count <= count + 1;
    if (ready) ready_seen <= ready_seen + 1;
  end

  final begin
    $display("FIGURE serializer_duty %0.4f", real'(ready_seen) / real'(count));
  end

endmodule
