// Sizes and reset values shared by the tile and the top.
package mlse_pkg;

  localparam int NUM_TAPS = 8;
  localparam int NUM_TILES = 16;
  localparam int WORD_SAMPLES = 64;
  localparam int TILE_POSITIONS = 4;
  localparam int WINDOW = NUM_TAPS + TILE_POSITIONS - 1;

  // SAMPLE AND METRIC WIDTHS
  localparam int SAMPLE_BITS = 7;
  localparam int TAP_BITS = 7;
  localparam int ALPHA_BITS = 6;
  localparam int EQ_BITS = 8;
  localparam int BM_BITS = 7;
  localparam int PM_BITS = 9;
  localparam int STAT_BITS = 4;
  localparam int ERR_BITS = 3;

  // ACCUMULATORS
  localparam int ACC_FRACTION = 10;
  localparam int TAP_ACC_BITS = TAP_BITS + ACC_FRACTION;
  localparam int ALPHA_ACC_BITS = ALPHA_BITS + ACC_FRACTION;
  localparam int COUNT_BITS = 32;

  // FILL THRESHOLDS
  localparam int FILL_BITS = 5;
  localparam int FILL_WRAP_EQ = 5;
  localparam int FILL_TAPS = 8;
  localparam int FILL_OUTPUT = 21;
  localparam int FILL_ALPHA = 22;

  // RESET VALUES
  localparam int INIT_MAIN_TAP = 1;
  localparam logic signed [TAP_BITS-1:0] INIT_MAIN_VALUE = 7'sd48;
  localparam logic [ALPHA_BITS-1:0] INIT_ALPHA = 6'd16;
  localparam logic [3:0] INIT_MU_TAP = 4'd9;
  localparam logic [3:0] INIT_MU_ALPHA = 4'd8;

endpackage
