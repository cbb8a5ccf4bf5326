`timescale 1ns/1ps

module lanternfish_tb;

  import lanternfish_tb_pkg::*;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  wire lane0_clk;
  wire lane1_clk;
  wire lane2_clk;
  wire lane3_clk;
  wire [7:0] lane0_data;
  wire [7:0] lane1_data;
  wire [7:0] lane2_data;
  wire [7:0] lane3_data;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire out_clk;
  wire [7:0] out_data;
  wire out_valid;
  wire status_lock;
  wire status_alert;

  lanternfish dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .lane0_clk    (lane0_clk),
    .lane0_data   (lane0_data),
    .lane1_clk    (lane1_clk),
    .lane1_data   (lane1_data),
    .lane2_clk    (lane2_clk),
    .lane2_data   (lane2_data),
    .lane3_clk    (lane3_clk),
    .lane3_data   (lane3_data),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .out_clk      (out_clk),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .status_lock  (status_lock),
    .status_alert (status_alert)
  );

  // lane clocks 1.0, 3.5, 6.0 and 8.5 ns after clk rises; lanes 2 and 3 start before the first
  // clk edge, so their FIFOs deliver a cycle ahead of lanes 0 and 1. Each data change falls on an
  // edge already in the period, to save simulator time steps, and never on a rising edge of clk,
  // which takes the lane bytes in test mode.
  lane_source #(.LANE(0), .FIRST_EDGE_NS(6.0), .DATA_NS(4.0)) u_lane0 (.lane_clk(lane0_clk), .lane_data(lane0_data));
  lane_source #(.LANE(1), .FIRST_EDGE_NS(8.5), .DATA_NS(1.5)) u_lane1 (.lane_clk(lane1_clk), .lane_data(lane1_data));
  lane_source #(.LANE(2), .FIRST_EDGE_NS(1.0), .DATA_NS(2.5)) u_lane2 (.lane_clk(lane2_clk), .lane_data(lane2_data));
  lane_source #(.LANE(3), .FIRST_EDGE_NS(3.5), .DATA_NS(2.5)) u_lane3 (.lane_clk(lane3_clk), .lane_data(lane3_data));

  spi_master u_spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  real clk_period_ns = 10.0;
  longint cycle = 0;
  int failures = 0;
  int lags = 4;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.2f us: %s", $realtime / 1000.0, message);
  endtask

  task automatic note(input string message);
    $display("[%0.2f us] %s", $realtime / 1000.0, message);
  endtask

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // output monitor
  localparam int OUT_DEPTH = 16384;
  int out_count = 0;
  int out_value[OUT_DEPTH];
  longint out_cycle[OUT_DEPTH];
  real out_time[OUT_DEPTH];
  bit monitor_armed = 1'b0;
  bit out_silent = 1'b0;
  string silent_reason = "";
  bit last_valid = 1'b0;
  bit held_known = 1'b0;
  logic [7:0] held_data;
  longint out_clk_edges = 0;
  longint lock_low_edges = 0;
  longint alert_high_edges = 0;
  bit lock_watch = 1'b0;

  always @(posedge out_clk) begin
    out_clk_edges++;
    if (lock_watch && status_lock !== 1'b1) lock_low_edges++;
    if (lock_watch && status_alert !== 1'b0) alert_high_edges++;
    if (monitor_armed) begin
      if (rst_n !== 1'b1) begin
        if (out_valid !== 1'b0) fail("out_valid not low during rst_n");
        held_known = 1'b0;
      end else if (out_valid === 1'b1) begin
        if (last_valid) fail("out_valid high for two cycles in a row");
        if (out_silent) fail($sformatf("symbol output while %s", silent_reason));
        if (out_count < OUT_DEPTH) begin
          out_value[out_count] = int'($signed(out_data));
          out_cycle[out_count] = cycle;
          out_time[out_count] = $realtime;
          out_count++;
        end
        held_data = out_data;
        held_known = 1'b1;
        if ($test$plusargs("show_outputs")) $display("OUT %0d %0.3f %0d", out_count, $realtime / 1000.0, out_value[out_count - 1]);
      end else if (out_valid !== 1'b0) begin
        fail("out_valid unknown");
      end else begin
        if (held_known && out_data !== held_data) fail("out_data changed while out_valid low");
        held_data = out_data;
        held_known = 1'b1;
      end
      last_valid = (out_valid === 1'b1);
    end
  end

  // cycle of the last change of each status pin, seen between clk edges
  longint lock_change_cycle = 0;
  longint alert_change_cycle = 0;
  logic last_status_lock = 1'b0;
  logic last_status_alert = 1'b0;

  always @(negedge clk) begin
    if (status_lock !== last_status_lock) lock_change_cycle = cycle;
    if (status_alert !== last_status_alert) alert_change_cycle = cycle;
    last_status_lock = status_lock;
    last_status_alert = status_alert;
  end

  task automatic wait_cycle(input longint target);
    if (cycle >= target) fail($sformatf("cycle %0d has passed", target));
    while (cycle < target) @(negedge clk);
  endtask

  // register access
  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    u_spi.write(address, data);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    u_spi.read(address, data);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [15:0] expected,
                            input logic [15:0] mask, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     what, address, value, expected, mask));
  endtask

  task automatic lane_write(input int lane, input logic [6:0] offset, input logic [15:0] data);
    reg_write(lane_reg(lane, offset), data);
  endtask

  task automatic lane_read(input int lane, input logic [6:0] offset, output logic [15:0] data);
    reg_read(lane_reg(lane, offset), data);
  endtask

  // a lane's byte pairing is unknown after its own reset, but all lanes matched against
  // one reference must agree on how that reference was paired
  bit [1:0] reference_pairings[LANES] = '{2'b11, 2'b11, 2'b11, 2'b11};

  // signal sources
  localparam int TIMELINE = 2100;
  int true_delay[LANES];
  real default_phase[LANES] = '{0.0, 12.0, -20.0, 25.0};
  real default_timing[LANES] = '{0.06, 0.09, 0.04, 0.08};

  task automatic sources_on(input real amplitude, input real noise);
    for (int g = 0; g < LANES; g++) begin
      lane_running[g] = 1'b1;
      lane_period_ns[g] = 10.0;
      lane_amplitude[g] = amplitude;
      lane_noise[g] = noise;
      lane_phase_deg[g] = default_phase[g];
      lane_timing[g] = default_timing[g];
      lane_pause_periods[g] = 0;
      lane_extra_byte[g] = 1'b0;
      lane_fixed[g] = 1'b0;
    end
  endtask

  // a lane whose buffer delay must be d to line up with the others
  task automatic place_lane(input int lane, input int d);
    true_delay[lane] = d;
    lane_delay[lane] = TIMELINE - d;
  endtask

  task automatic wait_symbols(input real symbols);
    #(symbols * SYMBOL_NS);
  endtask

  // rst_n is released on a symbol boundary of the source timeline, so that the lanes
  // restart in the same phase to their symbols as after the first reset
  task automatic chip_reset(input real low_ns);
    real release_ns;
    rst_n = 1'b0;
    #(low_ns);
    release_ns = signal_origin_ns + SYMBOL_NS * $ceil(($realtime - signal_origin_ns) / SYMBOL_NS);
    #(release_ns - $realtime);
    rst_n = 1'b1;
    reference_pairings = '{2'b11, 2'b11, 2'b11, 2'b11};
  endtask

  // rst_n gets a falling edge, so that asynchronous resets act from any start state in
  // simulation; the SPI domain has no clock before the first frame, so an empty frame
  // after the release gives its reset an edge
  task automatic first_reset();
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    #(299.0);
    signal_origin_ns = $realtime;
    rst_n = 1'b1;
    monitor_armed = 1'b1;
    #(u_spi.half_ns * 2.0);
    u_spi.cs_n = 1'b0;
    #(u_spi.half_ns * 2.0);
    u_spi.cs_n = 1'b1;
    #(u_spi.half_ns * 2.0);
  endtask

  task automatic read_lags();
    logic [15:0] version;
    reg_read(REG_VERSION, version);
    lags = version[3:0];
    note($sformatf("VERSION 0x%04h, %0d correlator lags", version, lags));
    if (version[15:8] != REVISION) fail($sformatf("VERSION 0x%04h, revision %0d expected", version, REVISION));
    if (!(lags inside {2, 4, 8})) begin
      fail($sformatf("VERSION reports %0d lags", lags));
      lags = 4;
    end
  endtask

  task automatic wait_qualified(input logic [3:0] mask, input real timeout_symbols);
    logic [15:0] status;
    real deadline;
    deadline = $realtime + timeout_symbols * SYMBOL_NS;
    do begin
      reg_read(REG_STATUS, status);
      if (status[7:4] == mask) return;
      wait_symbols(4);
    end while ($realtime < deadline);
    fail($sformatf("lanes qualified 0x%h, expected 0x%h", status[7:4], mask));
  endtask

  function automatic int trim_value(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int peak_lag(logic [15:0] lane_status);
    return int'($signed(lane_status[14:8]));
  endfunction

  task automatic show_lanes();
    logic [15:0] trim;
    logic [15:0] status;
    logic [15:0] phase;
    for (int g = 0; g < LANES; g++) begin
      lane_read(g, TRIM, trim);
      lane_read(g, LANE_STATUS, status);
      lane_read(g, PHASE, phase);
      note($sformatf("lane %0d TRIM %0d lag %0d LANE_STATUS 0x%04h PHASE %0.1f deg", g, trim_value(trim),
                     peak_lag(status), status, real'(phase) * 360.0 / 65536.0));
    end
  endtask

  // a search is started, then finished once CORR_STATUS counts it, so that a test can
  // read registers in between
  int search_count;
  bit search_auto;
  int search_dwell_log2;
  real search_end_ns;

  task automatic start_search(input int dwell_log2, input bit auto_mode = 1'b0);
    logic [15:0] status;
    reg_read(REG_CORR_STATUS, status);
    search_count = status[15:8];
    search_auto = auto_mode;
    search_dwell_log2 = dwell_log2;
    reg_write(REG_CORR_CTRL, 16'((dwell_log2 << 4) | (auto_mode ? 3 : 1)));
    search_end_ns = $realtime + real'(64 / lags) * real'(1 << dwell_log2) * SYMBOL_NS;
  endtask

  task automatic finish_search();
    logic [15:0] status;
    real deadline;
    if ($realtime < search_end_ns) #(search_end_ns - $realtime);
    deadline = $realtime + real'(64 / lags) * real'(1 << search_dwell_log2) * SYMBOL_NS + 40000.0;
    forever begin
      reg_read(REG_CORR_STATUS, status);
      if (status[15:8] != search_count[7:0] && (search_auto || !status[0])) break;
      if ($realtime > deadline) begin
        fail($sformatf("search not finished, CORR_STATUS 0x%04h", status));
        break;
      end
      wait_symbols(2);
    end
    note($sformatf("search %0d done, dwell %0d symbols", status[15:8], 1 << search_dwell_log2));
    if ($test$plusargs("verbose")) show_lanes();
  endtask

  task automatic run_search(input int dwell_log2, input bit auto_mode = 1'b0);
    start_search(dwell_log2, auto_mode);
    finish_search();
  endtask

  task automatic expect_trim(input int lane, input int trim, input int lag, input bit aligned);
    logic [15:0] value;
    logic [15:0] status;
    lane_read(lane, TRIM, value);
    lane_read(lane, LANE_STATUS, status);
    if (trim_value(value) != trim)
      fail($sformatf("lane %0d TRIM %0d, expected %0d", lane, trim_value(value), trim));
    if (peak_lag(status) != lag)
      fail($sformatf("lane %0d peak lag %0d, expected %0d", lane, peak_lag(status), lag));
    if (status[2] != aligned)
      fail($sformatf("lane %0d aligned %0b, expected %0b", lane, status[2], aligned));
  endtask

  // means over eight reads, because the loop frequency terms wander by a step from one
  // symbol to the next
  task automatic mean_adjust(input int lane, output real sub_mean, output real sym_mean);
    logic [15:0] value;
    sub_mean = 0.0;
    sym_mean = 0.0;
    for (int r = 0; r < 8; r++) begin
      lane_read(lane, SUB_ADJ, value);
      sub_mean += real'($signed(value)) / 8.0;
      lane_read(lane, SYM_ADJ, value);
      sym_mean += real'($signed(value)) / 8.0;
      wait_symbols(2);
    end
  endtask

  function automatic real angle_mod(real degrees, real turn);
    return degrees - turn * $floor(degrees / turn);
  endfunction

  function automatic real angle_distance(real a, real b, real turn);
    real d;
    d = angle_mod(a - b, turn);
    return (d > turn / 2.0) ? turn - d : d;
  endfunction

  task automatic read_phase(input int lane, output real degrees);
    logic [15:0] value;
    lane_read(lane, PHASE, value);
    degrees = real'(value) * 360.0 / 65536.0;
    note($sformatf("lane %0d PHASE %0.1f deg", lane, degrees));
  endtask

  // the phase of a lane relative to the reference, modulo the half turn that
  // the subcarrier loop leaves open, for each pairing of the two lanes' bytes
  function automatic real pairing_phase(int lane, int reference, bit lane_swapped, bit reference_swapped);
    real lane_angle;
    real reference_angle;
    lane_angle = lane_swapped ? 90.0 - lane_phase_deg[lane] : lane_phase_deg[lane];
    reference_angle = reference_swapped ? 90.0 - lane_phase_deg[reference] : lane_phase_deg[reference];
    return angle_mod(lane_angle - reference_angle, 180.0);
  endfunction

  task automatic match_pairing(input int lane, input int reference, input real degrees, input real tolerance,
                               output int combination);
    real best;
    bit [1:0] fitting;
    best = 360.0;
    combination = -1;
    fitting = 2'b00;
    for (int c = 0; c < 4; c++) begin
      real distance;
      distance = angle_distance(degrees, pairing_phase(lane, reference, c[0], c[1]), 180.0);
      if (distance <= tolerance && reference_pairings[reference][c[1]]) begin
        fitting[c[1]] = 1'b1;
        if (distance < best) begin
          best = distance;
          combination = c;
        end
      end
    end
    if (combination < 0)
      fail($sformatf("lane %0d PHASE %0.1f deg fits no pairing of lane and reference bytes", lane, degrees));
    else
      reference_pairings[reference] = fitting;
  endtask

  // output checks
  function automatic int decision(int j);
    return (out_value[j] >= 0) ? 1 : -1;
  endfunction

  function automatic int output_at(real t_ns);
    int low;
    int high;
    low = 0;
    high = out_count;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (out_time[middle] < t_ns) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // time of the first output after t, where the output resumes after a pause
  function automatic real resumed_at(real t_ns);
    int first;
    first = output_at(t_ns);
    return (first < out_count) ? out_time[first] : $realtime;
  endfunction

  // transmitted index of output j, estimated from its time and the reference lane's delay
  function automatic int index_guess(int j, int reference, int reference_delay);
    real position;
    position = (out_time[j] - signal_origin_ns) / SYMBOL_NS * (1.0 + 1.0e-6 * rate_offset_ppm)
               - real'(lane_delay[reference])
               - lane_timing[reference];
    return $rtoi($floor(position)) - reference_delay - j;
  endfunction

  task automatic align_outputs(input int first, input int count, input int guess, input int span,
                               output int offset, output int polarity, output int agreement);
    agreement = -1;
    offset = guess;
    polarity = 1;
    for (int candidate = guess - span; candidate <= guess + span; candidate++) begin
      int score;
      score = 0;
      for (int j = first; j < first + count; j++) score += decision(j) * symbol_value(j + candidate);
      if (magnitude(score) > agreement) begin
        agreement = magnitude(score);
        offset = candidate;
        polarity = (score >= 0) ? 1 : -1;
      end
    end
  endtask

  function automatic int count_wrong(int first, int last, int offset, int polarity);
    int wrong;
    wrong = 0;
    for (int j = first; j <= last; j++)
      if (decision(j) * polarity != symbol_value(j + offset)) wrong++;
    return wrong;
  endfunction

  // outputs between two times: one latency and polarity must reproduce every
  // transmitted symbol, with no gap in the strobes
  task automatic check_stream(input string what, input real from_ns, input real to_ns,
                              input int reference, output int lost, output int offset);
    int first;
    int last;
    int polarity;
    int agreement;
    int expected;
    int missing;
    first = output_at(from_ns);
    last = output_at(to_ns) - 1;
    expected = $rtoi((to_ns - from_ns) / SYMBOL_NS);
    lost = expected;
    offset = 0;
    if (last - first + 1 < expected - 2) begin
      fail($sformatf("%s: %0d outputs in %0d symbol periods", what, last - first + 1, expected));
      if (last - first < 16) return;
    end
    align_outputs(first, (last - first + 1 > 64) ? 64 : last - first + 1,
                  index_guess(first, reference, true_delay[reference]), 48, offset, polarity, agreement);
    lost = count_wrong(first, last, offset, polarity);
    missing = 0;
    for (int j = first + 1; j <= last; j++)
      if (out_cycle[j] - out_cycle[j - 1] > 75) missing += $rtoi(real'(out_cycle[j] - out_cycle[j - 1]) / 50.0 - 0.5);
    lost += missing;
    if (lost != 0)
      fail($sformatf("%s: %0d of %0d symbols lost (%0d missing)", what, lost, last - first + 1, missing));
    else
      note($sformatf("%s: %0d symbols correct", what, last - first + 1));
  endtask

  task automatic stream_ok(input string what, input real from_ns, input real to_ns, input int reference);
    int lost;
    int offset;
    check_stream(what, from_ns, to_ns, reference, lost, offset);
  endtask

  // least-squares slope of strobe cycle against output number, so that the timing loop's
  // one-sample steps at the window ends do not bias it
  function automatic real cycles_per_output(int first, int last);
    real mean_index;
    real mean_cycle;
    real covariance;
    real variance;
    if (last <= first) return 0.0;
    mean_index = 0.0;
    mean_cycle = 0.0;
    for (int j = first; j <= last; j++) begin
      mean_index += real'(j - first);
      mean_cycle += real'(out_cycle[j] - out_cycle[first]);
    end
    mean_index /= real'(last - first + 1);
    mean_cycle /= real'(last - first + 1);
    covariance = 0.0;
    variance = 0.0;
    for (int j = first; j <= last; j++) begin
      covariance += (real'(j - first) - mean_index) * (real'(out_cycle[j] - out_cycle[first]) - mean_cycle);
      variance += (real'(j - first) - mean_index) * (real'(j - first) - mean_index);
    end
    return covariance / variance;
  endfunction

  function automatic real mean_level(real from_ns, real to_ns);
    int first;
    int last;
    real total;
    first = output_at(from_ns);
    last = output_at(to_ns) - 1;
    total = 0.0;
    for (int j = first; j <= last; j++) total += real'(magnitude(out_value[j]));
    return (last >= first) ? total / real'(last - first + 1) : 0.0;
  endfunction

  // every soft symbol magnitude inside a band, in units of one lane's contribution
  task automatic check_level(input string what, input real from_ns, input real to_ns, input real unit,
                             input real low, input real high);
    int first;
    int last;
    int outside;
    real smallest;
    real largest;
    first = output_at(from_ns);
    last = output_at(to_ns) - 1;
    outside = 0;
    smallest = 1.0e9;
    largest = 0.0;
    for (int j = first; j <= last; j++) begin
      real level;
      level = real'(magnitude(out_value[j])) / unit;
      if (level < smallest) smallest = level;
      if (level > largest) largest = level;
      if (level < low || level > high) outside++;
    end
    if (last < first) fail($sformatf("%s: no outputs", what));
    else if (outside != 0)
      fail($sformatf("%s: %0d of %0d soft symbols outside %0.1f to %0.1f lanes (%0.2f to %0.2f)",
                     what, outside, last - first + 1, low, high, smallest, largest));
    else
      note($sformatf("%s: %0d soft symbols between %0.2f and %0.2f lanes", what, last - first + 1,
                     smallest, largest));
  endtask

  // means of the soft-symbol magnitude over blocks of outputs, with half an LSB added
  // back to the floored out_data
  task automatic check_flat(input string what, input real from_ns, input real to_ns, input int block,
                            input real ratio);
    int first;
    int last;
    real lowest;
    real highest;
    first = output_at(from_ns);
    last = output_at(to_ns) - 1;
    lowest = 1.0e9;
    highest = 0.0;
    for (int j = first; j + block - 1 <= last; j += block) begin
      real total;
      total = 0.0;
      for (int k = j; k < j + block; k++)
        total += (out_value[k] < 0) ? -0.5 - real'(out_value[k]) : real'(out_value[k]) + 0.5;
      total /= real'(block);
      if (total < lowest) lowest = total;
      if (total > highest) highest = total;
    end
    if (highest == 0.0 || highest > ratio * lowest)
      fail($sformatf("%s: soft-symbol level of blocks of %0d from %0.2f to %0.2f", what, block, lowest, highest));
    else
      note($sformatf("%s: soft-symbol level of blocks of %0d from %0.2f to %0.2f", what, block, lowest, highest));
  endtask

  task automatic check_spacing(input string what, input real from_ns, input real to_ns, input int longest);
    int first;
    int last;
    longint widest;
    first = output_at(from_ns);
    last = output_at(to_ns) - 1;
    widest = 0;
    for (int j = first + 1; j <= last; j++)
      if (out_cycle[j] - out_cycle[j - 1] > widest) widest = out_cycle[j] - out_cycle[j - 1];
    if (widest > longest) fail($sformatf("%s: %0d cycles between symbols", what, widest));
  endtask

  // bit error rate and soft-symbol SNR, with the polarity taken again for each block of
  // 128 symbols so that a carrier loop slip at low signal-to-noise costs one block only;
  // out_data is floored, so half an LSB is added back before the SNR is taken
  task automatic output_quality(input real from_ns, input real to_ns, input int reference,
                                output real rate, output real snr_db);
    int first;
    int last;
    int offset;
    int polarity;
    int agreement;
    int errors;
    int count;
    real sum;
    real square;
    real mean;
    first = output_at(from_ns);
    last = output_at(to_ns) - 1;
    rate = 0.5;
    snr_db = -99.0;
    if (last - first < 256) begin
      fail("too few outputs for an error rate");
      return;
    end
    align_outputs(first, 256, index_guess(first, reference, true_delay[reference]), 48, offset, polarity,
                  agreement);
    errors = 0;
    count = 0;
    sum = 0.0;
    square = 0.0;
    for (int block = first; block + 128 <= last + 1; block += 128) begin
      int wrong;
      int sign;
      wrong = count_wrong(block, block + 127, offset, 1);
      sign = (wrong < 64) ? 1 : -1;
      errors += (wrong < 64) ? wrong : 128 - wrong;
      for (int j = block; j < block + 128; j++) begin
        real value;
        value = (real'(out_value[j]) + 0.5) * real'(sign * symbol_value(j + offset));
        sum += value;
        square += value * value;
        count++;
      end
    end
    rate = real'(errors) / real'(count);
    mean = sum / real'(count);
    snr_db = 10.0 * $log10(mean * mean / (square / real'(count) - mean * mean));
  endtask

  // common start: reset, four lanes at the given delays, program them
  task automatic bring_up(input real amplitude, input real noise, input int d0, input int d1,
                          input int d2, input int d3);
    sources_on(amplitude, noise);
    place_lane(0, d0);
    place_lane(1, d1);
    place_lane(2, d2);
    place_lane(3, d3);
    first_reset();
    read_lags();
    for (int g = 0; g < LANES; g++) lane_write(g, DELAY, 16'(true_delay[g]));
  endtask

  `include "lanternfish_tb_tests.svh"
  `include "lanternfish_tb_review.svh"

  string test_name = "sustained";

  initial begin
    real limit_us;
    limit_us = 12000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog, %s still running", test_name));
    $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
    $finish;
  end

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "sustained": test_sustained();
      "search": test_search();
      "two_lanes": test_two_lanes();
      "resets": test_resets();
      "spi": test_spi();
      "mbist": test_mbist();
      "delay_range": test_delay_range();
      "lane_input": test_lane_input();
      "noiseless": test_noiseless();
      "test_mode": test_test_mode();
      "read_priority": test_read_priority();
      "review_fallback": test_review_fallback();
      "review_unaligned_reference": test_review_unaligned_reference();
      "review_reference_frame": test_review_reference_frame();
      "review_search_rejoin": test_review_search_rejoin();
      "review_ref_rewrite": test_review_ref_rewrite();
      "review_reference_timing": test_review_reference_timing();
      "review_same_cycle_reset": test_review_same_cycle_reset();
      "review_partner_behind": test_review_partner_behind();
      "review_gap_handover": test_review_gap_handover();
      "review_scan_live": test_review_scan_live();
      "review_carrier_negative": test_review_carrier_negative();
      "stagger": test_stagger();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (u_spi.miso_errors != 0) fail($sformatf("spi_miso not low outside read data %0d times", u_spi.miso_errors));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
    $finish;
  end

endmodule
