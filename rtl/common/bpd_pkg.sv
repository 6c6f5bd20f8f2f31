// Sizes used by the partition, the top and their benches.
package bpd_pkg;

  localparam int NUM_BINS = 4;               // frequency bins, 4, 8 or 16
  localparam int LANES = NUM_BINS / 4;       // bins per detection beat
  localparam int SEG_LEN = 32 / NUM_BINS;    // UW symbols per segment
  localparam int LOG_BINS = (NUM_BINS >= 16) ? 4 : (NUM_BINS >= 8) ? 3 : 2;

endpackage
