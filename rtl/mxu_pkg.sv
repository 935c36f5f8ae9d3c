// Sizes and field positions shared by the top and the tile.
package mxu_pkg;

  // DOT DEPTH
  localparam int DOT_DEPTH = 2;

  // ARRAY
  localparam int ROWS = 8;
  localparam int COLS = 8;
  localparam int PASSES = 4;
  localparam int BEATS = 32;
  localparam int PRODUCT_CYCLES = 128 / DOT_DEPTH;
  localparam int KSTEPS = 8;
  localparam int LANE_BITS = 32;
  localparam int SUM_BITS = 67;
  localparam int SCAN_CHAINS = 21;
  localparam int TILE_CHAINS = 4;

  // INSTRUCTION WORD
  localparam int INSTR_A_FORMAT = 0;
  localparam int INSTR_B_FORMAT = 1;
  localparam int INSTR_BCAST_SIZE = 2;
  localparam int INSTR_BCAST_BLOCK = 4;
  localparam int INSTR_B_PATTERN = 7;

  // A CONTROL BITS
  localparam int A_VALID = 0;
  localparam int A_FLUSH = 1;
  localparam int A_FIRST = 2;
  localparam int A_LAST = 3;
  localparam int A_PASS = 4;
  localparam int A_A_FORMAT = 6;
  localparam int A_B_FORMAT = 7;
  localparam int A_CTRL_BITS = 8;

  // B AND D CONTROL BITS
  localparam int B_VALID = 0;
  localparam int B_FLUSH = 1;
  localparam int B_CTRL_BITS = 2;
  localparam int D_VALID = 0;
  localparam int D_FLUSH = 1;
  localparam int D_CTRL_BITS = 2;

  // C CONTROL BITS
  localparam int C_VALID = 0;
  localparam int C_FLUSH = 1;
  localparam int C_ROW = 2;
  localparam int C_PASS = 5;
  localparam int C_CTRL_BITS = 7;

  // RESET FLUSH
  localparam int FLUSH_CYCLES = 16;

  // RING
  localparam logic [15:0] RING_ID = 16'h4D58;
  localparam logic [15:0] CONFIG_RESET = 16'h0003;

  // PRODUCT TIMING
  localparam int BEAT_SPACING = PRODUCT_CYCLES / BEATS;

  // CONFIG REGISTER
  localparam int CONFIG_BCAST_ENABLE = 0;
  localparam int CONFIG_PERMUTE_ENABLE = 1;
  localparam int CONFIG_FORMAT_OVERRIDE = 2;
  localparam int CONFIG_A_FORMAT = 3;
  localparam int CONFIG_B_FORMAT = 4;
  localparam int CONFIG_BITS = 5;

endpackage
