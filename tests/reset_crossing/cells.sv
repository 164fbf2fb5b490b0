// ----------------------------------------------------------------------------
// cells.sv    generic gate models with skewed flip-flop inputs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// ============================================================================
// Input delays
// ============================================================================

package reset_crossing_delay;

  int unsigned seed = 1;

  // Set by the testbench before the trials of each seed, with the design idle
  function automatic void set_seed(input int unsigned value);
    seed = value;
  endfunction

  // Instance name hash
  function automatic int unsigned site_hash(input string name);
    int unsigned hash = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ name[i]) * 32'h0100_0193;
    end
    return hash;
  endfunction

  // 0.004 ns to 0.984 ns in 10 ps steps. The 4 ps remainder keeps every
  // delayed input off the 50 ps grids on which the testbench places clock
  // edges and reset assertions, so that no input lands exactly on an edge.
  function automatic real input_delay(input int unsigned site);
    int unsigned mix = site ^ (seed * 32'h9E37_79B9);
    mix = (mix ^ (mix >> 16)) * 32'h85EB_CA6B;
    mix = (mix ^ (mix >> 13)) * 32'hC2B2_AE35;
    mix = mix ^ (mix >> 16);
    return 0.004 + 0.010 * (mix % 99);
  endfunction

endpackage

// ============================================================================
// Flip-flops
// ============================================================================

// D reaches the register through a transport delay of the instance's own.
// The asynchronous clear or set acts at once.

module \$_DFF_P_ (
  input  logic C,
  input  logic D,
  output logic Q
);

  int unsigned site;
  logic        late;

  initial site = reset_crossing_delay::site_hash($sformatf("%m"));

  always @(D) late <= #(reset_crossing_delay::input_delay(site)) D;

  always @(posedge C) Q <= late;

endmodule

module \$_DFF_PN0_ (
  input  logic C,
  input  logic D,
  input  logic R,
  output logic Q
);

  int unsigned site;
  logic        late;

  initial site = reset_crossing_delay::site_hash($sformatf("%m"));

  always @(D) late <= #(reset_crossing_delay::input_delay(site)) D;

  always @(posedge C or negedge R) begin
    if (!R) begin
      Q <= 1'b0;
    end else begin
      Q <= late;
    end
  end

endmodule

module \$_DFF_PN1_ (
  input  logic C,
  input  logic D,
  input  logic R,
  output logic Q
);

  int unsigned site;
  logic        late;

  initial site = reset_crossing_delay::site_hash($sformatf("%m"));

  always @(D) late <= #(reset_crossing_delay::input_delay(site)) D;

  always @(posedge C or negedge R) begin
    if (!R) begin
      Q <= 1'b1;
    end else begin
      Q <= late;
    end
  end

endmodule

// ============================================================================
// Gates
// ============================================================================

module \$_BUF_ (input logic A, output logic Y);
  assign Y = A;
endmodule

module \$_NOT_ (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module \$_AND_ (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module \$_OR_ (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule

module \$_XOR_ (input logic A, input logic B, output logic Y);
  assign Y = A ^ B;
endmodule

module \$_MUX_ (input logic A, input logic B, input logic S, output logic Y);
  assign Y = S ? B : A;
endmodule
