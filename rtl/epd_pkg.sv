// ---------------------------------------------------------------------------
// epd_pkg.sv  Shared parameters and constants of the detector
// ---------------------------------------------------------------------------

package epd_pkg;

  // Array size
  parameter int LANES         = 3;
  parameter int RECIP_LATENCY = 5;

  // Frame geometry
  parameter int LAYERS        = 8;
  parameter int SLOTS         = 8;
  parameter int ITERATIONS    = 3;
  parameter int GRAM_ENTRIES  = 36;
  parameter int GRAM_WORDS    = 32;
  parameter int MESSAGE_BEATS = 14;
  parameter int LLR_ENTRIES   = 32;

  // Framing and numeric limits
  parameter int          FRAME_IDLE_CYCLES = 1024;
  parameter logic [31:0] N0_FLOOR          = 32'd2048;
  parameter logic [7:0]  BETA_RESET        = 8'd64;
  parameter logic [15:0] MODULATION_RESET  = 16'd0;

  // Widths
  parameter int TAG_WIDTH        = 16;
  parameter int N0_WIDTH         = 32;
  parameter int MODULATION_WIDTH = 2 * LAYERS;
  parameter int BETA_WIDTH       = 8;
  parameter int WORD_WIDTH       = 64;
  parameter int VALUE_WIDTH      = 18;

  // Modulation codes
  parameter logic [1:0] MOD_QPSK  = 2'd0;
  parameter logic [1:0] MOD_QAM16 = 2'd1;
  parameter logic [1:0] MOD_QAM64 = 2'd2;

endpackage
