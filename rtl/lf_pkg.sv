package lf_pkg;

  localparam int LANES = 4;

  // parallel correlator lags, 2 to 8, and a divisor of 64
  localparam int LAGS = 4;

  localparam int IDX_W = 11;
  localparam int DELAY_MIN = 33;
  localparam int DELAY_MAX = 2014;

  localparam int SEARCH_LAGS = 64;
  localparam int LAG_FIRST = -32;

endpackage
