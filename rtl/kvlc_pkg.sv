// Sizes shared by every unit of the coder.
package kvlc_pkg;

  localparam int LANES = 4;
  localparam int LANE_BITS = 2;

  localparam int BEATS_PER_SLICE = 256;
  localparam int RING_WORDS = 256;
  localparam int END_FIFO_DEPTH = 4;

endpackage
