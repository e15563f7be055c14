// ============================================================================
// kcbf_pkg.sv  Sizing parameters of the core
// ============================================================================

package kcbf_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int NUM_LANES    = 2;
  localparam int NUM_SLOTS    = 32;
  localparam int NUM_BUNCHES  = 176;
  localparam int NUM_GROUPS   = (NUM_SLOTS + NUM_LANES - 1) / NUM_LANES;

  // Shortest multiple of 8 turns that leaves 20% of the interval free
  localparam logic [15:0] CAPTURE_INTERVAL_RESET =
    (NUM_LANES == 2) ? 16'd320 :
    (NUM_LANES == 3) ? 16'd224 :
    (NUM_LANES == 4) ? 16'd160 :
                       16'd144;

endpackage
