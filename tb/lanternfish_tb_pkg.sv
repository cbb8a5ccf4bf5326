package lanternfish_tb_pkg;

  localparam real PI = 3.14159265358979323846;
  localparam real SYMBOL_NS = 500.0;
  localparam int LANES = 4;

  // global registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_VERSION = 7'h01;
  localparam logic [6:0] REG_REF_LANE = 7'h02;
  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_ALERT = 7'h04;
  localparam logic [6:0] REG_ALERT_MASK = 7'h05;
  localparam logic [6:0] REG_MBIST_CTRL = 7'h06;
  localparam logic [6:0] REG_MBIST_STATUS = 7'h07;
  localparam logic [6:0] REG_CORR_CTRL = 7'h08;
  localparam logic [6:0] REG_CORR_THRESH = 7'h09;
  localparam logic [6:0] REG_CORR_STATUS = 7'h0A;
  localparam logic [6:0] REG_CAR_GAIN = 7'h0B;
  localparam logic [6:0] REG_OUT_SHIFT = 7'h0C;
  localparam logic [6:0] REG_LOCK_THRESH = 7'h0D;
  localparam logic [6:0] REG_CAR_FREQ = 7'h0E;

  // revision 2 and its ALERT bit
  localparam logic [7:0] REVISION = 8'd2;
  localparam logic [15:0] LOCK_LOST = 16'h0020;

  // lane register offsets
  localparam logic [6:0] LANE_CTRL = 7'h0;
  localparam logic [6:0] SUB_FREQ_LO = 7'h1;
  localparam logic [6:0] SUB_FREQ_HI = 7'h2;
  localparam logic [6:0] SYM_FREQ_LO = 7'h3;
  localparam logic [6:0] SYM_FREQ_HI = 7'h4;
  localparam logic [6:0] SUB_GAIN = 7'h5;
  localparam logic [6:0] SYM_GAIN = 7'h6;
  localparam logic [6:0] DUMP_SHIFT = 7'h7;
  localparam logic [6:0] DELAY = 7'h8;
  localparam logic [6:0] WEIGHT = 7'h9;
  localparam logic [6:0] TRIM = 7'hA;
  localparam logic [6:0] PHASE = 7'hB;
  localparam logic [6:0] LANE_STATUS = 7'hC;
  localparam logic [6:0] SYM_ADJ = 7'hD;
  localparam logic [6:0] SUB_ADJ = 7'hE;

  function automatic logic [6:0] lane_reg(int lane, logic [6:0] offset);
    return 7'((lane + 1) * 16) + offset;
  endfunction

  // source settings, one entry per lane, read by lane_source on every sample
  bit lane_running[LANES];
  real lane_period_ns[LANES];
  real lane_amplitude[LANES];
  real lane_noise[LANES];
  real lane_phase_deg[LANES];
  int lane_delay[LANES];
  real lane_timing[LANES];
  bit lane_extra_byte[LANES];
  int lane_pause_periods[LANES];
  bit lane_fixed[LANES];
  bit lane_random[LANES];
  logic [7:0] lane_pin_byte[LANES];
  logic [7:0] lane_fixed_i[LANES];
  logic [7:0] lane_fixed_q[LANES];
  real signal_origin_ns = 0.0;
  real carrier_offset_hz = 0.0;
  real rate_offset_ppm = 0.0;
  int unsigned data_seed = 32'h1F3D_5A71;
  int symbol_period = 0;

  // transmitted BPSK symbol m, +1 or -1, from a hash so that any index can be read;
  // a symbol_period of 2048 repeats the data once per deskew buffer turn
  function automatic int symbol_value(int index);
    logic [63:0] hash;
    if (symbol_period > 0) index = ((index % symbol_period) + symbol_period) % symbol_period;
    hash = {32'(index), 32'(index)} ^ ({32'h0, data_seed} * 64'h9E37_79B9_7F4A_7C15);
    hash = hash ^ (hash >> 33);
    hash = hash * 64'hFF51_AFD7_ED55_8CCD;
    hash = hash ^ (hash >> 33);
    hash = hash * 64'hC4CE_B9FE_1A85_EC53;
    hash = hash ^ (hash >> 33);
    return hash[0] ? 1 : -1;
  endfunction

endpackage
