// ---------------------------------------------------------------------------
// ctb_pkg.sv : Perovskite-CTB sizes and coding constants
// ---------------------------------------------------------------------------
package ctb_pkg;

  // Sizing
  localparam int LANES_PER_SENSOR = 2;
  localparam int SENSORS          = 2;
  localparam int LANES            = SENSORS * LANES_PER_SENSOR;
  localparam int PIXEL_BITS       = 12;
  localparam int MAX_WIDTH        = 3840;
  localparam int WORD_BITS        = 64;

  // Coding
  localparam int CONTEXTS         = 172;
  localparam int GRADIENT_T1      = 18;
  localparam int GRADIENT_T2      = 67;
  localparam int A_BITS           = 18;
  localparam int N_BITS           = 7;
  localparam int A_INIT           = 64;
  localparam int N_INIT           = 1;
  localparam int N_RESET          = 64;
  localparam int CODE_LIMIT       = 24;
  localparam int ESCAPE_ZEROS     = 11;
  localparam int ACCUMULATOR_BITS = 88;

  // Framing
  localparam int FRAME_WORDS_MAX  = 182;
  localparam int PRECLOSE_PAIRS   = 205;
  localparam int HEADER_BEATS     = 7;

endpackage
