// =============================================================================
// srs_pkg.sv    Acanthus-CE widths, latencies and constants
// =============================================================================

package srs_pkg;

  // ---------------------------------------------------------------------------
  // Array size
  // ---------------------------------------------------------------------------
  localparam int LANES          = 2;
  localparam int TILES          = 8;
  localparam int TILE_ANTENNAS  = 4;
  localparam int ANTENNAS       = TILES * TILE_ANTENNAS;
  localparam int SLOTS          = TILE_ANTENNAS / LANES;
  localparam int GROUPS         = 64;
  localparam int CANDIDATES     = 32;
  localparam int MAX_TAPS       = 6;
  localparam int RING           = 7;
  localparam int PORT_BEATS     = 512;

  // Update flag copies at the tile, one per lane and operand component
  localparam int UPDATE_COPIES  = 2 * LANES;

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------
  localparam int SAMPLE_W       = 16;
  localparam int BASIS_W        = 10;
  localparam int PRODUCT_W      = SAMPLE_W + BASIS_W;
  localparam int ACC_W          = 33;
  localparam int CORR_W         = 24;
  localparam int MAG_W          = 16;
  localparam int POWER_W        = 32;
  localparam int TILE_SUM_W     = 34;
  localparam int PORT_POWER_W   = 37;
  localparam int GAIN_W         = 16;
  localparam int GRAM_W         = 16;
  localparam int DELAY_W        = 5;
  localparam int RING_W         = 3;
  localparam int GAIN_SEL_W     = 5;

  // ---------------------------------------------------------------------------
  // Narrowing shifts
  // ---------------------------------------------------------------------------
  localparam int CORR_SHIFT     = 9;
  localparam int MAG_SHIFT      = 8;
  localparam int GAIN_SHIFT     = 24;
  localparam int UPDATE_SHIFT   = 8;
  localparam int THRESH_SHIFT   = 5;

  // Gain scale 2^24 * 2 / 255 = 2^17 + 2^9 + 2^1, applied as shifts and adds
  localparam int GAIN_SCALE     = 131586;

  // ---------------------------------------------------------------------------
  // Fixed latencies in core cycles
  // ---------------------------------------------------------------------------
  localparam int RESID_LATENCY  = 7;
  localparam int WRITE_LATENCY  = 9;
  localparam int FILL_LATENCY   = 3;
  localparam int LOOP_LATENCY   = 17;
  localparam int LOOP_LIMIT     = 20;
  localparam int DECISION_TAIL  = 20;
  localparam int TILE_SUM_DELAY = 8;
  localparam int GAIN_READ_DELAY = 2;
  localparam int TAP_READ_LATENCY = 4;

endpackage
