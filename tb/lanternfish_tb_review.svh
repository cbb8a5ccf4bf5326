// next symbol boundary of the source timeline, plus a fraction of a symbol
task automatic wait_until_phase(input real phase);
  real symbols;
  symbols = $floor(($realtime - signal_origin_ns) / SYMBOL_NS) + 1.0 + phase;
  #(signal_origin_ns + symbols * SYMBOL_NS - $realtime);
endtask

// the release frame starts at a set point of the symbol, because that point decides
// whether the lane's reloaded write index lands on lane 0's or a symbol off
task automatic lane_reset_pulse(input int lane, input real held_symbols, input real phase);
  lane_write(lane, LANE_CTRL, 16'h0001);
  wait_symbols(held_symbols);
  wait_until_phase(phase);
  lane_write(lane, LANE_CTRL, 16'h0000);
endtask

// a change of reference counts from the strobe nearer to the old reference's next one, so
// the spacing lies between half a symbol period and one and a half. Two samples are allowed
// on each side: one for the sample grid of the new lane's strobe and one for its timing loop.
function automatic longint shortest_spacing();
  return longint'($rtoi(SYMBOL_NS / clk_period_ns / 2.0)) - 4;
endfunction

function automatic longint longest_spacing();
  return longint'($rtoi(1.5 * SYMBOL_NS / clk_period_ns)) + 4;
endfunction

function automatic real sample_symbols();
  return 2.0 * clk_period_ns / SYMBOL_NS;
endfunction

task automatic check_change_spacing(input string what, input real from_ns, input real to_ns);
  int first;
  int last;
  longint narrowest;
  longint widest;

  first = output_at(from_ns);
  last = output_at(to_ns) - 1;
  narrowest = longest_spacing();
  widest = 0;
  for (int j = first + 1; j <= last; j++) begin
    longint spacing;
    spacing = out_cycle[j] - out_cycle[j - 1];
    if (spacing < narrowest) narrowest = spacing;
    if (spacing > widest) widest = spacing;
  end
  if (narrowest < shortest_spacing() || widest > longest_spacing())
    fail($sformatf("%s: output spacing from %0d to %0d cycles, outside %0d to %0d", what, narrowest, widest,
                   shortest_spacing(), longest_spacing()));
  else
    note($sformatf("%s: output spacing from %0d to %0d cycles", what, narrowest, widest));
endtask

// mean latency in symbols from the transmitted symbol to its output, for outputs that the
// given alignment reproduces
function automatic real latency_of(int first, int last, int offset);
  real total;
  total = 0.0;
  for (int j = first; j <= last; j++) total += (out_time[j] - signal_origin_ns) / SYMBOL_NS - real'(j + offset);
  return total / real'(last - first + 1);
endfunction

task automatic mean_latency(input real from_ns, input real to_ns, input int reference, output real latency);
  int first;
  int last;
  int offset;
  int polarity;
  int agreement;

  first = output_at(from_ns);
  last = output_at(to_ns) - 1;
  align_outputs(first, 48, index_guess(first, reference, true_delay[reference]), 48, offset, polarity, agreement);
  latency = latency_of(first, last, offset);
endtask

// the outputs on either side of a reference change, each aligned on its own, so that a
// skipped or repeated symbol shows as a step of the offset and a missing strobe as a gap
task automatic check_splice(input string what, input real change_ns, input int reference_before,
                            input int reference_after, output int lost);
  int first[2];
  int last[2];
  int offset[2];
  int polarity;
  int agreement;
  int wrong;
  int shift;
  int repeated;
  int missing;
  longint narrowest;
  longint widest;
  real step;

  first[0] = output_at(change_ns - 64.0 * SYMBOL_NS);
  last[0] = output_at(change_ns) - 1;
  first[1] = output_at(change_ns + 4.0 * SYMBOL_NS);
  last[1] = output_at(change_ns + 68.0 * SYMBOL_NS) - 1;
  lost = 0;
  for (int w = 0; w < 2; w++) begin
    if (last[w] - first[w] < 48) begin
      fail($sformatf("%s: %0d outputs in the 64 symbol periods %s the change", what, last[w] - first[w] + 1,
                     (w == 0) ? "before" : "after"));
      lost += 64;
    end
  end
  if (lost != 0) begin
    note($sformatf("%s: symbols_lost at least %0d", what, lost));
    return;
  end

  wrong = 0;
  for (int w = 0; w < 2; w++) begin
    int reference;
    reference = (w == 0) ? reference_before : reference_after;
    align_outputs(first[w], 48, index_guess(first[w], reference, true_delay[reference]), 48, offset[w], polarity,
                  agreement);
    wrong += count_wrong(first[w], last[w], offset[w], polarity);
  end

  missing = 0;
  narrowest = longest_spacing();
  widest = 0;
  for (int j = first[0] + 1; j <= last[1]; j++) begin
    longint spacing;
    spacing = out_cycle[j] - out_cycle[j - 1];
    if (spacing < narrowest) narrowest = spacing;
    if (spacing > widest) widest = spacing;
    if (spacing > 99) missing += $rtoi(real'(spacing) / 50.0 - 0.5);
  end
  shift = offset[1] - offset[0];
  repeated = (shift < 0) ? -shift : 0;
  lost = wrong + missing + ((shift > 0) ? shift : 0);
  note($sformatf("%s: symbols_lost %0d (%0d skipped, %0d missing, %0d wrong), %0d repeated, spacing %0d to %0d cycles",
                 what, lost, (shift > 0) ? shift : 0, missing, wrong, repeated, narrowest, widest));
  if (lost != 0 || repeated != 0)
    fail($sformatf("%s: %0d symbols lost and %0d repeated at the reference change", what, lost, repeated));
  if (narrowest < shortest_spacing() || widest > longest_spacing())
    fail($sformatf("%s: output spacing from %0d to %0d cycles, outside %0d to %0d", what, narrowest, widest,
                   shortest_spacing(), longest_spacing()));

  // latency
  step = latency_of(first[1], last[1], offset[1]) - latency_of(first[0], last[0], offset[0]);
  note($sformatf("%s: latency step %0.3f symbol", what, step));
  if (step < -0.5 - 2.0 * sample_symbols() || step > 0.5 + 2.0 * sample_symbols())
    fail($sformatf("%s: latency moved by %0.3f symbol at the reference change", what, step));
endtask

// REF_LANE 0, lane 1 out of service with WEIGHT 0 and its clock stopped, and lane 0 reset;
// lanes 2 and 3 must carry the output, during the reset and after it
task automatic test_review_fallback();
  real reset_at;
  real released;
  real start;

  sources_on(40.0, 8.0);
  lane_running[1] = 1'b0;
  place_lane(0, 53);
  place_lane(1, 58);
  place_lane(2, 49);
  place_lane(3, 55);
  first_reset();
  read_lags();
  for (int g = 0; g < LANES; g++) lane_write(g, DELAY, 16'(true_delay[g]));
  lane_write(1, WEIGHT, 16'h0000);
  reg_write(REG_OUT_SHIFT, 16'h0004);
  wait_qualified(4'b1101, 200);
  run_search(4);
  expect_trim(2, 0, 0, 1'b1);
  expect_trim(3, 0, 0, 1'b1);
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(40);
  stream_ok("lanes 0, 2 and 3", start, $realtime, 0);

  // reference reset
  reset_at = $realtime;
  lane_write(0, LANE_CTRL, 16'h0001);
  expect_reg(REG_STATUS, 16'h00C1, 16'h00FF, "lane 0 in reset");
  wait_symbols(40);
  stream_ok("lane 0 in reset", reset_at + 3.0 * SYMBOL_NS, $realtime, 2);
  check_change_spacing("lane 0 in reset", reset_at - 4.0 * SYMBOL_NS, $realtime);

  // release and requalification
  lane_write(0, LANE_CTRL, 16'h0000);
  released = $realtime;
  wait_symbols(real'(true_delay[0]) + 32.0 + 40.0);
  expect_reg(REG_STATUS, 16'h80D0, 16'h80FF, "lanes 0, 2 and 3 qualified after lane 0's release");
  stream_ok("after lane 0's release", released + 3.0 * SYMBOL_NS, $realtime, 2);
  check_spacing("after lane 0's release", released, $realtime, 99);
endtask

// lane 1 reset and released, then lane 0 reset before lane 1 requalifies, so that lane 1
// serves as reference while it is neither qualified nor aligned
task automatic test_review_unaligned_reference();
  real start;
  real reset_at;
  int lost;
  int offset;
  logic [15:0] value;

  bring_up(40.0, 8.0, 53, 58, 49, 55);
  reg_write(REG_OUT_SHIFT, 16'h0004);
  wait_qualified(4'hF, 200);
  run_search(4);
  for (int g = 1; g < LANES; g++) expect_trim(g, 0, 0, 1'b1);
  start = $realtime;
  wait_symbols(64);

  // lane 1, released where its index reloads a symbol ahead, then lane 0 twenty symbols later
  lane_reset_pulse(1, 10.0, 0.0);
  wait_symbols(20);
  reset_at = $realtime;
  lane_write(0, LANE_CTRL, 16'h0001);
  expect_reg(REG_STATUS, 16'h00C1, 16'h00FF, "lane 0 in reset, lane 1 not yet qualified");

  // lane 1 requalifies as reference, and two searches run with lane 0 still in reset
  wait_qualified(4'b1110, 200);
  run_search(4);
  run_search(4);
  for (int g = 2; g < LANES; g++) begin
    lane_read(g, TRIM, value);
    if (trim_value(value) != 0) fail($sformatf("lane %0d TRIM %0d after lane 1 served unaligned", g, trim_value(value)));
  end
  wait_symbols(20);
  check_stream("lanes 1 and 0 reset", start, $realtime, 0, lost, offset);
  note($sformatf("symbols_lost %0d", lost));
endtask

// reference lane 0 reset and rejoined, with the outputs checked across the change; once the
// search has handed the role back, the latency must be what it was before the reset
task automatic reference_change(input string what);
  real reset_at;
  real latency[2];
  int lost;
  logic [15:0] status;

  mean_latency($realtime - 60.0 * SYMBOL_NS, $realtime, 0, latency[0]);
  reset_at = $realtime;
  lane_write(0, LANE_CTRL, 16'h0001);
  wait_symbols(70);
  check_splice(what, reset_at, 0, 1, lost);
  lane_write(0, LANE_CTRL, 16'h0000);
  wait_qualified(4'hF, 200);
  run_search(4);
  lane_read(0, LANE_STATUS, status);
  if (!status[2]) fail($sformatf("lane 0 LANE_STATUS 0x%04h after rejoining", status));
  wait_symbols(64);
  mean_latency($realtime - 60.0 * SYMBOL_NS, $realtime, 0, latency[1]);
  note($sformatf("%s: latency %0.3f symbol after lane 0 took the role back, %0.3f before", what, latency[1],
                 latency[0]));
  if (latency[1] - latency[0] < -2.0 * sample_symbols() || latency[1] - latency[0] > 2.0 * sample_symbols())
    fail($sformatf("%s: latency moved by %0.3f symbol over the change and the change back", what,
                   latency[1] - latency[0]));
endtask

// the delay is ramped so that the timing loop follows it and the lane's write index moves
// against lane 0's, which a step does not do
task automatic ramp_lane(input int lane, input real symbols);
  int steps;
  steps = 500 * magnitude($rtoi(symbols));
  for (int s = 0; s < steps; s++) begin
    lane_timing[lane] += symbols / real'(steps);
    wait_symbols(1);
  end
  wait_symbols(150);
endtask

task automatic shift_lane(input int lane, input int symbols);
  lane_delay[lane] += symbols;
  true_delay[lane] -= symbols;
  wait_symbols(10);
endtask

// reference changes after lane 1's delay steps, and after ramps that leave its write index
// more than a symbol ahead of lane 0's and then more than a symbol behind
task automatic test_review_reference_frame();
  bring_up(40.0, 8.0, 53, 58, 49, 55);
  reg_write(REG_OUT_SHIFT, 16'h0004);
  wait_qualified(4'hF, 200);
  run_search(4);
  for (int g = 1; g < LANES; g++) expect_trim(g, 0, 0, 1'b1);

  // steps, taken into TRIM
  shift_lane(1, -2);
  run_search(4);
  expect_trim(1, 2, 2, 1'b1);
  shift_lane(1, 4);
  run_search(4);
  expect_trim(1, -2, -4, 1'b1);
  wait_symbols(64);
  reference_change("reference to lane 1 after delay steps");

  // ramps
  ramp_lane(1, -2.0);
  run_search(4);
  expect_trim(1, -2, 0, 1'b1);
  reference_change("reference to lane 1 ahead after a ramp");
  ramp_lane(1, 4.0);
  run_search(4);
  expect_trim(1, -2, 0, 1'b1);
  reference_change("reference to lane 1 behind after a ramp");
endtask

// lane 1 reset in dwell 2 of a search and requalified in about dwell 7: it stays in the
// search set, so its term counts in lane 2's correlation reference again
task automatic test_review_search_rejoin();
  real dwell_ns;
  real search_start;

  bring_up(40.0, 8.0, 1021, 1027, 1018, 1024);
  lane_write(3, WEIGHT, 16'h0000);
  wait_qualified(4'b0111, 1200);
  run_search(4);
  expect_trim(1, 0, 0, 1'b1);
  expect_trim(2, 0, 0, 1'b1);

  search_start = $realtime;
  start_search(8, 1'b1);
  dwell_ns = 256.0 * SYMBOL_NS;
  #(search_start + 2.2 * dwell_ns - $realtime);

  // at this release point lane 1 comes back with its index or its byte pairing changed
  lane_reset_pulse(1, 40.0, 0.8);
  wait_qualified(4'b0111, 1200);
  note($sformatf("lane 1 qualified again in dwell %0.1f", ($realtime - search_start) / dwell_ns));
  finish_search();
  expect_trim(2, 0, 0, 1'b1);
endtask

// REF_LANE written with its own value after the reference lane's reset; the configured
// lane then serves again, and as reference reads aligned once it is qualified
task automatic test_review_ref_rewrite();
  logic [15:0] status;

  bring_up(40.0, 8.0, 53, 58, 49, 55);
  wait_qualified(4'hF, 200);
  run_search(4);
  lane_reset_pulse(0, 10.0, 0.0);
  reg_write(REG_REF_LANE, 16'h0000);
  wait_qualified(4'hF, 200);
  expect_reg(REG_STATUS, 16'h0F00, 16'h0F00, "REF_LANE rewritten with 0 after lane 0's reset");

  // a write of another value and back
  lane_reset_pulse(0, 10.0, 0.0);
  reg_write(REG_REF_LANE, 16'h0001);
  reg_write(REG_REF_LANE, 16'h0000);
  wait_qualified(4'hF, 200);
  expect_reg(REG_STATUS, 16'h0F00, 16'h0F00, "REF_LANE written with 1 and then 0 after lane 0's reset");
endtask


// REF_LANE moved to lane 1, 0.3 symbol behind lane 0, and back, with the moves spread over
// the symbol a tenth apart; a move that lands just after lane 0's strobe leaves lane 1's
// next strobe in the first half of lane 0's period, where it belongs with the old index
task automatic test_review_reference_timing();
  localparam int MOVES = 10;
  real start;
  real moved[MOVES + 1];
  real returned[MOVES];
  int lost;
  int offset;
  real lag;

  // lane 1's symbol lag behind lane 0; +reference_lag moves it to the edge cases
  if (!$value$plusargs("reference_lag=%f", lag)) lag = 0.3;
  sources_on(40.0, 8.0);
  lane_timing[1] = lane_timing[0] + lag;
  place_lane(0, 53);
  place_lane(1, 58);
  place_lane(2, 49);
  place_lane(3, 55);
  first_reset();
  read_lags();
  for (int g = 0; g < LANES; g++) lane_write(g, DELAY, 16'(true_delay[g]));
  reg_write(REG_OUT_SHIFT, 16'h0004);
  wait_qualified(4'hF, 200);
  run_search(4);
  for (int g = 1; g < LANES; g++) expect_trim(g, 0, 0, 1'b1);

  // Lane 1's strobe is still drifting in from 0.44 symbol behind lane 0 after the search,
  // which is too near half a symbol for the move to have one answer, so the moves wait.
  wait_symbols(200);
  start = $realtime;
  wait_symbols(16);

  // moves and returns
  for (int m = 0; m < MOVES; m++) begin
    wait_until_phase(real'(m) / real'(MOVES));
    moved[m] = $realtime;
    reg_write(REG_REF_LANE, 16'h0001);
    wait_symbols(8);
    wait_until_phase(real'(m) / real'(MOVES) + 0.05);
    returned[m] = $realtime;
    reg_write(REG_REF_LANE, 16'h0000);
    wait_symbols(8);
  end
  moved[MOVES] = $realtime;

  // one alignment over every move
  check_stream("moves of the reference to lane 1 and back", start, $realtime, 0, lost, offset);
  check_change_spacing("moves of the reference to lane 1 and back", start, $realtime);
  if (lost != 0) return;

  // latency over the four outputs ahead of each write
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

// lanes 0 and 1 carry the same data on clocks in one phase, and the clocks start after the NCO
// steps are written, lane 1's pair_lag edges after lane 0's, so that the two demodulators run
// alike and lane 1's buffer write strobes fall pair_lag clk cycles after lane 0's. At -218,750
// ppm the source symbols last 640 ns, which is 32 samples and one strobe every 64 cycles.
localparam int PAIR_PERIOD = 64;
localparam int PAIR_OUT_LATENCY = 33;
localparam int PAIR_LONGEST = PAIR_PERIOD * 3 / 2;
localparam int PAIR_SHORTEST = PAIR_PERIOD / 2 - 4;
localparam int PAIR_QUALIFIED = 130 * PAIR_PERIOD;
localparam int PAIR_RECORD_FROM = 160 * PAIR_PERIOD;
localparam int PAIR_RECORD_TO = 400 * PAIR_PERIOD;
localparam int PAIR_MOVED = 8;
localparam int PAIR_QUIET = 20;
localparam int PAIR_BEFORE = 8;
localparam int PAIR_AFTER = 24;
localparam real PAIR_CLOCKS_ON_NS = 20000.0;

int pair_write_latency = -1;
int pair_lag = 0;
longint pair_base;
longint pair_window;
longint pair_strobe;
int pair_reference_count;
longint pair_reference[512];

task automatic wait_cycles(input int count);
  repeat (count) @(negedge clk);
endtask

// a write of ALERT and one of LANE_CTRL take the same path from the frame to the register
// file, so the fall of status_alert after a cleared FIFO_OVF bit times every later write.
// Lane 3 carries no weight, and its overrun touches nothing else.
task automatic measure_write_latency(input string what);
  longint sent;
  int latency;

  lane_period_ns[3] = 9.0;
  #(2700.0);
  lane_period_ns[3] = 10.0;
  #(1000.0);
  if (status_alert !== 1'b1) begin
    fail($sformatf("%s: status_alert low after lane 3's FIFO overrun", what));
    return;
  end
  @(negedge clk);
  sent = cycle;
  reg_write(REG_ALERT, 16'h0008);
  #(200.0);
  if (status_alert !== 1'b0 || alert_change_cycle <= sent) begin
    fail($sformatf("%s: status_alert did not fall when FIFO_OVF of lane 3 was cleared", what));
    return;
  end
  latency = int'(alert_change_cycle - 1 - sent);
  if (pair_write_latency >= 0 && latency != pair_write_latency)
    fail($sformatf("%s: a register write takes %0d cycles from its frame, %0d before", what, latency,
                   pair_write_latency));
  pair_write_latency = latency;
endtask

// register write that lands at the given cycle of the trial
task automatic write_at(input longint target, input logic [6:0] address, input logic [15:0] data);
  wait_cycle(pair_base + target - longint'(pair_write_latency));
  reg_write(address, data);
endtask

function automatic int output_from(input longint trial_cycle);
  for (int j = 0; j < out_count; j++)
    if (out_cycle[j] >= pair_base + trial_cycle) return j;
  return out_count;
endfunction

function automatic bit outputs_steady(input int first, input int count);
  if (first < 1 || first + count > out_count) return 1'b0;
  for (int j = first; j < first + count; j++)
    if (out_cycle[j] - out_cycle[j - 1] != PAIR_PERIOD) return 1'b0;
  return 1'b1;
endfunction

// every trial starts from rst_n at the same point of the 20 ns lane byte pair and of the source
// timeline, so that it repeats the reference trial exactly up to its own events. The timing loop
// of a noiseless lane steps by a sample now and then, and only such a repeat fixes strobe pair T.
// Lane 1 stops and starts pair_lag lane clock periods after lane 0, so that it sends as many
// bytes as lane 0 and keeps its I/Q pairing from one trial to the next.
task automatic pair_start(input string what);
  @(negedge clk);
  if (cycle % 2 != 0) @(negedge clk);
  lane_running[0] = 1'b0;
  rst_n = 1'b0;
  #(real'(pair_lag) * lane_period_ns[1]);
  lane_running[1] = 1'b0;
  #(300.0 - real'(pair_lag) * lane_period_ns[1]);
  signal_origin_ns = $realtime;
  pair_base = cycle;
  rst_n = 1'b1;
  #(100.0);

  // set-up with the lane clocks stopped
  for (int g = 0; g < 2; g++) begin
    lane_write(g, SYM_FREQ_LO, 16'h0000);
    lane_write(g, SYM_FREQ_HI, 16'h0800);
    lane_write(g, SUB_FREQ_LO, 16'h0000);
    lane_write(g, SUB_FREQ_HI, 16'h1000);
    lane_write(g, DELAY, 16'(true_delay[g]));
  end
  lane_write(2, WEIGHT, 16'h0000);
  lane_write(3, WEIGHT, 16'h0000);
  #(signal_origin_ns + PAIR_CLOCKS_ON_NS - $realtime);
  lane_running[0] = 1'b1;
  #(real'(pair_lag) * lane_period_ns[1]);
  lane_running[1] = 1'b1;

  wait_cycle(pair_base + PAIR_QUALIFIED);
  expect_reg(REG_STATUS, 16'h0030, 16'h00FF, $sformatf("%s: lanes 0 and 1 qualified", what));
  measure_write_latency(what);
endtask

// the reference trial: no reset, and a window for the REF_LANE moves and strobe pair T where
// the strobes keep exactly 64 cycles
task automatic pair_reference_trial();
  int window;
  int pair;

  pair_start("reference trial");
  wait_cycle(pair_base + PAIR_RECORD_TO);
  window = -1;
  pair = -1;
  for (int j = output_from(PAIR_RECORD_FROM); j + PAIR_QUIET < out_count && window < 0; j++)
    if (outputs_steady(j, PAIR_QUIET)) window = j;
  if (window >= 0)
    for (int j = window + PAIR_QUIET + 4; j + PAIR_AFTER < out_count && pair < 0; j++)
      if (outputs_steady(j - PAIR_BEFORE, PAIR_BEFORE + PAIR_AFTER)) pair = j;
  if (pair < 0) begin
    fail("reference trial: no stretch of steady strobes for the REF_LANE moves and strobe pair T");
    return;
  end
  pair_window = out_cycle[window] - PAIR_OUT_LATENCY - pair_base;
  pair_strobe = out_cycle[pair] - PAIR_OUT_LATENCY - pair_base;
  pair_reference_count = 0;
  for (int j = window - 1; j <= pair + PAIR_AFTER; j++) begin
    pair_reference[pair_reference_count] = out_cycle[j] - pair_base;
    pair_reference_count++;
  end
  note($sformatf("reference trial: REF_LANE moves from cycle %0d, strobe pair T at cycle %0d, write latency %0d cycles",
                 pair_window, pair_strobe, pair_write_latency));
endtask

// lane 1 holds the role from the strobe after the first REF_LANE move up to the return, and
// the outputs of those strobes follow lane 1's, pair_lag cycles after lane 0's
function automatic longint expected_lag(input int r);
  longint strobe;
  strobe = pair_reference[r] - PAIR_OUT_LATENCY - pair_window;
  return (strobe > 0 && strobe <= PAIR_MOVED * PAIR_PERIOD) ? longint'(pair_lag) : 0;
endfunction

function automatic string lag_words();
  if (pair_lag == 0) return "in the same cycle as lane 0's";
  if (pair_lag == 1) return "one cycle after lane 0's";
  return $sformatf("%0d cycles after lane 0's", pair_lag);
endfunction

// with lane 1 as reference the outputs follow its strobes, so a lane 1 strobe a sample off
// its expected place moves the outputs against the reference trial
task automatic check_pair_lag(input string what);
  int first;
  longint moved;

  first = output_from(pair_reference[0]);
  for (int r = 0; r <= PAIR_QUIET; r++) begin
    moved = (first + r < out_count) ? out_cycle[first + r] - pair_base - pair_reference[r] : 0;
    if (first + r >= out_count || moved != expected_lag(r)) begin
      fail($sformatf("%s: lane 1's strobes are not %s, output %0d of the REF_LANE window %0d cycles off the reference trial, %0d expected",
                     what, lag_words(), r, moved, expected_lag(r)));
      return;
    end
  end
  note($sformatf("%s: lane 1's strobes come %s, as the outputs show through REF_LANE 1 and back", what,
                 lag_words()));
endtask

function automatic string symbol_label(input int relative);
  if (relative == 0) return "n";
  return $sformatf("n%s%0d", (relative < 0) ? "-" : "+", magnitude(relative));
endfunction

// outputs around symbol n, the one of strobe pair T, against the source data and the spacing limits
task automatic judge_pair_reset(input string what);
  int symbol_n;
  int offset[2];
  int polarity[2];
  int agreement[2];
  longint narrowest;
  longint widest;

  // the repeat of the reference trial up to symbol n
  symbol_n = output_from(pair_reference[0]);
  for (int r = 0; r < pair_reference_count - PAIR_AFTER; r++) begin
    if (symbol_n >= out_count || out_cycle[symbol_n] - pair_base != pair_reference[r] + expected_lag(r)) begin
      fail($sformatf("%s: outputs before the reset differ from the reference trial from output %0d", what, r));
      return;
    end
    symbol_n++;
  end
  symbol_n--;
  if (symbol_n < 32 || out_count - symbol_n <= PAIR_AFTER) begin
    fail($sformatf("%s: too few outputs around symbol n", what));
    return;
  end

  // data before and after
  align_outputs(symbol_n - 31, 32, index_guess(symbol_n - 31, 0, true_delay[0]), 48, offset[0], polarity[0],
                agreement[0]);
  if (agreement[0] != 32) begin
    fail($sformatf("%s: only %0d of the 32 outputs up to symbol n match the source", what, agreement[0]));
    return;
  end
  align_outputs(symbol_n + 1, PAIR_AFTER, offset[0], 4, offset[1], polarity[1], agreement[1]);
  if (agreement[1] != PAIR_AFTER || polarity[1] != polarity[0])
    fail($sformatf("%s: the %0d outputs after symbol n match no run of source symbols", what, PAIR_AFTER));
  else if (offset[1] > offset[0])
    fail($sformatf("%s: %0d combined symbols skipped after symbol n", what, offset[1] - offset[0]));
  else if (offset[1] < offset[0])
    fail($sformatf("%s: %0d combined symbols repeated after symbol n", what, offset[0] - offset[1]));

  // spacing
  narrowest = PAIR_LONGEST;
  widest = 0;
  for (int j = symbol_n - PAIR_BEFORE + 1; j <= symbol_n + PAIR_AFTER; j++) begin
    longint spacing;
    int carried[2];
    spacing = out_cycle[j] - out_cycle[j - 1];
    for (int k = 0; k < 2; k++)
      carried[k] = (j - 1 + k > symbol_n) ? j - 1 + k - symbol_n + offset[1] - offset[0] : j - 1 + k - symbol_n;
    if (spacing < narrowest) narrowest = spacing;
    if (spacing > widest) widest = spacing;
    if (spacing > PAIR_LONGEST || spacing < PAIR_SHORTEST)
      fail($sformatf("%s: out_valid of %s comes %0d cycles after that of %s, outside %0d to %0d (at T+%0d and T+%0d)",
                     what, symbol_label(carried[1]), spacing, symbol_label(carried[0]), PAIR_SHORTEST,
                     PAIR_LONGEST, out_cycle[j - 1] - pair_base - pair_strobe,
                     out_cycle[j] - pair_base - pair_strobe));
  end
  note($sformatf("%s: out_valid spacing from n-%0d to n+%0d between %0d and %0d cycles", what, PAIR_BEFORE,
                 PAIR_AFTER, narrowest, widest));
endtask

// a repeat of the reference trial in which lane 0's soft reset reaches the lane offset cycles
// after strobe pair T
task automatic pair_reset_trial(input int offset);
  string what;

  what = $sformatf("lane 0 reset at T+%0d", offset);
  pair_start(what);
  write_at(pair_window + PAIR_PERIOD / 2, REG_REF_LANE, 16'h0001);
  write_at(pair_window + PAIR_MOVED * PAIR_PERIOD + PAIR_PERIOD / 2, REG_REF_LANE, 16'h0000);
  write_at(pair_strobe + offset, lane_reg(0, LANE_CTRL), 16'h0001);
  wait_cycle(pair_base + pair_strobe + (PAIR_AFTER + 4) * PAIR_PERIOD);
  expect_reg(REG_STATUS, 16'h0021, 16'h00FF, $sformatf("%s: lane 0 in reset, lane 1 qualified", what));
  check_pair_lag(what);
  judge_pair_reset(what);
endtask

// the reset swept over the cycles before and of the strobe after strobe pair T; +reset_offset
// picks one cycle
task automatic pair_reset_sweep();
  int from;
  int to;

  from = 58;
  to = 68;
  if ($value$plusargs("reset_offset=%d", from)) to = from;
  pair_reference_trial();
  if (failures != 0) return;
  for (int offset = from; offset <= to; offset++) pair_reset_trial(offset);
endtask

// soft reset of reference lane 0 with lane 1 strobing in the same cycle
task automatic test_review_same_cycle_reset();
  // lane 1's clock is brought into lane 0's phase, 2.5 ns earlier
  sources_on(40.0, 0.0);
  rate_offset_ppm = -218750.0;
  lane_phase_deg[1] = lane_phase_deg[0];
  lane_timing[1] = lane_timing[0];
  place_lane(0, 40);
  place_lane(1, 40);
  place_lane(2, 49);
  place_lane(3, 55);
  lane_period_ns[1] = 7.5;
  #(12.0);
  lane_period_ns[1] = 10.0;
  first_reset();
  read_lags();
  pair_reset_sweep();
endtask

// Lane 1's clock is moved 7.5 ns later, into lane 0's phase one period behind, and its
// signal one lane clock period later, so that it sends lane 0's bytes one clk cycle behind.
task automatic pair_behind_start();
  sources_on(40.0, 0.0);
  rate_offset_ppm = -218750.0;
  lane_phase_deg[1] = lane_phase_deg[0];
  lane_timing[1] = lane_timing[0] + 10.0 / SYMBOL_NS * (1.0 + 1.0e-6 * rate_offset_ppm);
  place_lane(0, 40);
  place_lane(1, 40);
  place_lane(2, 49);
  place_lane(3, 55);
  lane_period_ns[1] = 17.5;
  #(12.0);
  lane_period_ns[1] = 10.0;
  pair_lag = 1;
  first_reset();
  read_lags();
endtask

// soft reset of reference lane 0 with lane 1 strobing one cycle later. At lane 0's symbol wrap
// lane 1 has not yet wrapped, so on a change of reference lane 1's next strobe belongs with
// the last symbol and the one after it gives the next.
task automatic test_review_partner_behind();
  pair_behind_start();
  pair_reset_sweep();
endtask

// Lanes 0 and 1 as in test_review_partner_behind. Lane 0 is reset and its clock stopped, and
// lane 1 then serves with WEIGHT 0, so no lane is qualified. Lane 0 is released while stopped,
// loads lane 1's write index and starts again on its old sample grid stop_symbols later, so its
// index trails lane 1's. Once lane 0 qualifies the count must start from lane 0's index and the
// latency return to what it was before the reset.
localparam int GAP_OUTPUTS = 32;
localparam int GAP_SETTLE = 176;
localparam int GAP_SERVED = 8;
localparam int GAP_QUALIFY = 40 + 32;
localparam real GAP_TOLERANCE = 0.25;

// mean latency in source symbols, from the symbol's place on lane 0's timeline to its output
function automatic real gap_latency(input int first, input int count, input int offset);
  real total;
  total = 0.0;
  for (int j = first; j < first + count; j++)
    total += (out_time[j] - signal_origin_ns) / SYMBOL_NS * (1.0 + 1.0e-6 * rate_offset_ppm)
             - real'(lane_delay[0]) - lane_timing[0] - real'(j + offset);
  return total / real'(count);
endfunction

task automatic gap_trial(input int stop_symbols, input int shift);
  string what;
  real symbol_ns;
  real released;
  real restart;
  int first[2];
  int offset[2];
  int polarity;
  int agreement;
  real latency[2];
  longint narrowest;
  longint widest;

  what = $sformatf("lane 0 stopped %0d symbols, restart shifted %0d cycles", stop_symbols, shift);
  symbol_ns = real'(PAIR_PERIOD) * clk_period_ns;
  pair_start(what);

  // latency before the reset
  wait_cycle(pair_base + GAP_SETTLE * PAIR_PERIOD);
  first[0] = out_count - GAP_OUTPUTS;
  align_outputs(first[0], GAP_OUTPUTS, index_guess(first[0], 0, true_delay[0]), 48, offset[0], polarity, agreement);
  if (agreement != GAP_OUTPUTS) begin
    fail($sformatf("%s: only %0d of the %0d outputs before the reset match the source", what, agreement,
                   GAP_OUTPUTS));
    return;
  end
  latency[0] = gap_latency(first[0], GAP_OUTPUTS, offset[0]);

  // lane 0 reset and stopped, lane 1 serving
  // The byte prepared at the last falling edge goes out first after the restart. The clock
  // stops only once that byte is an I, so that the port, out of its reset synchronizer two
  // edges later, pairs the bytes as before the stop.
  lane_write(0, LANE_CTRL, 16'h0001);
  do begin
    @(negedge lane0_clk);
    #(1.0);
  end while (!u_lane0.q_next);
  lane_running[0] = 1'b0;
  #(real'(GAP_SERVED) * symbol_ns);

  // no lane qualified
  lane_write(1, WEIGHT, 16'h0000);
  #(2.0 * symbol_ns);
  out_silent = 1'b1;
  silent_reason = "no lane is qualified";
  expect_reg(REG_STATUS, 16'h0001, 16'h80FF, $sformatf("%s: lane 0 in reset, lane 1 at WEIGHT 0", what));

  // release while stopped
  lane_write(0, LANE_CTRL, 16'h0000);
  released = $realtime;
  expect_reg(REG_STATUS, 16'h0000, 16'h80FF, $sformatf("%s: lane 0 released with its clock stopped", what));

  // The clock starts again near the symbol phase of its start in pair_start. Started far from
  // it, the timing loop of a fresh lane can settle half a symbol off. A fresh loop also comes to
  // rest anywhere in a window of some samples, so the shift moves lane 0's strobes against
  // lane 1's at the qualifying write; it is kept even to hold the byte pairing.
  restart = signal_origin_ns + PAIR_CLOCKS_ON_NS;
  restart += symbol_ns * $ceil((released + real'(stop_symbols) * symbol_ns - restart) / symbol_ns);
  restart += real'(shift) * clk_period_ns;
  #(restart - $realtime);
  lane_running[0] = 1'b1;

  // requalification
  #(real'(GAP_QUALIFY - 8) * symbol_ns);
  out_silent = 1'b0;
  #(real'(8 + 4 + GAP_OUTPUTS + 4) * symbol_ns);
  expect_reg(REG_STATUS, 16'h8010, 16'h80FF, $sformatf("%s: lane 0 qualified again", what));

  // outputs after the gap
  first[1] = output_at(released);
  if (first[1] >= out_count) begin
    fail($sformatf("%s: no output after lane 0 qualified again", what));
    return;
  end
  if (out_count - first[1] < GAP_OUTPUTS + 1) begin
    fail($sformatf("%s: %0d outputs after lane 0 qualified again, %0d expected", what, out_count - first[1],
                   GAP_OUTPUTS + 1));
    return;
  end

  // data and latency
  align_outputs(first[1], GAP_OUTPUTS, index_guess(first[1], 0, true_delay[0]), 48, offset[1], polarity, agreement);
  latency[1] = gap_latency(first[1], GAP_OUTPUTS, offset[1]);
  note($sformatf("%s: latency %0.3f symbols before the reset, %0.3f after the gap", what, latency[0], latency[1]));
  if (agreement != GAP_OUTPUTS)
    fail($sformatf("%s: only %0d of the first %0d outputs after the gap match the source", what, agreement,
                   GAP_OUTPUTS));
  else if (latency[1] - latency[0] < -GAP_TOLERANCE || latency[1] - latency[0] > GAP_TOLERANCE)
    fail($sformatf("%s: latency moved by %0.3f symbols over the time with no lane qualified", what,
                   latency[1] - latency[0]));

  // spacing
  narrowest = PAIR_LONGEST;
  widest = 0;
  for (int j = first[1] + 1; j < first[1] + GAP_OUTPUTS; j++) begin
    longint spacing;
    spacing = out_cycle[j] - out_cycle[j - 1];
    if (spacing < narrowest) narrowest = spacing;
    if (spacing > widest) widest = spacing;
  end
  if (narrowest < PAIR_PERIOD - 4 || widest > PAIR_PERIOD + 4)
    fail($sformatf("%s: out_valid spacing after the gap from %0d to %0d cycles, outside %0d to %0d", what,
                   narrowest, widest, PAIR_PERIOD - 4, PAIR_PERIOD + 4));
endtask

// Lane 0's restart is swept over 24 cycles, because where its fresh timing loop comes to rest
// against lane 1's strobes is not known ahead; +gap_stop and +gap_shift pick one trial.
task automatic test_review_gap_handover();
  int stop_symbols;
  int shift;

  pair_behind_start();
  if ($value$plusargs("gap_shift=%d", shift)) begin
    if (!$value$plusargs("gap_stop=%d", stop_symbols)) stop_symbols = 18;
    gap_trial(stop_symbols, shift);
  end else begin
    for (shift = -22; shift <= 2; shift += 2) gap_trial(18, shift);
    gap_trial(5, -12);
  end
endtask

// random fill on the lane pins, one byte per lane and clk cycle
task automatic scan_fill(input int cycles);
  for (int c = 0; c < cycles; c++) begin
    for (int g = 0; g < LANES; g++) lane_pin_byte[g] = 8'($urandom);
    @(negedge clk);
  end
endtask

// capture, shift, capture and shift again with four lanes qualified and combining, then back
// to function through rst_n; every assertion stays live throughout
task automatic test_review_scan_live();
  real start;
  real released;

  bring_up(40.0, 8.0, 53, 58, 49, 55);
  reg_write(REG_OUT_SHIFT, 16'h0004);
  wait_qualified(4'hF, 200);
  run_search(4);
  for (int g = 1; g < LANES; g++) expect_trim(g, 0, 0, 1'b1);
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(40);
  stream_ok("four lanes before test mode", start, $realtime, 0);

  // lane clocks stopped, weights left as they are
  for (int g = 0; g < LANES; g++) lane_running[g] = 1'b0;
  wait_symbols(2);
  expect_reg(REG_STATUS, 16'h00F0, 16'h00FF, "four lanes qualified with their clocks stopped");
  test_pins(1'b1);

  // capture, shift, capture, shift
  @(negedge clk);
  test_mode = 1'b1;
  scan_en = 1'b0;
  wait_cycles(50);
  scan_en = 1'b1;
  scan_fill(4000);
  scan_en = 1'b0;
  scan_fill(3);
  scan_en = 1'b1;
  scan_fill(4000);
  scan_en = 1'b0;
  wait_cycles(2);
  note("8,000 shift cycles with four lanes qualified");

  // back through rst_n
  rst_n = 1'b0;
  #(100.0);
  test_mode = 1'b0;
  chip_reset(300.0);
  released = $realtime;
  test_pins(1'b0);
  out_silent = 1'b1;
  silent_reason = "no lane can be qualified after rst_n";
  #(100.0);
  expect_reg(REG_VERSION, {REVISION, 8'(lags)}, 16'hFFFF, "VERSION after shift and rst_n");
  expect_reg(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS after shift and rst_n");
  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after shift and rst_n");

  // the lanes start as after a clean reset
  sources_on(40.0, 8.0);
  for (int g = 0; g < LANES; g++) lane_write(g, DELAY, 16'(true_delay[g]));
  reg_write(REG_OUT_SHIFT, 16'h0004);
  #(released + 80.0 * SYMBOL_NS - $realtime);
  out_silent = 1'b0;
  wait_qualified(4'hF, 200);
  run_search(4);
  for (int g = 1; g < LANES; g++) expect_trim(g, 0, 0, 1'b1);
  start = $realtime + 4.0 * SYMBOL_NS;
  wait_symbols(40);
  stream_ok("four lanes after shift and rst_n", start, $realtime, 0);
endtask

// the sustained run's carrier offset with its sign turned, so that CAR_FREQ must carry the
// sign bit of the carrier loop's frequency term
task automatic test_review_carrier_negative();
  real window_end;
  logic [15:0] status;
  logic [15:0] value;
  int samples;
  int nonnegative;
  int lowest;
  int highest;
  real total;
  real mean;

  carrier_offset_hz = -2000.0;
  bring_up(40.0, 8.0, 53, 58, 49, 55);
  wait_qualified(4'hF, 200);
  run_search(4);
  for (int g = 1; g < LANES; g++) expect_trim(g, 0, 0, 1'b1);
  wait_symbols(64);

  // steady window
  window_end = $realtime + 400.0 * SYMBOL_NS;
  lock_watch = 1'b1;
  samples = 0;
  nonnegative = 0;
  total = 0.0;
  lowest = 32767;
  highest = -32768;
  while ($realtime < window_end) begin
    int reading;
    reg_read(REG_STATUS, status);
    if (status[7:4] != 4'hF || !status[12] || !status[15])
      fail($sformatf("STATUS 0x%04h during the steady window", status));
    reg_read(REG_CAR_FREQ, value);
    reading = int'($signed(value));
    if (reading >= 0) begin
      if (nonnegative == 0)
        fail($sformatf("CAR_FREQ reads 0x%04h (%0d) with a -2 kHz carrier offset, a negative value expected",
                       value, reading));
      nonnegative++;
    end
    if (reading < lowest) lowest = reading;
    if (reading > highest) highest = reading;
    total += real'(reading);
    samples++;
    wait_symbols(4);
  end
  lock_watch = 1'b0;
  if (lock_low_edges != 0) fail($sformatf("status_lock low for %0d cycles of the window", lock_low_edges));

  // -2 kHz is minus one thousandth of a turn per symbol, -65.5 in the upper half of the frequency term
  mean = total / real'(samples);
  note($sformatf("CAR_FREQ %0.1f on average over %0d reads, from %0d to %0d", mean, samples, lowest, highest));
  if (nonnegative != 0)
    fail($sformatf("CAR_FREQ not negative in %0d of %0d reads with a -2 kHz carrier offset", nonnegative, samples));
  if (mean < -75.0 || mean > -56.0)
    fail($sformatf("CAR_FREQ %0.1f on average with a -2 kHz carrier offset, -75 to -56 expected", mean));
endtask
