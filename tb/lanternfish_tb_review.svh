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
  longint widest;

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
  widest = 0;
  for (int j = first[0] + 1; j <= last[1]; j++) begin
    longint spacing;
    spacing = out_cycle[j] - out_cycle[j - 1];
    if (spacing > widest) widest = spacing;
    if (spacing > 99) missing += $rtoi(real'(spacing) / 50.0 - 0.5);
  end
  shift = offset[1] - offset[0];
  repeated = (shift < 0) ? -shift : 0;
  lost = wrong + missing + ((shift > 0) ? shift : 0);
  note($sformatf("%s: symbols_lost %0d (%0d skipped, %0d missing, %0d wrong), %0d repeated, widest spacing %0d cycles",
                 what, lost, (shift > 0) ? shift : 0, missing, wrong, repeated, widest));
  if (lost != 0 || repeated != 0)
    fail($sformatf("%s: %0d symbols lost and %0d repeated at the reference change", what, lost, repeated));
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
  check_spacing("lane 0 in reset", reset_at - 4.0 * SYMBOL_NS, $realtime, 99);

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

// reference lane 0 reset and rejoined, with the outputs checked across the change
task automatic reference_change(input string what);
  real reset_at;
  int lost;
  logic [15:0] status;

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

