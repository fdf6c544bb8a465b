package eqc_pkg;

  // block size
  localparam int FFT_BINS = 64;
  localparam int HALF_BINS = FFT_BINS / 2;
  localparam int POS_BITS = $clog2(HALF_BINS);
  localparam int APERTURES = 8;

  // sample and spectrum formats
  localparam int SAMPLE_BITS = 8;
  localparam int SPECTRUM_BITS = 16;
  localparam int WEIGHT_BITS = 23;
  localparam int WEIGHT_MULT_BITS = 18;
  localparam int LEG_BITS = 14;
  localparam int SUM_BITS = 17;
  localparam int ERROR_BITS = 14;
  localparam int SOFT_BITS = 8;
  localparam int TWIDDLE_BITS = 16;
  localparam int TWIDDLE_FRAC = 14;

  // interface schedule, in core cycles
  localparam int SAMPLE0_EDGE = 9;
  localparam int LEG_LATENCY = 64;
  localparam int WEIGHT_READ_LATENCY = 56;
  localparam int ERROR_LATENCY = 188;
  localparam int UPDATE_BLOCK_LAG = 4;
  localparam int SYM_LATENCY = 120;

  // adaptation
  localparam int MU_MIN = 2;
  localparam int DECISION_LEVEL = 64;
  localparam int FADE_CYCLES = 96;

endpackage
