package lf_pkg;

  localparam int LANES = 4;

  // parallel correlator lags, 2 to 8, and a divisor of 64
  localparam int LAGS = 2;

  localparam int IDX_W = 11;
  localparam int DELAY_MIN = 33;
  localparam int DELAY_MAX = 2014;

  // chain group of each unit; units are clocked whole, so the groups are
  // balanced by flip-flop count rather than by lane
  localparam int DEMOD_GROUP [4] = '{0, 1, 2, 3};
  localparam int LANE_PORT_GROUP [4] = '{3, 1, 2, 3};
  localparam int DESKEW_GROUP [4] = '{3, 1, 2, 3};
  localparam int LAG_GROUP [8] = '{1, 2, 3, 0, 1, 2, 3, 0};
  localparam int CORRELATOR_GROUP = 0;
  localparam int COMBINER_GROUP = 3;
  localparam int CARRIER_GROUP = 2;
  localparam int OUT_PORT_GROUP = 2;
  localparam int SPI_GROUP = 2;
  localparam int REGFILE_GROUP = 1;
  localparam int MBIST_GROUP = 2;

  localparam int SEARCH_LAGS = 64;
  localparam int LAG_FIRST = -32;

endpackage
