package cpt_pkg;

  // dump geometry
  localparam int CHANNELS = 32;
  localparam int LAGS = 48;
  localparam int LANES = 4;
  localparam int BEATS = LAGS / LANES;

endpackage
