// Sizes and schedule constants shared by the Olifants-RBF units.
package olifants_pkg;

  // SIZING
  localparam int TAPS = 2;                      // interpolator taps, 2 to 6; set at the first synthesis

  // CHANNELS AND SAMPLES
  localparam int CHANNELS     = 8;
  localparam int SAMPLE_BITS  = 12;
  localparam int BUFFER_WORDS = 512;
  localparam int BUFFER_ADDR  = 9;
  localparam int COUNT_BITS   = 12;             // output samples of one firing

  // LAW WORD
  localparam int LAW_BITS     = 64;
  localparam int LAW_ADDR     = 10;             // {line[7:0], element[1:0]}
  localparam int TAU_BITS     = 13;             // 9.4 samples
  localparam int PRESET_BITS  = 20;
  localparam int DECISION_BITS = 22;
  localparam int INCREMENT_BITS = 21;
  localparam int WEIGHT_BITS  = 11;             // 1.10
  localparam int TAU_MIN      = 32;
  localparam int TAU_MAX      = 16 * (BUFFER_WORDS - TAPS) + 15;

  // DATAPATH WIDTHS
  localparam int COEFF_BITS   = 12;
  localparam int INTERP_BITS  = 13;
  localparam int APOD_BITS    = 16;
  localparam int SUM_BITS     = 16;

endpackage
