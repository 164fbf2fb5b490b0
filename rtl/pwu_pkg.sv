// ----------------------------------------------------------------------------
// pwu_pkg.sv    Outcrop-PWU sizes and constants
// ----------------------------------------------------------------------------

package pwu_pkg;

  // Run width: legal values 8, 10 and 16
  localparam int RUN_WIDTH        = 8;
  localparam int RUNS_PER_ROW     = 320 / RUN_WIDTH;
  localparam int RUN_INDEX_BITS   = $clog2(RUNS_PER_ROW);

  // Sample offset (col_k - (u0 >> 16)) in bits, signed, from the widths of
  // dut (18 bits), mu (at most 2^10 in magnitude) and the rounding term
  localparam int SAMPLE_OFFSET_BITS = $clog2(((2**16 + 2**15 + 4 * (RUN_WIDTH - 1) * 2**17
                                              + 2 * (RUN_WIDTH - 1)**2 * 2**10) >> 16) + 1) + 1;

  // Image and window
  localparam int IMAGE_COLUMNS    = 1280;
  localparam int IMAGE_ROWS       = 800;
  localparam int QUARTER_COLUMNS  = 320;
  localparam int BEATS_PER_ROW    = 20;
  localparam int WINDOW_MARGIN    = 96;
  localparam int WINDOW_COLUMNS   = 512;
  localparam int WINDOW_SLOTS     = 64;
  localparam int ROW_LEAD         = 26;
  localparam int ROW_TRAIL        = 25;
  localparam int SLOT_REUSE       = 39;

  // Strips
  localparam int STRIP_ROWS       = 25;
  localparam int STRIP_WORDS      = 250;
  localparam int WORDS_PER_ROW    = 10;

  // Run credit held by each lane after reset
  localparam int LANE_CREDITS     = 32;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 5;
  localparam int TOP_CLK_CHAINS   = 2;
  localparam int TOP_PCLK_CHAINS  = 1;
  localparam int SCAN_CHAINS      = 4 * LANE_SCAN_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

  // Identification register
  localparam logic [15:0] ID_CODE = 16'h5057;
  localparam logic [7:0]  ID_REVISION = 8'h01;

endpackage
