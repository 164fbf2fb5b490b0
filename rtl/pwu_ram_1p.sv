// ----------------------------------------------------------------------------
// pwu_ram_1p.sv    single-port 256 x 32 strip SRAM wrapper
// ----------------------------------------------------------------------------

module pwu_ram_1p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic ram_clk;

  // Port clock, running only on an access
  pwu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // Enables are active high. DLY must be tied to 1 and the BIST port is
  // held off.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (ram_clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
