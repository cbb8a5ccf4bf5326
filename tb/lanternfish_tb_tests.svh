// four lanes at 2 Msym/s with the correlator searching continuously
task automatic test_sustained();
  real window_start;
  real window_end;
  int lost;
  int offset;
  int first;
  int last;
  real cycles_per_symbol;
  logic [15:0] status;
  int samples;
  real carrier_total;
  real sub_total[LANES];
  real sym_total[LANES];

  // doppler on the symbols and subcarrier, and a carrier offset, so that every frequency term works;
  // lane 2 is the reference, so that the search moves lane 0 too
  rate_offset_ppm = 20.0;
  carrier_offset_hz = 2000.0;
  bring_up(40.0, 12.0, 53, 58, 49, 55);
  reg_write(REG_REF_LANE, 16'h0002);
  wait_qualified(4'hF, 200);
  run_search(4, 1'b1);
  for (int g = 0; g < LANES; g++) begin
    real degrees;
    int pairing;
    if (g != 2) begin
      expect_trim(g, 0, 0, 1'b1);
      read_phase(g, degrees);
      match_pairing(g, 2, degrees, 8.0, pairing);
    end
  end

  // LOCK holds over the window, so LOCK_LOST must stay clear with status_alert enabled for it
  reg_write(REG_ALERT, 16'h003F);
  reg_write(REG_ALERT_MASK, 16'h003F);

  // the loop frequency terms wander by several steps from one read to the next, so their
  // means over the window are checked
  window_start = $realtime + 4.0 * SYMBOL_NS;
  window_end = window_start + 600.0 * SYMBOL_NS;
  wait_symbols(4);
  lock_watch = 1'b1;
  samples = 0;
  carrier_total = 0.0;
  sub_total = '{0.0, 0.0, 0.0, 0.0};
  sym_total = '{0.0, 0.0, 0.0, 0.0};
  while ($realtime < window_end - 40.0 * SYMBOL_NS) begin
    reg_read(REG_STATUS, status);
    if (status[7:4] != 4'hF || !status[12] || !status[15])
      fail($sformatf("STATUS 0x%04h during the steady window", status));
    reg_read(REG_CAR_FREQ, status);
    carrier_total += real'($signed(status));
    for (int g = 0; g < LANES; g++) begin
      lane_read(g, SUB_ADJ, status);
      sub_total[g] += real'($signed(status));
      lane_read(g, SYM_ADJ, status);
      sym_total[g] += real'($signed(status));
    end
    samples++;
    wait_symbols(10);
  end
  #(window_end - $realtime);
  lock_watch = 1'b0;
  if (lock_low_edges != 0) fail($sformatf("status_lock low for %0d cycles of the window", lock_low_edges));
  if (alert_high_edges != 0) fail($sformatf("status_alert high for %0d cycles of the window", alert_high_edges));
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after the steady window");

  // 2 kHz is one thousandth of a turn per symbol, 65.5 in the upper half of the frequency term
  note($sformatf("CAR_FREQ %0.1f on average over %0d reads", carrier_total / real'(samples), samples));
  if (carrier_total / real'(samples) < 56.0 || carrier_total / real'(samples) > 75.0)
    fail($sformatf("CAR_FREQ %0.1f on average with a 2 kHz carrier offset", carrier_total / real'(samples)));

  // 20 ppm leaves both lane frequency terms below one step of their upper halves
  for (int g = 0; g < LANES; g++) begin
    real sub_mean;
    real sym_mean;
    sub_mean = sub_total[g] / real'(samples);
    sym_mean = sym_total[g] / real'(samples);
    if (sub_mean < -1.0 || sub_mean > 1.0 || sym_mean < -1.0 || sym_mean > 1.0)
      fail($sformatf("lane %0d SUB_ADJ %0.1f SYM_ADJ %0.1f on average at 20 ppm", g, sub_mean, sym_mean));
  end

  check_stream("steady window", window_start, window_end, 2, lost, offset);
  check_level("steady window", window_start, window_end, mean_level(window_start, window_end) / 4.0, 3.3, 4.7);
  first = output_at(window_start);
  last = output_at(window_end) - 1;
  cycles_per_symbol = cycles_per_output(first, last);
  $display("FIGURE symbol_cycles %0.3f", cycles_per_symbol);
  $display("FIGURE symbols_lost %0d", lost);
  if (cycles_per_symbol > 50.1 || cycles_per_symbol < 49.8)
    fail($sformatf("%0.3f cycles per symbol", cycles_per_symbol));
  if (out_clk_edges < (cycle * 99) / 100) fail("out_clk does not follow clk");
endtask

// a lane five symbols early at the search's operating point, found against the three aligned lanes
task automatic test_search();
  real es_n0_db;
  int dwell_log2;
  logic [15:0] threshold;
  int noise_seed;
  real per_sample;
  real amplitude;
  real noise;
  real started;
  real found;
  real kept;
  real rate_before;
  real rate_after;
  real snr_before;
  real snr_after;
  real degrees;
  int pairing;
  logic [15:0] held_phase[LANES];

  // the search's operating point, which plusargs can move; the input is held at 32 LSB rms per
  // component as in the reference model, so that CORR_THRESH compares the same M in both
  es_n0_db = -3.0;
  dwell_log2 = 8;
  threshold = 16'h01C0;
  noise_seed = 0;
  void'($value$plusargs("search_es_n0=%f", es_n0_db));
  void'($value$plusargs("search_dwell_log2=%d", dwell_log2));
  void'($value$plusargs("search_thresh=%h", threshold));
  void'($value$plusargs("noise_seed=%d", noise_seed));
  per_sample = (10.0 ** (es_n0_db / 10.0)) / 25.0;
  noise = 32.0 / $sqrt(1.0 + per_sample);
  amplitude = $sqrt(2.0 * per_sample) * noise;

  // the lanes acquire quietly on wide loop gains
  bring_up(amplitude, 2.0, 50, 44, 57, 47);
  for (int g = 0; g < LANES; g++) begin
    lane_write(g, SUB_GAIN, 16'h0010);
    lane_write(g, SYM_GAIN, 16'h0011);
  end
  reg_write(REG_OUT_SHIFT, 16'h0002);
  lane_write(2, WEIGHT, 16'h0000);
  lane_write(2, DELAY, 16'(true_delay[2] - 5));
  wait_qualified(4'b1011, 200);
  run_search(4);
  expect_trim(1, 0, 0, 1'b1);
  expect_trim(3, 0, 0, 1'b1);

  // full noise, narrow loops, and lane 2 joins the sum five symbols off
  for (int g = 0; g < LANES; g++) begin
    lane_noise[g] = noise;
    lane_write(g, SUB_GAIN, 16'h000C);
    lane_write(g, SYM_GAIN, 16'h000D);
  end
  reg_write(REG_CORR_THRESH, threshold);
  note($sformatf("per-antenna SNR %0.2f dB, DWELL_LOG2 %0d, CORR_THRESH 0x%04h, noise seed %0d",
                 10.0 * $log10(12.5 * amplitude * amplitude / (noise * noise)), dwell_log2, threshold, noise_seed));
  lane_write(2, WEIGHT, 16'h0040);
  wait_qualified(4'hF, 20);
  started = $realtime;
  run_search(dwell_log2);
  found = $realtime;
  expect_trim(2, 5, 5, 1'b1);
  expect_trim(1, 0, 0, 1'b1);
  expect_trim(3, 0, 0, 1'b1);
  read_phase(2, degrees);
  match_pairing(2, 0, degrees, 30.0, pairing);

  // PHASE keeps the angles of the last accepted search while the next one runs
  start_search(dwell_log2);
  wait_symbols(300);
  for (int g = 1; g < LANES; g++) lane_read(g, PHASE, held_phase[g]);
  if (real'(held_phase[2]) * 360.0 / 65536.0 != degrees)
    fail($sformatf("lane 2 PHASE 0x%04h early in the second search, %0.1f deg after the first", held_phase[2], degrees));
  wait_symbols(real'(((64 / lags) << dwell_log2) * 5 / 8 - 300));
  for (int g = 1; g < LANES; g++) begin
    logic [15:0] value;
    lane_read(g, PHASE, value);
    if (value != held_phase[g])
      fail($sformatf("lane %0d PHASE moved from 0x%04h to 0x%04h inside a search", g, held_phase[g], value));
  end
  finish_search();
  kept = $realtime;
  expect_trim(2, 5, 0, 1'b1);
  expect_trim(1, 0, 0, 1'b1);
  expect_trim(3, 0, 0, 1'b1);

  // ideal coherent combining of four lanes gives 4.0 dB, and 3 dB of loss is allowed
  output_quality(started, found, 0, rate_before, snr_before);
  output_quality(found + 4.0 * SYMBOL_NS, kept, 0, rate_after, snr_after);
  note($sformatf("soft-symbol SNR %0.2f dB and bit error rate %0.3f with lane 2 off, %0.2f dB and %0.3f with it found",
                 snr_before, rate_before, snr_after, rate_after));
  if (snr_after < 1.0 || snr_after < snr_before + 1.5)
    fail($sformatf("soft-symbol SNR %0.2f dB with four aligned lanes, %0.2f dB before", snr_after, snr_before));
endtask

// two lanes, lane 1 five symbols late against reference lane 3, and only lane 1 may move;
// the symbols run 1000 ppm fast so that the lane frequency terms can be read
task automatic test_two_lanes();
  logic [15:0] status;
  logic [15:0] value;
  int searches;
  real degrees;
  int pairing;
  real start;
  real unit;
  real level;
  int sub_step;
  int sym_step;

  // lane 1 carries its signal in I alone and lane 3 in Q alone, so that each loop must
  // track 1000 ppm on the real and on the imaginary products of its detectors; the noise
  // is low because at 16 LSB rms SYM_ADJ wanders by two steps either way for tens of symbols
  rate_offset_ppm = 1000.0;
  sources_on(40.0, 4.0);
  lane_phase_deg[1] = 0.0;
  lane_phase_deg[3] = 90.0;
  place_lane(0, 40);
  place_lane(1, 235);
  place_lane(2, 40);
  place_lane(3, 33);
  first_reset();
  read_lags();
  lane_write(0, LANE_CTRL, 16'h0001);
  lane_write(2, LANE_CTRL, 16'h0001);
  reg_write(REG_REF_LANE, 16'h0003);
  lane_write(1, DELAY, 16'd240);
  lane_write(3, DELAY, 16'd33);
  expect_reg(REG_STATUS, 16'h0005, 16'h000F, "lanes 0 and 2 in reset");

  // a search with only the reference qualified runs and moves nothing; a second START is ignored
  wait_qualified(4'b1000, 150);
  reg_read(REG_CORR_STATUS, status);
  searches = status[15:8];
  reg_write(REG_CORR_CTRL, 16'h0021);
  wait_symbols(8);
  reg_read(REG_CORR_STATUS, status);
  if (!status[0]) fail("search not busy after START");
  reg_write(REG_CORR_CTRL, 16'h0021);
  wait_symbols(real'(64 / lags) * 4.0 + 8.0);
  reg_read(REG_CORR_STATUS, status);
  if (status[0] || status[15:8] != 8'(searches + 1))
    fail($sformatf("CORR_STATUS 0x%04h after one search from count %0d", status, searches));
  wait_symbols(12);
  reg_read(REG_CORR_STATUS, status);
  if (status[0] || status[15:8] != 8'(searches + 1)) fail("START written while busy was not ignored");
  expect_trim(1, 0, 0, 1'b0);
  lane_read(3, TRIM, value);
  if (value != 0) fail("reference lane TRIM moved");
  expect_reg(REG_STATUS, 16'h0880, 16'h0FF0, "only the reference qualified and aligned");

  wait_qualified(4'b1010, 300);
  run_search(4);
  expect_trim(1, -5, -5, 1'b1);
  lane_read(3, TRIM, value);
  if (value != 0) fail("reference lane TRIM moved in the first search");
  read_phase(1, degrees);
  match_pairing(1, 3, degrees, 8.0, pairing);
  start = $realtime + 4.0 * SYMBOL_NS;

  run_search(4);
  expect_trim(1, -5, 0, 1'b1);
  lane_read(3, TRIM, value);
  if (value != 0) fail("reference lane TRIM moved in the second search");
  expect_reg(REG_STATUS, 16'h1AA5, 16'h1FFF, "two lanes qualified, aligned and locked");
  if (status_lock !== 1'b1) fail("status_lock low with LOCK set");
  stream_ok("two aligned lanes", start, $realtime, 3);
  unit = mean_level(start, $realtime) / 2.0;
  check_level("two aligned lanes", start, $realtime, unit, 1.3, 2.7);

  // frequency terms at 1000 ppm: 5.2 and 2.6 steps of their upper halves
  for (int g = 1; g < LANES; g += 2) begin
    real sub_mean;
    real sym_mean;
    mean_adjust(g, sub_mean, sym_mean);
    if (sub_mean < 3.0 || sub_mean > 7.0 || sym_mean < 1.0 || sym_mean > 4.0)
      fail($sformatf("lane %0d SUB_ADJ %0.1f SYM_ADJ %0.1f on average at 1000 ppm", g, sub_mean, sym_mean));
  end

  // lane 1 given the true steps: the low halves wait for the high halves, which clear the terms;
  // a cleared term that had wandered off its mean is a small frequency step, and the loops
  // take some 150 symbols to settle from it
  sub_step = $rtoi(343597383.68 * 1.001 + 0.5);
  sym_step = $rtoi(171798691.84 * 1.001 + 0.5);
  lane_write(1, SUB_FREQ_LO, sub_step[15:0]);
  lane_write(1, SYM_FREQ_LO, sym_step[15:0]);
  lane_read(1, SUB_ADJ, value);
  if ($signed(value) < 3) fail($sformatf("SUB_ADJ %0d after a write of SUB_FREQ_LO alone", $signed(value)));
  lane_write(1, SUB_FREQ_HI, sub_step[31:16]);
  lane_write(1, SYM_FREQ_HI, sym_step[31:16]);
  wait_symbols(150);
  expect_reg(lane_reg(1, SUB_FREQ_LO), sub_step[15:0], 16'hFFFF, "SUB_FREQ_LO");
  expect_reg(lane_reg(1, SUB_FREQ_HI), sub_step[31:16], 16'hFFFF, "SUB_FREQ_HI");
  expect_reg(lane_reg(1, SYM_FREQ_HI), sym_step[31:16], 16'hFFFF, "SYM_FREQ_HI");
  for (int g = 1; g < LANES; g += 2) begin
    real sub_mean;
    real sym_mean;
    mean_adjust(g, sub_mean, sym_mean);
    if (g == 1 && (sub_mean < -1.0 || sub_mean > 1.0 || sym_mean < -1.0 || sym_mean > 1.0))
      fail($sformatf("lane 1 SUB_ADJ %0.1f SYM_ADJ %0.1f on average with the true steps", sub_mean, sym_mean));
    if (g == 3 && (sub_mean < 3.0 || sym_mean < 1.0))
      fail($sformatf("lane 3 SUB_ADJ %0.1f SYM_ADJ %0.1f on average after lane 1's writes", sub_mean, sym_mean));
  end
  start = $realtime;
  wait_symbols(20);
  stream_ok("after the step writes", start - 60.0 * SYMBOL_NS, $realtime, 3);

  // LOCK against LOCK_THRESH at twice and half the mean |Re u|, from out_data at OUT_SHIFT 5;
  // its fall sets LOCK_LOST, which reaches status_alert only through ALERT_MASK bit 5
  level = (mean_level(start, $realtime) + 0.5) * 32.0;
  reg_write(REG_ALERT, LOCK_LOST);
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT cleared with LOCK set");
  reg_write(REG_LOCK_THRESH, 16'($rtoi(2.0 * level)));
  wait_symbols(140);
  expect_reg(REG_STATUS, 16'h0000, 16'h1000, "LOCK with LOCK_THRESH at twice the signal");
  if (status_lock !== 1'b0) fail("status_lock high with LOCK_THRESH above the signal");
  expect_reg(REG_ALERT, LOCK_LOST, 16'hFFFF, "LOCK_LOST after LOCK fell");
  if (status_alert !== 1'b0) fail("status_alert high with LOCK_LOST and ALERT_MASK at its reset value");
  reg_write(REG_ALERT_MASK, 16'h003F);
  #(200.0);
  if (status_alert !== 1'b1) fail("status_alert low with LOCK_LOST set and enabled");
  reg_write(REG_LOCK_THRESH, 16'($rtoi(0.5 * level)));
  wait_symbols(140);
  expect_reg(REG_STATUS, 16'h1000, 16'h1000, "LOCK with LOCK_THRESH at half the signal");
  if (status_lock !== 1'b1) fail("status_lock low with LOCK_THRESH below the signal");

  // sticky until written with 1, and masked again by ALERT_MASK bit 5
  expect_reg(REG_ALERT, LOCK_LOST, 16'hFFFF, "LOCK_LOST after LOCK returned");
  if (status_alert !== 1'b1) fail("status_alert low with LOCK_LOST still set");
  reg_write(REG_ALERT_MASK, 16'h001F);
  #(200.0);
  if (status_alert !== 1'b0) fail("status_alert high with LOCK_LOST masked again");
  reg_write(REG_ALERT, 16'hFFDF);
  expect_reg(REG_ALERT, LOCK_LOST, 16'hFFFF, "LOCK_LOST after writing 1 to every other bit");
  reg_write(REG_ALERT_MASK, 16'h003F);
  reg_write(REG_ALERT, LOCK_LOST);
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after clearing LOCK_LOST");
  #(200.0);
  if (status_alert !== 1'b0) fail("status_alert high after clearing LOCK_LOST");
  expect_reg(REG_VERSION, {REVISION, 8'(lags)}, 16'hFFFF, "VERSION");

  // out_data saturates at OUT_SHIFT 0
  reg_write(REG_OUT_SHIFT, 16'h0000);
  start = $realtime + 2.0 * SYMBOL_NS;
  wait_symbols(20);
  for (int j = output_at(start); j < output_at($realtime); j++)
    if (out_value[j] != 127 && out_value[j] != -128)
      fail($sformatf("out_data %0d at OUT_SHIFT 0 with the sum far above 127", out_value[j]));
  stream_ok("saturated output", start, $realtime, 3);
endtask

// rst_n, a lane reset and the reference lane's reset, each in mid-traffic
task automatic test_resets();
  real unit;
  real start;
  real reset_at;
  real released;
  real qualified;
  logic [15:0] value;
  logic [15:0] status;

  bring_up(40.0, 8.0, 53, 58, 49, 55);
  reg_write(REG_OUT_SHIFT, 16'h0004);
  wait_qualified(4'hF, 200);
  run_search(4);
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(64);
  stream_ok("four lanes", start, $realtime, 0);
  unit = mean_level(start, $realtime) / 4.0;
  check_level("four lanes", start, $realtime, unit, 3.5, 4.5);

  // lane 2
  reset_at = $realtime;
  lane_write(2, LANE_CTRL, 16'h0001);
  lane_read(2, LANE_STATUS, value);
  if (value[2:0] != 3'b001) fail($sformatf("LANE_STATUS 0x%04h of a lane in reset", value));
  wait_symbols(20);
  lane_write(2, LANE_CTRL, 16'h0000);
  lane_write(2, WEIGHT, 16'h0041);
  lane_read(2, WEIGHT, value);
  if (value != 16'h0041) fail("write in the first frame after the lane reset lost");
  released = $realtime;
  do begin
    reg_read(REG_STATUS, status);
    wait_symbols(2);
  end while (!status[6] && $realtime < released + 200.0 * SYMBOL_NS);
  qualified = $realtime;

  // three lanes' worth in every soft symbol; a stale lane 2 word in the sum would give two or four
  check_level("lane 2 in reset and requalifying", reset_at + 3.0 * SYMBOL_NS, qualified - 8.0 * SYMBOL_NS,
              unit, 2.5, 3.5);
  wait_symbols(10);
  stream_ok("lane 2 reset", reset_at - 20.0 * SYMBOL_NS, $realtime, 0);
  check_spacing("lane 2 reset", reset_at, $realtime, 60);
  run_search(4);
  lane_read(2, TRIM, value);
  lane_read(2, LANE_STATUS, status);
  if (!status[2] || trim_value(value) < -1 || trim_value(value) > 1)
    fail($sformatf("lane 2 TRIM %0d, LANE_STATUS 0x%04h after rejoining", trim_value(value), status));
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(40);
  check_level("lane 2 rejoined", start, $realtime, unit, 3.0, 4.6);

  // reference lane 0; lane 1 takes over the strobe
  reset_at = $realtime;
  lane_write(0, LANE_CTRL, 16'h0001);
  expect_reg(REG_STATUS, 16'h00E1, 16'h00FF, "reference lane in reset");
  wait_symbols(30);
  stream_ok("before the reference lane reset", reset_at - 40.0 * SYMBOL_NS, reset_at, 0);
  stream_ok("reference lane in reset", reset_at + 3.0 * SYMBOL_NS, $realtime, 1);
  check_spacing("reference lane reset", reset_at - 4.0 * SYMBOL_NS, $realtime, 99);
  check_level("reference lane in reset", reset_at + 3.0 * SYMBOL_NS, $realtime, unit, 2.5, 3.5);
  lane_write(0, LANE_CTRL, 16'h0000);
  expect_reg(lane_reg(0, LANE_CTRL), 16'h0000, 16'hFFFF, "first frame after the reference lane reset");
  released = $realtime;
  do begin
    reg_read(REG_STATUS, status);
    wait_symbols(2);
  end while (!status[4] && $realtime < released + 200.0 * SYMBOL_NS);
  qualified = $realtime;
  check_level("reference lane requalifying", released + 3.0 * SYMBOL_NS, qualified - 8.0 * SYMBOL_NS,
              unit, 2.5, 3.5);
  stream_ok("reference lane requalifying", released + 3.0 * SYMBOL_NS, qualified - 8.0 * SYMBOL_NS, 0);

  // after a search the four lanes add up again
  run_search(4);
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(40);
  stream_ok("reference lane rejoined", start, $realtime, 0);
  check_level("reference lane rejoined", start, $realtime, unit, 3.0, 4.6);

  // rst_n, with a write in the first frame after it; LOCK was set, and rst_n clears ALERT and
  // the lock history, so LOCK_LOST stays clear
  if (status_lock !== 1'b1) fail("status_lock low before rst_n with four lanes combined");
  reg_write(REG_ALERT_MASK, 16'h003F);
  chip_reset(400.0);
  released = $realtime;
  out_silent = 1'b1;
  silent_reason = "no lane can be qualified after rst_n";
  #(40.0);
  lane_write(0, DELAY, 16'(true_delay[0]));
  reg_write(REG_OUT_SHIFT, 16'h0004);
  expect_reg(lane_reg(0, DELAY), 16'(true_delay[0]), 16'hFFFF, "write in the first frame after rst_n");
  expect_reg(lane_reg(1, DELAY), 16'h0400, 16'hFFFF, "DELAY after rst_n");
  expect_reg(lane_reg(2, WEIGHT), 16'h0040, 16'hFFFF, "WEIGHT after rst_n");
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after rst_n");
  expect_reg(REG_ALERT_MASK, 16'h001F, 16'hFFFF, "ALERT_MASK after rst_n");
  for (int g = 1; g < LANES; g++) lane_write(g, DELAY, 16'(true_delay[g]));
  #(released + 80.0 * SYMBOL_NS - $realtime);
  out_silent = 1'b0;
  wait_qualified(4'hF, 200);
  run_search(4);
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(40);
  stream_ok("after rst_n", start, $realtime, 0);
  check_level("after rst_n", start, $realtime, unit, 3.5, 4.5);
endtask

// register map used by the spi run
function automatic logic [15:0] reset_value(logic [6:0] address);
  if (address >= 7'h10 && address < 7'h50) begin
    case (address[3:0])
      4'h1: return 16'hE148;
      4'h2: return 16'h147A;
      4'h3: return 16'h70A4;
      4'h4: return 16'h0A3D;
      4'h5: return 16'h040D;
      4'h6: return 16'h050E;
      4'h8: return 16'h0400;
      4'h9: return 16'h0040;
      default: return 16'h0000;
    endcase
  end
  case (address)
    REG_ID: return 16'h4C46;
    REG_VERSION: return {REVISION, 8'(lags)};
    REG_ALERT_MASK: return 16'h001F;
    REG_CORR_CTRL: return 16'h0080;
    REG_CAR_GAIN: return 16'h1418;
    REG_OUT_SHIFT: return 16'h0005;
    REG_LOCK_THRESH: return 16'h0100;
    default: return 16'h0000;
  endcase
endfunction

// bits that read back what was written; START, EN and IQ_SLIP are left out
function automatic logic [15:0] stored_bits(logic [6:0] address);
  if (address >= 7'h10 && address < 7'h50) begin
    case (address[3:0])
      4'h0: return 16'h0001;
      4'h1, 4'h2, 4'h3, 4'h4: return 16'hFFFF;
      4'h5, 4'h6: return 16'h1F1F;
      4'h7: return 16'h000F;
      4'h8: return 16'h07FF;
      4'h9: return 16'h00FF;
      default: return 16'h0000;
    endcase
  end
  case (address)
    REG_REF_LANE: return 16'h0003;
    REG_ALERT_MASK: return 16'h003F;
    REG_CORR_CTRL: return 16'h00F2;
    REG_CORR_THRESH, REG_LOCK_THRESH: return 16'hFFFF;
    REG_CAR_GAIN: return 16'h1F1F;
    REG_OUT_SHIFT: return 16'h000F;
    default: return 16'h0000;
  endcase
endfunction

task automatic check_map(input string what, input bit stored_only);
  logic [15:0] value;
  for (int a = 0; a < 128; a++) begin
    if (stored_only && stored_bits(7'(a)) == 0) continue;
    if (!stored_only && a >= 8'h50 && !(a inside {8'h50, 8'h6B, 8'h7F})) continue;
    reg_read(7'(a), value);
    if (value !== reset_value(7'(a)))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, reset value 0x%04h", what, a, value, reset_value(7'(a))));
  end
endtask

task automatic write_pattern(input logic [15:0] pattern);
  for (int a = 0; a < 8'h50; a++)
    if (stored_bits(7'(a)) != 0) reg_write(7'(a), (a == REG_CORR_CTRL) ? pattern & 16'hFFFE : pattern);
endtask

task automatic check_pattern(input string what, input logic [15:0] pattern);
  logic [15:0] value;
  for (int a = 0; a < 8'h50; a++) begin
    if (stored_bits(7'(a)) == 0) continue;
    reg_read(7'(a), value);
    if (value !== (pattern & stored_bits(7'(a))))
      fail($sformatf("%s: register 0x%02h reads 0x%04h after writing 0x%04h", what, a, value, pattern));
  end
endtask

// rst_n rises after the given number of bits of a frame that began in reset
task automatic frame_across_reset(input logic [31:0] bits, input int length, input int release_after);
  rst_n = 1'b0;
  #(200.0);
  fork
    u_spi.cut(bits, length);
    begin
      repeat (release_after) @(posedge spi_sclk);
      #(5.0);
      rst_n = 1'b1;
    end
  join
endtask

task automatic test_spi();
  logic [15:0] value;

  // the lane clocks run only while rst_n acts on their domains
  sources_on(40.0, 16.0);
  first_reset();
  for (int g = 0; g < LANES; g++) lane_running[g] = 1'b0;
  read_lags();
  if (status_alert !== 1'b0) fail("status_alert set after rst_n");
  check_map("reset value", 1'b0);

  // read and write
  write_pattern(16'hA5A5);
  check_pattern("pattern", 16'hA5A5);
  expect_reg(REG_STATUS, 16'h000F, 16'h000F, "every lane in SOFT_RESET");
  write_pattern(16'h5A5A);
  check_pattern("pattern", 16'h5A5A);
  expect_reg(REG_STATUS, 16'h0000, 16'h000F, "no lane in SOFT_RESET");

  // read-only and unused addresses ignore writes
  for (int a = 0; a < 128; a++)
    if (stored_bits(7'(a)) == 0 && a != REG_ALERT && a != REG_MBIST_CTRL)
      reg_write(7'(a), 16'hFFFF);
  for (int a = 0; a < 128; a++) begin
    if (a >= 8'h50 && !(a inside {8'h50, 8'h6B, 8'h7F})) continue;
    reg_read(7'(a), value);
    if (stored_bits(7'(a)) != 0) begin
      if (value !== (16'h5A5A & stored_bits(7'(a))))
        fail($sformatf("register 0x%02h reads 0x%04h after writes to read-only registers", a, value));
    end else if (value !== reset_value(7'(a))) begin
      fail($sformatf("read-only register 0x%02h reads 0x%04h after a write", a, value));
    end
  end

  // frames cut by spi_cs_n make no access, and the next frame starts afresh
  lane_write(0, DELAY, 16'h0123);
  u_spi.cut({1'b0, lane_reg(0, DELAY), 16'h0456, 8'h00}, 23);
  expect_reg(lane_reg(0, DELAY), 16'h0123, 16'hFFFF, "write cut after 23 bits");
  u_spi.cut({1'b0, lane_reg(0, DELAY), 16'h0456, 8'h00}, 12);
  expect_reg(lane_reg(0, DELAY), 16'h0123, 16'hFFFF, "write cut after 12 bits");
  u_spi.cut({1'b1, lane_reg(0, DELAY), 24'h0}, 7);
  lane_write(0, DELAY, 16'h0124);
  u_spi.cut({1'b0, REG_REF_LANE, 16'h0003, 8'h00}, 3);
  expect_reg(lane_reg(0, DELAY), 16'h0124, 16'hFFFF, "write after a read cut after 7 bits");
  expect_reg(REG_REF_LANE, 16'h5A5A & 16'h0003, 16'hFFFF, "REF_LANE after a frame cut after 3 bits");

  // spi_cs_n raised half a period after the last bit
  u_spi.write(lane_reg(1, DELAY), 16'h0321, 1'b1);
  u_spi.write(lane_reg(2, DELAY), 16'h0322, 1'b1);
  u_spi.write(lane_reg(3, DELAY), 16'h0323, 1'b1);
  u_spi.write(REG_CORR_THRESH, 16'hBEEF, 1'b1);
  expect_reg(REG_CORR_THRESH, 16'hBEEF, 16'hFFFF, "early spi_cs_n release");
  for (int g = 1; g < LANES; g++)
    expect_reg(lane_reg(g, DELAY), 16'h0320 + 16'(g), 16'hFFFF, "early spi_cs_n release");

  // first frame after rst_n is a read, then a write
  chip_reset(200.0);
  #(40.0);
  expect_reg(REG_CORR_THRESH, 16'h0000, 16'hFFFF, "read in the first frame after rst_n");
  reg_write(REG_CORR_THRESH, 16'hBEEF);
  chip_reset(200.0);
  #(40.0);
  reg_write(REG_REF_LANE, 16'h0003);
  expect_reg(REG_REF_LANE, 16'h0003, 16'hFFFF, "write in the first frame after rst_n");
  expect_reg(REG_CORR_THRESH, 16'h0000, 16'hFFFF, "CORR_THRESH after rst_n");

  // rst_n released inside frames: nothing is written
  frame_across_reset({1'b1, REG_ALERT_MASK, 24'h0}, 32, 1);
  check_map("read frame with rst_n released after bit 1", 1'b1);
  frame_across_reset({1'b1, REG_ALERT_MASK, 24'h0}, 32, 6);
  check_map("read frame with rst_n released after bit 6", 1'b1);
  frame_across_reset({1'b0, lane_reg(0, DELAY), 16'h0077, 8'h00}, 24, 10);
  check_map("write frame with rst_n released after bit 10", 1'b1);

  // RW1C with two lanes overrunning their FIFOs
  lane_period_ns[0] = 9.0;
  lane_period_ns[2] = 9.0;
  lane_running[0] = 1'b1;
  lane_running[2] = 1'b1;
  #(4000.0);
  lane_running[0] = 1'b0;
  lane_running[2] = 1'b0;

  // a lane clock that stops on a full FIFO leaves the write side seeing it full, so the two
  // lanes run a few edges at the nominal rate to let that side see the drained FIFO
  #(100.0);
  lane_period_ns[0] = 10.0;
  lane_period_ns[2] = 10.0;
  lane_running[0] = 1'b1;
  lane_running[2] = 1'b1;
  #(100.0);
  lane_running[0] = 1'b0;
  lane_running[2] = 1'b0;
  expect_reg(REG_ALERT, 16'h0005, 16'hFFFF, "FIFO_OVF of lanes 0 and 2");
  if (status_alert !== 1'b1) fail("status_alert low with FIFO_OVF set");
  expect_reg(lane_reg(0, LANE_STATUS), 16'h0008, 16'h0008, "LANE_STATUS overflow copy");
  expect_reg(lane_reg(1, LANE_STATUS), 16'h0000, 16'h0008, "LANE_STATUS overflow copy");
  reg_write(REG_ALERT, 16'h0000);
  expect_reg(REG_ALERT, 16'h0005, 16'hFFFF, "ALERT after writing 0");
  reg_write(REG_ALERT, 16'h0001);
  expect_reg(REG_ALERT, 16'h0004, 16'hFFFF, "ALERT after clearing bit 0");
  if (status_alert !== 1'b1) fail("status_alert low with FIFO_OVF of lane 2 set");
  reg_write(REG_ALERT_MASK, 16'h001B);
  #(200.0);
  if (status_alert !== 1'b0) fail("status_alert high with its only ALERT bit masked");
  reg_write(REG_ALERT_MASK, 16'h001F);
  #(200.0);
  if (status_alert !== 1'b1) fail("status_alert low after unmasking");
  reg_write(REG_ALERT, 16'hFFFF);
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after writing ones");
  #(200.0);
  if (status_alert !== 1'b0) fail("status_alert high with ALERT clear");

  // in capture mode every lane port runs on clk, so lane clocks 10% fast overflow no FIFO;
  // the lanes stop before test_mode falls, or their own clocks would overflow at once
  test_mode = 1'b1;
  for (int g = 0; g < LANES; g++) begin
    lane_period_ns[g] = 9.0;
    lane_running[g] = 1'b1;
  end
  #(4000.0);
  if (status_alert !== 1'b0) fail("status_alert set in capture mode with fast lane clocks");
  for (int g = 0; g < LANES; g++) begin
    lane_running[g] = 1'b0;
    lane_period_ns[g] = 10.0;
  end
  #(100.0);
  test_mode = 1'b0;

  // in test mode only rst_n resets the frame logic, so spi_cs_n stays high for a while after
  // test_mode falls to clear the bit count that capture left
  #(100.0);
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after capture mode with fast lane clocks");

  // scan shift and capture with the lane pins toggling, then back to function through rst_n;
  // out_data carries the chains meanwhile, so the monitor rests
  monitor_armed = 1'b0;
  for (int g = 0; g < LANES; g++) lane_running[g] = 1'b1;
  test_mode = 1'b1;
  scan_en = 1'b1;
  repeat (200) @(posedge clk);
  scan_en = 1'b0;
  repeat (4) @(posedge clk);
  scan_en = 1'b1;
  repeat (200) @(posedge clk);
  scan_en = 1'b0;
  test_mode = 1'b0;
  for (int g = 0; g < LANES; g++) lane_running[g] = 1'b0;
  chip_reset(200.0);
  monitor_armed = 1'b1;
  #(40.0);
  expect_reg(REG_ID, 16'h4C46, 16'hFFFF, "first frame after scan and rst_n");
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after scan and rst_n");
  expect_reg(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS after scan and rst_n");
  if (status_alert !== 1'b0) fail("status_alert set after scan and rst_n");
endtask

// EN raised a number of cycles after a soft symbol, and dropped again during the March run
task automatic stopped_march(input real from_ns, input int offset, input real held_symbols, input real after_symbols,
                            input real unit);
  real stopped;
  @(posedge out_clk iff out_valid === 1'b1);
  repeat (offset) @(posedge clk);
  reg_write(REG_MBIST_CTRL, 16'h0001);
  #(1000.0);
  check_level($sformatf("up to MBIST, EN %0d cycles after a symbol", offset), from_ns, $realtime, unit, 3.5, 4.5);
  stream_ok("up to MBIST", from_ns, $realtime, 0);
  out_silent = 1'b1;
  silent_reason = "MBIST owns the SRAMs";
  expect_reg(REG_STATUS, 16'h4000, 16'hC0F0, "MBIST owns the SRAMs");
  expect_reg(REG_MBIST_STATUS, 16'h0001, 16'h000F, "MBIST busy");
  wait_symbols(held_symbols);
  reg_write(REG_MBIST_CTRL, 16'h0000);
  stopped = $realtime;
  expect_reg(REG_MBIST_STATUS, 16'h0000, 16'h0003, "MBIST stopped by EN low");
  expect_reg(REG_STATUS, 16'h0000, 16'h4000, "SRAMs handed back");
  wait_symbols(60);
  out_silent = 1'b0;
  wait_qualified(4'hF, 200);
  wait_symbols(after_symbols);
  stream_ok("after the stopped March run", resumed_at(stopped), $realtime, 0);
endtask

// MBIST entered and left with the lanes running
task automatic test_mbist();
  real start;
  real unit;
  logic [15:0] status;
  logic [15:0] held;
  real deadline;

  bring_up(40.0, 8.0, 53, 58, 49, 55);
  reg_write(REG_OUT_SHIFT, 16'h0004);
  wait_qualified(4'hF, 200);
  run_search(4);
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(40);
  stream_ok("before MBIST", start, $realtime, 0);
  unit = mean_level(start, $realtime) / 4.0;

  // EN dropped during the March run; every symbol up to the handover is whole
  stopped_march(start, 0, 40.0, 40.0, unit);

  // the same with EN raised at other points of the combiner's schedule, since a symbol
  // that the handover cuts short must be dropped, not sent with lanes missing
  for (int offset = 13; offset < 40; offset += 12) begin
    start = $realtime + 4.0 * SYMBOL_NS;
    wait_symbols(20);
    stopped_march(start, offset, 4.0, 4.0, unit);
  end

  // full March C-; no symbol reaches the lock detector while MBIST owns the SRAMs, so LOCK holds
  // and LOCK_LOST stays clear
  reg_write(REG_MBIST_CTRL, 16'h0001);
  #(1000.0);
  out_silent = 1'b1;
  reg_read(REG_STATUS, held);
  note($sformatf("STATUS 0x%04h with MBIST running", held));
  reg_write(REG_ALERT, LOCK_LOST);
  deadline = $realtime + 300000.0;
  do begin
    #(10000.0);
    reg_read(REG_MBIST_STATUS, status);
  end while (!status[1] && $realtime < deadline);
  note($sformatf("MBIST_STATUS 0x%04h", status));
  if (status[3:0] != 4'b0110 || status[7:4] != 0) fail($sformatf("MBIST_STATUS 0x%04h after March C-", status));
  expect_reg(REG_ALERT, 16'h0000, 16'h0010 | LOCK_LOST, "no MBIST_FAIL or LOCK_LOST");
  expect_reg(REG_STATUS, held | 16'h4000, 16'h5000, "LOCK while MBIST owns the SRAMs");
  if (status_alert !== 1'b0) fail("status_alert set after a passing MBIST");
  reg_write(REG_MBIST_CTRL, 16'h0000);
  start = $realtime;
  wait_symbols(60);
  out_silent = 1'b0;
  wait_qualified(4'hF, 200);
  wait_symbols(60);
  stream_ok("after MBIST", resumed_at(start), $realtime, 0);
  check_level("after MBIST", $realtime - 50.0 * SYMBOL_NS, $realtime, unit, 1.6, 4.6);
endtask

// delays of 33 and 2014, trims at both ends of the lag range
task automatic test_delay_range();
  real start;

  sources_on(40.0, 12.0);
  place_lane(0, 40);
  place_lane(1, 23);
  place_lane(2, 1982);
  place_lane(3, 2024);
  first_reset();
  read_lags();
  lane_write(0, DELAY, 16'd40);
  lane_write(1, DELAY, 16'd33);
  lane_write(2, DELAY, 16'd2014);
  lane_write(3, DELAY, 16'd2014);

  // lane 1 wants 23, held at 33
  wait_qualified(4'b0011, 200);
  run_search(4);
  expect_trim(1, 0, -10, 1'b1);
  expect_trim(2, 0, 0, 1'b0);
  expect_trim(3, 0, 0, 1'b0);

  // lane 1 now wants 64
  place_lane(1, 64);
  lane_write(1, DELAY, 16'd33);
  expect_reg(lane_reg(1, LANE_STATUS), 16'h0000, 16'h0004, "aligned flag after a DELAY write");
  wait_symbols(100);
  run_search(4);
  expect_trim(1, 31, 31, 1'b1);
  expect_reg(lane_reg(2, PHASE), 16'h0000, 16'hFFFF, "PHASE of a lane not yet searched");
  expect_reg(lane_reg(3, PHASE), 16'h0000, 16'hFFFF, "PHASE of a lane not yet searched");

  // lane 2 wants 1982, lane 3 wants 2024 and is held at 2014
  wait_qualified(4'hF, 2200);
  run_search(4);
  expect_trim(1, 31, 0, 1'b1);
  expect_trim(2, -32, -32, 1'b1);
  expect_trim(3, 0, 10, 1'b1);
  expect_reg(lane_reg(2, TRIM), 16'hFFE0, 16'hFFFF, "TRIM sign extension");
  for (int g = 1; g < LANES; g++) begin
    real degrees;
    int pairing;
    read_phase(g, degrees);
    match_pairing(g, 0, degrees, 8.0, pairing);
  end
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(60);
  stream_ok("delays at both ends", start, $realtime, 0);
endtask

// lane clock wander, stopped lane clocks, FIFO overflow and byte pairing
task automatic test_lane_input();
  real start;
  real unit;
  real degrees;
  logic [15:0] value;
  int pairing_before;
  int pairing_slipped;
  int pairing_after;
  int lost;
  int offset_before;
  int offset_after;

  bring_up(40.0, 8.0, 53, 58, 49, 55);
  reg_write(REG_OUT_SHIFT, 16'h0004);
  wait_qualified(4'hF, 200);
  run_search(4);
  read_phase(1, degrees);
  match_pairing(1, 0, degrees, 8.0, pairing_before);
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(30);
  unit = mean_level(start, $realtime) / 4.0;

  // lane 0 runs 5% fast then 5% slow for 100 edges each, and lane 1 5% slow then fast for
  // 150 edges each, which keeps its FIFO at empty for the last 700 ns or so of the slow part
  lane_period_ns[0] = 9.5;
  lane_period_ns[1] = 10.5;
  #(950.0);
  lane_period_ns[0] = 10.5;
  #(625.0);
  lane_period_ns[1] = 9.5;
  #(425.0);
  lane_period_ns[0] = 10.0;
  #(1000.0);
  lane_period_ns[1] = 10.0;
  wait_symbols(20);
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "clock wander inside the FIFO");
  stream_ok("clock wander", start, $realtime, 0);

  // scan_en alone, with test_mode low, leaves the function alone
  start = $realtime;
  scan_en = 1'b1;
  wait_symbols(20);
  scan_en = 1'b0;
  wait_symbols(4);
  stream_ok("scan_en high in function", start - 10.0 * SYMBOL_NS, $realtime, 0);
  check_level("scan_en high in function", start, $realtime, unit, 3.4, 4.6);

  // lane 3 clock stopped for two symbols
  start = $realtime;
  lane_pause_periods[3] = 100;
  wait_symbols(30);
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "lane clock stopped");
  stream_ok("lane 3 clock stopped", start - 10.0 * SYMBOL_NS, $realtime, 0);

  // lane 2 runs 10% fast until its FIFO overflows
  start = $realtime;
  lane_period_ns[2] = 9.0;
  #(2700.0);
  lane_period_ns[2] = 10.0;
  wait_symbols(10);
  expect_reg(REG_ALERT, 16'h0004, 16'hFFFF, "FIFO_OVF of lane 2");
  expect_reg(lane_reg(2, LANE_STATUS), 16'h0008, 16'h0008, "LANE_STATUS overflow copy");
  if (status_alert !== 1'b1) fail("status_alert low with FIFO_OVF set");
  stream_ok("lane 2 overflow", start - 10.0 * SYMBOL_NS, $realtime, 0);
  reg_write(REG_ALERT, 16'h0004);
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT cleared");
  if (status_alert !== 1'b0) fail("status_alert high after clearing ALERT");

  // one extra byte on lane 1 moves its pairing; lanes 2 and 3 leave the correlation
  // reference, which would otherwise carry lane 1's old rotation into its phase
  lane_extra_byte[1] = 1'b1;
  lane_write(2, WEIGHT, 16'h0040);
  lane_write(3, WEIGHT, 16'h0040);
  wait_symbols(70);
  run_search(4);
  expect_trim(3, 2, 2, 1'b1);
  lane_read(2, TRIM, value);
  if (trim_value(value) < -1 || trim_value(value) > 1) fail($sformatf("lane 2 TRIM %0d after overflow", trim_value(value)));
  read_phase(1, degrees);
  match_pairing(1, 0, degrees, 8.0, pairing_slipped);
  if (pairing_slipped != (pairing_before ^ 1))
    fail($sformatf("lane 1 pairing %0d after an extra byte, was %0d", pairing_slipped, pairing_before));

  // IQ_SLIP moves it back
  lane_write(1, LANE_CTRL, 16'h0002);
  expect_reg(lane_reg(1, LANE_CTRL), 16'h0000, 16'hFFFF, "IQ_SLIP reads 0");
  lane_write(2, WEIGHT, 16'h0040);
  lane_write(3, WEIGHT, 16'h0040);
  wait_symbols(70);
  run_search(4);
  read_phase(1, degrees);
  match_pairing(1, 0, degrees, 8.0, pairing_after);
  if (pairing_after != pairing_before)
    fail($sformatf("lane 1 pairing %0d after IQ_SLIP, expected %0d", pairing_after, pairing_before));
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(40);
  stream_ok("after IQ_SLIP", start, $realtime, 0);
  check_level("after IQ_SLIP", start, $realtime, unit, 3.4, 4.6);

  // lane 1 alone in the sum
  for (int g = 0; g < LANES; g++) if (g != 1) lane_write(g, WEIGHT, 16'h0000);
  wait_symbols(4);
  start = $realtime;
  wait_symbols(24);
  check_stream("lane 1 alone", start, $realtime, 0, lost, offset_before);

  // six stops of lane 1's clock, one symbol each and ten edges apart, must cost it exactly six
  // symbols. Each stop leaves the FIFO empty at another pointer value, so a write pointer
  // that reads wrong after its synchronizer shows as a replay in at least one of them.
  for (int stop = 0; stop < 6; stop++) begin
    lane_pause_periods[1] = 50;
    #(600.0);
  end

  // the stops reach the output through lane 1's buffer delay of 58 symbols
  wait_symbols(80);
  start = $realtime;
  wait_symbols(24);
  check_stream("lane 1 after six stops", start, $realtime, 0, lost, offset_after);
  if (offset_after - offset_before != 6)
    fail($sformatf("lane 1 output index moved by %0d over six one-symbol clock stops, expected 6",
                   offset_after - offset_before));
endtask

// lanes without noise, where the soft symbols and loop terms can be worked out exactly
task automatic test_noiseless();
  real start;
  int count;
  longint sent;
  longint latency;
  longint block_end;

  // lane 0 alone with its carrier turning at 2 kHz; the carrier loop's rotation must give
  // the same soft-symbol level at every phase, to within the 8-bit input steps
  carrier_offset_hz = 2000.0;
  sources_on(100.0, 0.0);
  for (int g = 0; g < LANES; g++) place_lane(g, 33);
  first_reset();
  read_lags();
  for (int g = 1; g < LANES; g++) lane_write(g, LANE_CTRL, 16'h0001);
  lane_write(0, DELAY, 16'd33);
  reg_write(REG_OUT_SHIFT, 16'h0003);
  wait_qualified(4'b0001, 200);
  wait_symbols(150);
  start = $realtime;
  wait_symbols(300);
  stream_ok("clean lane 0", start, $realtime, 0);
  check_flat("clean lane 0", start, $realtime, 50, 1.03);

  // zero bytes give zero soft symbols, so the lock detector's block mean is exactly 0
  for (int g = 0; g < LANES; g++) begin
    lane_fixed[g] = 1'b1;
    lane_fixed_i[g] = 8'd0;
    lane_fixed_q[g] = 8'd0;
  end
  for (int g = 1; g < LANES; g++) begin
    lane_write(g, DELAY, 16'd33);
    lane_write(g, LANE_CTRL, 16'h0000);
  end
  reg_write(REG_OUT_SHIFT, 16'h0000);
  reg_write(REG_LOCK_THRESH, 16'h0000);
  wait_qualified(4'hF, 200);
  start = $realtime;
  wait_symbols(140);
  expect_reg(REG_STATUS, 16'h9000, 16'h9000, "LOCK with zero input and LOCK_THRESH 0");
  if (status_lock !== 1'b1) fail("status_lock low with zero input and LOCK_THRESH 0");
  count = output_at($realtime) - output_at(start);
  if (count < 130) fail($sformatf("%0d outputs in 140 symbol periods of zero input", count));
  for (int j = output_at(start); j < output_at($realtime); j++)
    if (out_value[j] != 0) fail($sformatf("out_data %0d with zero input", out_value[j]));
  reg_write(REG_LOCK_THRESH, 16'h0001);
  wait_symbols(140);
  expect_reg(REG_STATUS, 16'h0000, 16'h1000, "LOCK with zero input and LOCK_THRESH 1");
  if (status_lock !== 1'b0) fail("status_lock high with zero input and LOCK_THRESH 1");

  // A fall of LOCK sets LOCK_LOST one cycle later, and a write of 1 to it in that cycle must leave
  // it set, while a write a cycle later clears it. With zero input and lane 0's timing frequency
  // term cleared, a combined symbol follows every 50 cycles, so LOCK changes only at block ends
  // exactly 3,200 cycles apart. A frame started on a falling edge of clk reaches ALERT a fixed
  // number of cycles later, which the fall of status_alert gives, one cycle after the write.
  lane_write(0, SYM_FREQ_HI, 16'h0A3D);
  expect_reg(REG_ALERT, LOCK_LOST, 16'hFFFF, "LOCK_LOST after LOCK fell with zero input");
  reg_write(REG_ALERT_MASK, 16'h003F);
  @(negedge clk);
  sent = cycle;
  reg_write(REG_ALERT, LOCK_LOST);
  #(200.0);
  if (status_alert !== 1'b0 || alert_change_cycle <= sent) fail("status_alert did not fall when LOCK_LOST was cleared");
  latency = alert_change_cycle - 1 - sent;
  note($sformatf("a write of ALERT takes effect %0d cycles after its frame starts", latency));
  reg_write(REG_LOCK_THRESH, 16'h0000);
  wait_symbols(70);
  if (status_lock !== 1'b1) fail("status_lock low with zero input and LOCK_THRESH 0");
  block_end = lock_change_cycle;
  for (int late = 0; late < 2; late++) begin
    reg_write(REG_LOCK_THRESH, 16'h0001);
    block_end += 3200;
    wait_cycle(block_end + 1 + late - latency);
    reg_write(REG_ALERT, LOCK_LOST);
    #(200.0);
    if (lock_change_cycle != block_end || status_lock !== 1'b0)
      fail($sformatf("LOCK changed last at cycle %0d, expected to fall at %0d", lock_change_cycle, block_end));
    if (late == 0) begin
      expect_reg(REG_ALERT, LOCK_LOST, 16'hFFFF, "LOCK_LOST written with 1 in the cycle that sets it");
      if (status_alert !== 1'b1 || alert_change_cycle != block_end + 2)
        fail($sformatf("status_alert %b since cycle %0d, LOCK fell at %0d", status_alert, alert_change_cycle, block_end));
    end else begin
      expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "LOCK_LOST written with 1 in the cycle after it is set");
      if (status_alert !== 1'b0 || alert_change_cycle != block_end + 3)
        fail($sformatf("status_alert %b since cycle %0d, LOCK fell at %0d", status_alert, alert_change_cycle, block_end));
    end
    reg_write(REG_ALERT, LOCK_LOST);
    reg_write(REG_LOCK_THRESH, 16'h0000);
    block_end += 3200;
    wait_cycle(block_end + 10);
    if (lock_change_cycle != block_end || status_lock !== 1'b1)
      fail($sformatf("LOCK changed last at cycle %0d, expected to rise at %0d", lock_change_cycle, block_end));
  end

  // I bytes of 1 with the subcarrier NCO stopped: both references stay +1, DUMP_SHIFT 4
  // turns 25 samples into Z = Q = 1, so e_s = 1 and KI = 24 adds 2^16 to the frequency
  // term, one step of SUB_ADJ, at every symbol; the NCO phase stays in its first quadrant
  // for some 35 symbols
  for (int g = 0; g < LANES; g++) begin
    lane_write(g, LANE_CTRL, 16'h0001);
    lane_write(g, SUB_FREQ_LO, 16'h0000);
    lane_write(g, SUB_FREQ_HI, 16'h0000);
    lane_write(g, SUB_GAIN, 16'h1800);
    lane_write(g, DUMP_SHIFT, 16'h0004);
    lane_fixed_i[g] = 8'd1;
  end
  for (int g = 0; g < LANES; g++) begin
    logic [15:0] early;
    logic [15:0] late;
    logic [15:0] timing;
    real first_read;
    real symbols;
    lane_write(g, LANE_CTRL, 16'h0000);
    wait_symbols(4);
    first_read = $realtime;
    lane_read(g, SUB_ADJ, early);
    wait_symbols(8);
    symbols = ($realtime - first_read) / SYMBOL_NS;
    lane_read(g, SUB_ADJ, late);
    lane_read(g, SYM_ADJ, timing);
    if ($signed(early) < 1 || real'($signed(late) - $signed(early)) < symbols - 1.5
        || real'($signed(late) - $signed(early)) > symbols + 1.5)
      fail($sformatf("lane %0d SUB_ADJ %0d then %0d over %0.1f symbols with e_s = 1", g, $signed(early),
                     $signed(late), symbols));
    if (timing != 16'h0000) fail($sformatf("lane %0d SYM_ADJ %0d with a constant input", g, $signed(timing)));
  end

  // bytes of 32 and symbols of 1,365 samples (SYM_FREQ 0x00300000) take A and B of every lane's
  // first symbol to 43,680, past the 16-bit range, so the dump saturates Z and Q to 32,767; with
  // the NCO stopped e = 2 x 32,767^2, and KI = 4 turns that into SUB_ADJ 2,047
  for (int g = 0; g < LANES; g++) begin
    lane_write(g, LANE_CTRL, 16'h0001);
    lane_fixed_i[g] = 8'd32;
    lane_fixed_q[g] = 8'd32;
    lane_write(g, SUB_FREQ_LO, 16'h0000);
    lane_write(g, SUB_FREQ_HI, 16'h0000);
    lane_write(g, SYM_FREQ_LO, 16'h0000);
    lane_write(g, SYM_FREQ_HI, 16'h0030);
    lane_write(g, SUB_GAIN, 16'h0400);
    lane_write(g, DUMP_SHIFT, 16'h0000);
  end
  for (int g = 0; g < LANES; g++) lane_running[g] = 1'b0;
  #(100.0);
  for (int g = 0; g < LANES; g++) lane_write(g, LANE_CTRL, 16'h0000);
  for (int g = 0; g < LANES; g++) lane_running[g] = 1'b1;
  #(1366.0 * 20.0 + 500.0);
  for (int g = 0; g < LANES; g++) begin
    logic [15:0] value;
    lane_read(g, SUB_ADJ, value);
    if ($signed(value) < 2047 || $signed(value) > 2048)
      fail($sformatf("lane %0d SUB_ADJ %0d after a saturated first symbol, expected 2,047", g, $signed(value)));
  end
endtask

// full March C- with the lanes running, from EN written to EN cleared
task automatic full_march(input string what);
  logic [15:0] status;
  real deadline;
  reg_write(REG_MBIST_CTRL, 16'h0001);
  #(1000.0);
  out_silent = 1'b1;
  silent_reason = "MBIST owns the SRAMs";
  deadline = $realtime + 300000.0;
  do begin
    #(10000.0);
    reg_read(REG_MBIST_STATUS, status);
  end while (!status[1] && $realtime < deadline);
  note($sformatf("MBIST_STATUS 0x%04h %s", status, what));
  if (status[3:0] != 4'b0110 || status[7:4] != 0)
    fail($sformatf("MBIST_STATUS 0x%04h after March C- %s", status, what));
  expect_reg(REG_ALERT, 16'h0000, 16'h0010, $sformatf("no MBIST_FAIL %s", what));
  reg_write(REG_MBIST_CTRL, 16'h0000);
  expect_reg(REG_STATUS, 16'h0000, 16'h4000, $sformatf("SRAMs handed back %s", what));
  wait_symbols(60);
  out_silent = 1'b0;
endtask

// random bytes on every lane while test_mode is high; out_data carries the chains in
// shift, so the monitor rests until the lanes carry data again
task automatic test_pins(input bit on);
  if (on) begin
    monitor_armed = 1'b0;
    for (int g = 0; g < LANES; g++) lane_random[g] = 1'b1;
  end else begin
    for (int g = 0; g < LANES; g++) lane_random[g] = 1'b0;
    held_known = 1'b0;
    last_valid = 1'b0;
    monitor_armed = 1'b1;
  end
endtask

// scan capture and shift against the deskew buffers; a word written in test mode would
// break the buffers' repeating contents
task automatic test_test_mode();
  real start;
  real unit;
  real left;
  int window;
  int changes;
  int misplaced;

  // data that repeat every 2048 symbols give every buffer word one known value once the
  // buffer has turned after lock, whatever the write index has become
  symbol_period = 2048;
  bring_up(40.0, 8.0, 100, 104, 97, 102);
  reg_write(REG_OUT_SHIFT, 16'h0004);
  wait_qualified(4'hF, 200);
  run_search(4);
  for (int g = 1; g < LANES; g++) expect_trim(g, 0, 0, 1'b1);
  if ($realtime < signal_origin_ns + 2450.0 * SYMBOL_NS) #(signal_origin_ns + 2450.0 * SYMBOL_NS - $realtime);
  start = $realtime - 64.0 * SYMBOL_NS;
  stream_ok("buffers full", start, $realtime, 0);
  unit = mean_level(start, $realtime) / 4.0;
  check_level("buffers full", start, $realtime, unit, 3.5, 4.5);

  // capture for 60 symbols; once test_mode is low the combiner reads the words stored
  // before it, and from about 40 outputs on the words of the symbols that arrived during it
  test_pins(1'b1);
  @(posedge clk);
  test_mode = 1'b1;
  scan_en = 1'b0;
  repeat (3000) @(posedge clk);
  test_mode = 1'b0;
  left = $realtime;
  test_pins(1'b0);
  window = 85;
  wait_symbols(real'(window) + 4.0);
  stream_ok("stored symbols after capture", left + 2.0 * SYMBOL_NS, left + real'(window) * SYMBOL_NS, 0);
  check_level("stored symbols after capture", left + 2.0 * SYMBOL_NS, left + real'(window) * SYMBOL_NS, unit,
              3.5, 4.5);
  expect_reg(REG_STATUS, 16'h0000, 16'h4000, "MBIST ownership after capture");
  expect_reg(REG_MBIST_STATUS, 16'h0000, 16'h00FF, "MBIST_STATUS after capture");
  expect_reg(REG_ALERT, 16'h0000, 16'h0010, "MBIST_FAIL after capture");

  // MBIST and the requalified lanes without a reset; the byte pairing after test mode
  // is not given, so only the symbols are checked
  full_march("after capture");
  wait_qualified(4'hF, 200);
  start = $realtime;
  wait_symbols(40);
  stream_ok("after capture and MBIST", start, $realtime, 0);

  // shift in bursts with single capture cycles, left through rst_n, which acts directly
  // while test_mode is high; every WEIGHT is 0 first, so that no lane is qualified,
  // because the combiner's read latency assertion does not hold on staggered group clocks
  for (int g = 0; g < LANES; g++) lane_write(g, WEIGHT, 16'h0000);
  wait_symbols(4);
  test_pins(1'b1);
  @(posedge clk);
  test_mode = 1'b1;
  for (int burst = 0; burst < 3; burst++) begin
    scan_en = 1'b1;
    repeat (1200) @(posedge clk);
    scan_en = 1'b0;
    @(posedge clk);
  end
  rst_n = 1'b0;
  #(100.0);
  test_mode = 1'b0;
  chip_reset(300.0);
  test_pins(1'b0);
  out_silent = 1'b1;
  silent_reason = "no lane can be qualified after rst_n";
  #(40.0);
  expect_reg(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS after shift and rst_n");
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after shift and rst_n");
  expect_reg(REG_MBIST_STATUS, 16'h0000, 16'hFFFF, "MBIST_STATUS after shift and rst_n");
  if (status_alert !== 1'b0) fail("status_alert set after shift and rst_n");
  full_march("after shift and rst_n");

  // the lanes start as after a clean reset
  for (int g = 0; g < LANES; g++) lane_write(g, DELAY, 16'(true_delay[g]));
  reg_write(REG_OUT_SHIFT, 16'h0004);
  wait_qualified(4'hF, 200);
  run_search(4);
  for (int g = 1; g < LANES; g++) expect_trim(g, 0, 0, 1'b1);
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(40);
  stream_ok("after shift and rst_n", start, $realtime, 0);
  check_level("after shift and rst_n", start, $realtime, unit, 3.5, 4.5);

  // shift on the group clocks from rst_n. Scan outputs are tied low at RTL, where the function
  // runs on the staggered clocks, and 5,100 edges give each port 637 pairs of ones, 25.5 symbols,
  // so that every demodulator counts exactly 25 with half a symbol to spare. A netlist shifts its
  // chains instead, and passes more than a chain's length through every group, so the chain ends
  // on out_data must change, each only after an edge of its own group.
  chip_reset(300.0);
  out_silent = 1'b1;
  silent_reason = "no lane can be qualified after rst_n";
  #(40.0);
  stagger_setup();
  test_pins(1'b1);
  stagger_shift(5100, changes, misplaced);
  if (changes == 0) begin
    test_mode = 1'b0;
    test_pins(1'b0);
    #(100.0);
    stagger_counts(5100, 50, 50);
  end else begin
    note($sformatf("%0d changes of the chain ends on out_data in 5100 shift edges", changes));
    if (misplaced != 0) fail($sformatf("%0d changes of out_data after an edge of another chain group", misplaced));
    rst_n = 1'b0;
    #(100.0);
    test_mode = 1'b0;
    chip_reset(300.0);
    test_pins(1'b0);
    #(40.0);
    expect_reg(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS after the staggered shift and rst_n");
  end
endtask

// each lane's demodulator counts its symbols in SUB_ADJ as in the noiseless run, two steps a symbol
// with I and Q bytes of 1, and the lanes stop so that their bytes go straight to the pins
task automatic stagger_setup();
  for (int g = 0; g < LANES; g++) begin
    lane_fixed[g] = 1'b1;
    lane_fixed_i[g] = 8'd1;
    lane_fixed_q[g] = 8'd1;
  end
  for (int g = 0; g < LANES; g++) begin
    lane_write(g, LANE_CTRL, 16'h0001);
    lane_write(g, SUB_FREQ_LO, 16'h0000);
    lane_write(g, SUB_FREQ_HI, 16'h0000);
    lane_write(g, SUB_GAIN, 16'h1800);
    lane_write(g, DUMP_SHIFT, 16'h0004);
  end
  for (int g = 0; g < LANES; g++) lane_running[g] = 1'b0;
  #(100.0);
  for (int g = 0; g < LANES; g++) lane_write(g, LANE_CTRL, 16'h0000);
  for (int g = 0; g < LANES; g++) expect_reg(lane_reg(g, SUB_ADJ), 16'h0000, 16'hFFFF, "SUB_ADJ before shift");
endtask

// Shift with a lane byte of 1 only before the edge of its port's group. Edge 1 is the first rising
// edge of clk after scan_en rises, and group g takes edges g + 1, g + 5 and so on. out_data is
// sampled before every edge, and a change is charged to the edge before it, which must be one of
// the group that owns that chain end.
task automatic stagger_shift(input int shifts, output int changes, output int misplaced);
  int port_group[LANES] = '{3, 1, 2, 3};
  logic [7:0] last_out;

  changes = 0;
  misplaced = 0;
  @(negedge clk);
  test_mode = 1'b1;
  scan_en = 1'b1;
  #(clk_period_ns / 4.0);
  last_out = out_data;
  for (int e = 1; e <= shifts; e++) begin
    for (int g = 0; g < LANES; g++) lane_pin_byte[g] = ((e - 1) % 4 == port_group[g]) ? 8'd1 : 8'd0;
    @(negedge clk);
    #(clk_period_ns / 4.0);
    for (int i = 0; i < 8; i++) begin
      if (out_data[i] !== last_out[i]) begin
        changes++;
        if (i / 2 != (e - 1) % 4) misplaced++;
      end
    end
    last_out = out_data;
  end
  scan_en = 1'b0;
endtask

// a group that takes another group's edge, or more than one edge in four, changes a count
task automatic stagger_counts(input int shifts, input int lowest, input int highest);
  for (int g = 0; g < LANES; g++) begin
    logic [15:0] value;
    lane_read(g, SUB_ADJ, value);
    note($sformatf("lane %0d SUB_ADJ %0d after %0d shift edges", g, $signed(value), shifts));
    if ($signed(value) < lowest || $signed(value) > highest)
      fail($sformatf("lane %0d SUB_ADJ %0d after %0d shift edges, expected %0d to %0d", g, $signed(value), shifts,
                     lowest, highest));
  end
endtask

// shift on the group clocks, at RTL only: 2,000 edges give each port 250 pairs of ones, or about
// 10 symbols
task automatic test_stagger();
  int changes;
  int misplaced;

  sources_on(0.0, 0.0);
  first_reset();
  stagger_setup();
  stagger_shift(2000, changes, misplaced);
  test_mode = 1'b0;
  #(100.0);
  stagger_counts(2000, 18, 20);
endtask

// lane 1 three symbols off its DELAY against reference lane 0, with its buffer writes meeting the
// correlator's reads
task automatic test_read_priority();
  localparam int MOVES = 5;
  real degrees;
  int pairing;
  real start;
  real moved[MOVES + 1];
  real returned[MOVES];
  int lost;
  int offset;

  // lane 1 runs 0.36 symbol ahead of lane 0, which puts each of its buffer writes in the cycle
  // after the correlator's first read of lane 1 is granted, and its delay of 41 puts that write on
  // the SRAM of the second read, so the second read waits behind the write in nearly every symbol;
  // at 100 LSB the timing loop settles on the offset within about 100 symbols
  sources_on(100.0, 0.0);
  for (int g = 0; g < LANES; g++) place_lane(g, 40);
  place_lane(1, 41);
  lane_timing[1] = lane_timing[0] - 0.36;
  first_reset();
  read_lags();
  lane_write(3, LANE_CTRL, 16'h0001);
  lane_write(0, DELAY, 16'd40);
  lane_write(1, DELAY, 16'd38);
  lane_write(2, DELAY, 16'd55);

  // lag 3 is odd, so at two lags it falls to the second read of its dwell. Lane 2 is 15 symbols
  // early, and its lag -15 is the second read of dwell 8. The search starts near symbol 100, once
  // lane 2 has qualified, so that dwell reads buffer indices of about 189 to 204, where index
  // bit 7 is set.
  wait_qualified(4'b0111, 200);
  run_search(4);
  expect_trim(1, 3, 3, 1'b1);
  read_phase(1, degrees);
  match_pairing(1, 0, degrees, 8.0, pairing);
  expect_trim(2, -15, -15, 1'b1);
  read_phase(2, degrees);
  match_pairing(2, 0, degrees, 8.0, pairing);

  // REF_LANE moved to lane 1 and back at five points of the symbol 0.2 apart. Lane 0 runs 0.36
  // symbol behind lane 1, so at least one return lands between their strobes, where lane 0's next
  // strobe belongs to the symbol already combined. One alignment must hold over every move, the
  // latency must step by less than half a symbol with lane 1 and come back with lane 0.
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(24);
  for (int m = 0; m < MOVES; m++) begin
    wait_until_phase(0.2 * real'(m));
    moved[m] = $realtime;
    reg_write(REG_REF_LANE, 16'h0001);
    wait_symbols(6);
    wait_until_phase(0.2 * real'(m));
    returned[m] = $realtime;
    reg_write(REG_REF_LANE, 16'h0000);
    wait_symbols(6);
  end
  moved[MOVES] = $realtime;
  check_stream("moves of the reference to lane 1 and back", start, $realtime, 0, lost, offset);
  check_change_spacing("moves of the reference to lane 1 and back", start, $realtime);
  if (lost != 0) return;
  for (int m = 0; m < MOVES; m++) begin
    real prior;
    real during;
    real later;
    prior = latency_of(output_at(moved[m]) - 4, output_at(moved[m]) - 1, offset);
    during = latency_of(output_at(returned[m]) - 4, output_at(returned[m]) - 1, offset);
    later = latency_of(output_at(moved[m + 1]) - 4, output_at(moved[m + 1]) - 1, offset);
    note($sformatf("move %0d: latency %0.3f, with lane 1 %0.3f, after the return %0.3f symbol", m, prior,
                   during, later));
    if (during - prior < -0.5 - 2.0 * sample_symbols() || during - prior > 0.5 + 2.0 * sample_symbols())
      fail($sformatf("move %0d: latency moved by %0.3f symbol when lane 1 took the role", m, during - prior));
    if (later - prior < -2.0 * sample_symbols() || later - prior > 2.0 * sample_symbols())
      fail($sformatf("move %0d: latency moved by %0.3f symbol over the move and the return", m, later - prior));
  end
endtask
