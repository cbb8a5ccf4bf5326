diff --git a/tb/lanternfish_tb.sv b/tb/lanternfish_tb.sv
index adfa5b6..1e215c5 100644
--- a/tb/lanternfish_tb.sv
+++ b/tb/lanternfish_tb.sv
@@ -101,11 +101,13 @@ module lanternfish_tb;
   logic [7:0] held_data;
   longint out_clk_edges = 0;
   longint lock_low_edges = 0;
+  longint alert_high_edges = 0;
   bit lock_watch = 1'b0;
 
   always @(posedge out_clk) begin
     out_clk_edges++;
     if (lock_watch && status_lock !== 1'b1) lock_low_edges++;
+    if (lock_watch && status_alert !== 1'b0) alert_high_edges++;
     if (monitor_armed) begin
       if (rst_n !== 1'b1) begin
         if (out_valid !== 1'b0) fail("out_valid not low during rst_n");
@@ -133,6 +135,24 @@ module lanternfish_tb;
     end
   end
 
+  // cycle of the last change of each status pin, seen between clk edges
+  longint lock_change_cycle = 0;
+  longint alert_change_cycle = 0;
+  logic last_status_lock = 1'b0;
+  logic last_status_alert = 1'b0;
+
+  always @(negedge clk) begin
+    if (status_lock !== last_status_lock) lock_change_cycle = cycle;
+    if (status_alert !== last_status_alert) alert_change_cycle = cycle;
+    last_status_lock = status_lock;
+    last_status_alert = status_alert;
+  end
+
+  task automatic wait_cycle(input longint target);
+    if (cycle >= target) fail($sformatf("cycle %0d has passed", target));
+    while (cycle < target) @(negedge clk);
+  endtask
+
   // register access
   task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
     u_spi.write(address, data);
@@ -230,6 +250,7 @@ module lanternfish_tb;
     reg_read(REG_VERSION, version);
     lags = version[3:0];
     note($sformatf("VERSION 0x%04h, %0d correlator lags", version, lags));
+    if (version[15:8] != REVISION) fail($sformatf("VERSION 0x%04h, revision %0d expected", version, REVISION));
     if (!(lags inside {2, 4, 8})) begin
       fail($sformatf("VERSION reports %0d lags", lags));
       lags = 4;
diff --git a/tb/lanternfish_tb_pkg.sv b/tb/lanternfish_tb_pkg.sv
index 9362888..9b36351 100644
--- a/tb/lanternfish_tb_pkg.sv
+++ b/tb/lanternfish_tb_pkg.sv
@@ -21,6 +21,10 @@ package lanternfish_tb_pkg;
   localparam logic [6:0] REG_LOCK_THRESH = 7'h0D;
   localparam logic [6:0] REG_CAR_FREQ = 7'h0E;
 
+  // revision 2 and its ALERT bit
+  localparam logic [7:0] REVISION = 8'd2;
+  localparam logic [15:0] LOCK_LOST = 16'h0020;
+
   // lane register offsets
   localparam logic [6:0] LANE_CTRL = 7'h0;
   localparam logic [6:0] SUB_FREQ_LO = 7'h1;
diff --git a/tb/lanternfish_tb_tests.svh b/tb/lanternfish_tb_tests.svh
index 5e02cf4..b1b8e94 100644
--- a/tb/lanternfish_tb_tests.svh
+++ b/tb/lanternfish_tb_tests.svh
@@ -31,6 +31,10 @@ task automatic test_sustained();
     end
   end
 
+  // LOCK holds over the window, so LOCK_LOST must stay clear with status_alert enabled for it
+  reg_write(REG_ALERT, 16'h003F);
+  reg_write(REG_ALERT_MASK, 16'h003F);
+
   // the loop frequency terms wander by several steps from one read to the next, so their
   // means over the window are checked
   window_start = $realtime + 4.0 * SYMBOL_NS;
@@ -59,6 +63,8 @@ task automatic test_sustained();
   #(window_end - $realtime);
   lock_watch = 1'b0;
   if (lock_low_edges != 0) fail($sformatf("status_lock low for %0d cycles of the window", lock_low_edges));
+  if (alert_high_edges != 0) fail($sformatf("status_alert high for %0d cycles of the window", alert_high_edges));
+  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after the steady window");
 
   // 2 kHz is one thousandth of a turn per symbol, 65.5 in the upper half of the frequency term
   note($sformatf("CAR_FREQ %0.1f on average over %0d reads", carrier_total / real'(samples), samples));
@@ -294,17 +300,40 @@ task automatic test_two_lanes();
   wait_symbols(20);
   stream_ok("after the step writes", start - 60.0 * SYMBOL_NS, $realtime, 3);
 
-  // LOCK against LOCK_THRESH at twice and half the mean |Re u|, from out_data at OUT_SHIFT 5
+  // LOCK against LOCK_THRESH at twice and half the mean |Re u|, from out_data at OUT_SHIFT 5;
+  // its fall sets LOCK_LOST, which reaches status_alert only through ALERT_MASK bit 5
   level = (mean_level(start, $realtime) + 0.5) * 32.0;
+  reg_write(REG_ALERT, LOCK_LOST);
+  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT cleared with LOCK set");
   reg_write(REG_LOCK_THRESH, 16'($rtoi(2.0 * level)));
   wait_symbols(140);
   expect_reg(REG_STATUS, 16'h0000, 16'h1000, "LOCK with LOCK_THRESH at twice the signal");
   if (status_lock !== 1'b0) fail("status_lock high with LOCK_THRESH above the signal");
+  expect_reg(REG_ALERT, LOCK_LOST, 16'hFFFF, "LOCK_LOST after LOCK fell");
+  if (status_alert !== 1'b0) fail("status_alert high with LOCK_LOST and ALERT_MASK at its reset value");
+  reg_write(REG_ALERT_MASK, 16'h003F);
+  #(200.0);
+  if (status_alert !== 1'b1) fail("status_alert low with LOCK_LOST set and enabled");
   reg_write(REG_LOCK_THRESH, 16'($rtoi(0.5 * level)));
   wait_symbols(140);
   expect_reg(REG_STATUS, 16'h1000, 16'h1000, "LOCK with LOCK_THRESH at half the signal");
   if (status_lock !== 1'b1) fail("status_lock low with LOCK_THRESH below the signal");
 
+  // sticky until written with 1, and masked again by ALERT_MASK bit 5
+  expect_reg(REG_ALERT, LOCK_LOST, 16'hFFFF, "LOCK_LOST after LOCK returned");
+  if (status_alert !== 1'b1) fail("status_alert low with LOCK_LOST still set");
+  reg_write(REG_ALERT_MASK, 16'h001F);
+  #(200.0);
+  if (status_alert !== 1'b0) fail("status_alert high with LOCK_LOST masked again");
+  reg_write(REG_ALERT, 16'hFFDF);
+  expect_reg(REG_ALERT, LOCK_LOST, 16'hFFFF, "LOCK_LOST after writing 1 to every other bit");
+  reg_write(REG_ALERT_MASK, 16'h003F);
+  reg_write(REG_ALERT, LOCK_LOST);
+  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after clearing LOCK_LOST");
+  #(200.0);
+  if (status_alert !== 1'b0) fail("status_alert high after clearing LOCK_LOST");
+  expect_reg(REG_VERSION, {REVISION, 8'(lags)}, 16'hFFFF, "VERSION");
+
   // out_data saturates at OUT_SHIFT 0
   reg_write(REG_OUT_SHIFT, 16'h0000);
   start = $realtime + 2.0 * SYMBOL_NS;
@@ -395,7 +424,10 @@ task automatic test_resets();
   stream_ok("reference lane rejoined", start, $realtime, 0);
   check_level("reference lane rejoined", start, $realtime, unit, 3.0, 4.6);
 
-  // rst_n, with a write in the first frame after it
+  // rst_n, with a write in the first frame after it; LOCK was set, and rst_n clears ALERT and
+  // the lock history, so LOCK_LOST stays clear
+  if (status_lock !== 1'b1) fail("status_lock low before rst_n with four lanes combined");
+  reg_write(REG_ALERT_MASK, 16'h003F);
   chip_reset(400.0);
   released = $realtime;
   out_silent = 1'b1;
@@ -406,6 +438,8 @@ task automatic test_resets();
   expect_reg(lane_reg(0, DELAY), 16'(true_delay[0]), 16'hFFFF, "write in the first frame after rst_n");
   expect_reg(lane_reg(1, DELAY), 16'h0400, 16'hFFFF, "DELAY after rst_n");
   expect_reg(lane_reg(2, WEIGHT), 16'h0040, 16'hFFFF, "WEIGHT after rst_n");
+  expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "ALERT after rst_n");
+  expect_reg(REG_ALERT_MASK, 16'h001F, 16'hFFFF, "ALERT_MASK after rst_n");
   for (int g = 1; g < LANES; g++) lane_write(g, DELAY, 16'(true_delay[g]));
   #(released + 80.0 * SYMBOL_NS - $realtime);
   out_silent = 1'b0;
@@ -434,7 +468,7 @@ function automatic logic [15:0] reset_value(logic [6:0] address);
   end
   case (address)
     REG_ID: return 16'h4C46;
-    REG_VERSION: return 16'h0100 | 16'(lags);
+    REG_VERSION: return {REVISION, 8'(lags)};
     REG_ALERT_MASK: return 16'h001F;
     REG_CORR_CTRL: return 16'h0080;
     REG_CAR_GAIN: return 16'h1418;
@@ -459,7 +493,7 @@ function automatic logic [15:0] stored_bits(logic [6:0] address);
   end
   case (address)
     REG_REF_LANE: return 16'h0003;
-    REG_ALERT_MASK: return 16'h001F;
+    REG_ALERT_MASK: return 16'h003F;
     REG_CORR_CTRL: return 16'h00F2;
     REG_CORR_THRESH, REG_LOCK_THRESH: return 16'hFFFF;
     REG_CAR_GAIN: return 16'h1F1F;
@@ -696,6 +730,7 @@ task automatic test_mbist();
   real start;
   real unit;
   logic [15:0] status;
+  logic [15:0] held;
   real deadline;
 
   bring_up(40.0, 8.0, 53, 58, 49, 55);
@@ -718,10 +753,14 @@ task automatic test_mbist();
     stopped_march(start, offset, 4.0, 4.0, unit);
   end
 
-  // full March C-
+  // full March C-; no symbol reaches the lock detector while MBIST owns the SRAMs, so LOCK holds
+  // and LOCK_LOST stays clear
   reg_write(REG_MBIST_CTRL, 16'h0001);
   #(1000.0);
   out_silent = 1'b1;
+  reg_read(REG_STATUS, held);
+  note($sformatf("STATUS 0x%04h with MBIST running", held));
+  reg_write(REG_ALERT, LOCK_LOST);
   deadline = $realtime + 300000.0;
   do begin
     #(10000.0);
@@ -729,7 +768,8 @@ task automatic test_mbist();
   end while (!status[1] && $realtime < deadline);
   note($sformatf("MBIST_STATUS 0x%04h", status));
   if (status[3:0] != 4'b0110 || status[7:4] != 0) fail($sformatf("MBIST_STATUS 0x%04h after March C-", status));
-  expect_reg(REG_ALERT, 16'h0000, 16'h0010, "no MBIST_FAIL");
+  expect_reg(REG_ALERT, 16'h0000, 16'h0010 | LOCK_LOST, "no MBIST_FAIL or LOCK_LOST");
+  expect_reg(REG_STATUS, held | 16'h4000, 16'h5000, "LOCK while MBIST owns the SRAMs");
   if (status_alert !== 1'b0) fail("status_alert set after a passing MBIST");
   reg_write(REG_MBIST_CTRL, 16'h0000);
   start = $realtime;
@@ -921,6 +961,9 @@ endtask
 task automatic test_noiseless();
   real start;
   int count;
+  longint sent;
+  longint latency;
+  longint block_end;
 
   // lane 0 alone with its carrier turning at 2 kHz; the carrier loop's rotation must give
   // the same soft-symbol level at every phase, to within the 8-bit input steps
@@ -965,6 +1008,50 @@ task automatic test_noiseless();
   expect_reg(REG_STATUS, 16'h0000, 16'h1000, "LOCK with zero input and LOCK_THRESH 1");
   if (status_lock !== 1'b0) fail("status_lock high with zero input and LOCK_THRESH 1");
 
+  // A fall of LOCK sets LOCK_LOST one cycle later, and a write of 1 to it in that cycle must leave
+  // it set, while a write a cycle later clears it. With zero input and lane 0's timing frequency
+  // term cleared, a combined symbol follows every 50 cycles, so LOCK changes only at block ends
+  // exactly 3,200 cycles apart. A frame started on a falling edge of clk reaches ALERT a fixed
+  // number of cycles later, which the fall of status_alert gives, one cycle after the write.
+  lane_write(0, SYM_FREQ_HI, 16'h0A3D);
+  expect_reg(REG_ALERT, LOCK_LOST, 16'hFFFF, "LOCK_LOST after LOCK fell with zero input");
+  reg_write(REG_ALERT_MASK, 16'h003F);
+  @(negedge clk);
+  sent = cycle;
+  reg_write(REG_ALERT, LOCK_LOST);
+  #(200.0);
+  if (status_alert !== 1'b0 || alert_change_cycle <= sent) fail("status_alert did not fall when LOCK_LOST was cleared");
+  latency = alert_change_cycle - 1 - sent;
+  note($sformatf("a write of ALERT takes effect %0d cycles after its frame starts", latency));
+  reg_write(REG_LOCK_THRESH, 16'h0000);
+  wait_symbols(70);
+  if (status_lock !== 1'b1) fail("status_lock low with zero input and LOCK_THRESH 0");
+  block_end = lock_change_cycle;
+  for (int late = 0; late < 2; late++) begin
+    reg_write(REG_LOCK_THRESH, 16'h0001);
+    block_end += 3200;
+    wait_cycle(block_end + 1 + late - latency);
+    reg_write(REG_ALERT, LOCK_LOST);
+    #(200.0);
+    if (lock_change_cycle != block_end || status_lock !== 1'b0)
+      fail($sformatf("LOCK changed last at cycle %0d, expected to fall at %0d", lock_change_cycle, block_end));
+    if (late == 0) begin
+      expect_reg(REG_ALERT, LOCK_LOST, 16'hFFFF, "LOCK_LOST written with 1 in the cycle that sets it");
+      if (status_alert !== 1'b1 || alert_change_cycle != block_end + 2)
+        fail($sformatf("status_alert %b since cycle %0d, LOCK fell at %0d", status_alert, alert_change_cycle, block_end));
+    end else begin
+      expect_reg(REG_ALERT, 16'h0000, 16'hFFFF, "LOCK_LOST written with 1 in the cycle after it is set");
+      if (status_alert !== 1'b0 || alert_change_cycle != block_end + 3)
+        fail($sformatf("status_alert %b since cycle %0d, LOCK fell at %0d", status_alert, alert_change_cycle, block_end));
+    end
+    reg_write(REG_ALERT, LOCK_LOST);
+    reg_write(REG_LOCK_THRESH, 16'h0000);
+    block_end += 3200;
+    wait_cycle(block_end + 10);
+    if (lock_change_cycle != block_end || status_lock !== 1'b1)
+      fail($sformatf("LOCK changed last at cycle %0d, expected to rise at %0d", lock_change_cycle, block_end));
+  end
+
   // I bytes of 1 with the subcarrier NCO stopped: both references stay +1, DUMP_SHIFT 4
   // turns 25 samples into Z = Q = 1, so e_s = 1 and KI = 24 adds 2^16 to the frequency
   // term, one step of SUB_ADJ, at every symbol; the NCO phase stays in its first quadrant
@@ -1069,6 +1156,8 @@ task automatic test_test_mode();
   real unit;
   real left;
   int window;
+  int changes;
+  int misplaced;
 
   // data that repeat every 2048 symbols give every buffer word one known value once the
   // buffer has turned after lock, whatever the write index has become
@@ -1149,24 +1238,45 @@ task automatic test_test_mode();
   wait_symbols(40);
   stream_ok("after shift and rst_n", start, $realtime, 0);
   check_level("after shift and rst_n", start, $realtime, unit, 3.5, 4.5);
-endtask
 
-// shift on the group clocks, at RTL only: each lane's demodulator counts its symbols in SUB_ADJ
-// as in the noiseless run, two steps a symbol with I and Q bytes of 1, and a lane byte is 1 only
-// before the edge of its port's group, so a group that takes another group's edge, or more than
-// one edge in four, changes the count
-task automatic test_stagger();
-  int port_group[LANES] = '{3, 1, 2, 3};
-  int shifts;
-  int expected;
+  // shift on the group clocks from rst_n. Scan outputs are tied low at RTL, where the function
+  // runs on the staggered clocks, and 5,100 edges give each port 637 pairs of ones, 25.5 symbols,
+  // so that every demodulator counts exactly 25 with half a symbol to spare. A netlist shifts its
+  // chains instead, and passes more than a chain's length through every group, so the chain ends
+  // on out_data must change, each only after an edge of its own group.
+  chip_reset(300.0);
+  out_silent = 1'b1;
+  silent_reason = "no lane can be qualified after rst_n";
+  #(40.0);
+  stagger_setup();
+  test_pins(1'b1);
+  stagger_shift(5100, changes, misplaced);
+  if (changes == 0) begin
+    test_mode = 1'b0;
+    test_pins(1'b0);
+    #(100.0);
+    stagger_counts(5100, 50, 50);
+  end else begin
+    note($sformatf("%0d changes of the chain ends on out_data in 5100 shift edges", changes));
+    if (misplaced != 0) fail($sformatf("%0d changes of out_data after an edge of another chain group", misplaced));
+    rst_n = 1'b0;
+    #(100.0);
+    test_mode = 1'b0;
+    chip_reset(300.0);
+    test_pins(1'b0);
+    #(40.0);
+    expect_reg(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS after the staggered shift and rst_n");
+  end
+endtask
 
-  sources_on(0.0, 0.0);
+// each lane's demodulator counts its symbols in SUB_ADJ as in the noiseless run, two steps a symbol
+// with I and Q bytes of 1, and the lanes stop so that their bytes go straight to the pins
+task automatic stagger_setup();
   for (int g = 0; g < LANES; g++) begin
     lane_fixed[g] = 1'b1;
     lane_fixed_i[g] = 8'd1;
     lane_fixed_q[g] = 8'd1;
   end
-  first_reset();
   for (int g = 0; g < LANES; g++) begin
     lane_write(g, LANE_CTRL, 16'h0001);
     lane_write(g, SUB_FREQ_LO, 16'h0000);
@@ -1178,37 +1288,76 @@ task automatic test_stagger();
   #(100.0);
   for (int g = 0; g < LANES; g++) lane_write(g, LANE_CTRL, 16'h0000);
   for (int g = 0; g < LANES; g++) expect_reg(lane_reg(g, SUB_ADJ), 16'h0000, 16'hFFFF, "SUB_ADJ before shift");
+endtask
 
-  // edge 1 is the first rising edge of clk after scan_en rises, and group g takes edges g + 1,
-  // g + 5 and so on; 2,000 edges give each port 250 pairs of ones, or about 10 symbols
-  shifts = 2000;
+// Shift with a lane byte of 1 only before the edge of its port's group. Edge 1 is the first rising
+// edge of clk after scan_en rises, and group g takes edges g + 1, g + 5 and so on. out_data is
+// sampled before every edge, and a change is charged to the edge before it, which must be one of
+// the group that owns that chain end.
+task automatic stagger_shift(input int shifts, output int changes, output int misplaced);
+  int port_group[LANES] = '{3, 1, 2, 3};
+  logic [7:0] last_out;
+
+  changes = 0;
+  misplaced = 0;
   @(negedge clk);
   test_mode = 1'b1;
   scan_en = 1'b1;
+  #(clk_period_ns / 4.0);
+  last_out = out_data;
   for (int e = 1; e <= shifts; e++) begin
     for (int g = 0; g < LANES; g++) lane_pin_byte[g] = ((e - 1) % 4 == port_group[g]) ? 8'd1 : 8'd0;
     @(negedge clk);
+    #(clk_period_ns / 4.0);
+    for (int i = 0; i < 8; i++) begin
+      if (out_data[i] !== last_out[i]) begin
+        changes++;
+        if (i / 2 != (e - 1) % 4) misplaced++;
+      end
+    end
+    last_out = out_data;
   end
   scan_en = 1'b0;
-  test_mode = 1'b0;
-  #(100.0);
+endtask
 
-  expected = 2 * (shifts / 8 / 25);
+// a group that takes another group's edge, or more than one edge in four, changes a count
+task automatic stagger_counts(input int shifts, input int lowest, input int highest);
   for (int g = 0; g < LANES; g++) begin
     logic [15:0] value;
     lane_read(g, SUB_ADJ, value);
     note($sformatf("lane %0d SUB_ADJ %0d after %0d shift edges", g, $signed(value), shifts));
-    if ($signed(value) < expected - 2 || $signed(value) > expected)
+    if ($signed(value) < lowest || $signed(value) > highest)
       fail($sformatf("lane %0d SUB_ADJ %0d after %0d shift edges, expected %0d to %0d", g, $signed(value), shifts,
-                     expected - 2, expected));
+                     lowest, highest));
   end
 endtask
 
+// shift on the group clocks, at RTL only: 2,000 edges give each port 250 pairs of ones, or about
+// 10 symbols
+task automatic test_stagger();
+  int changes;
+  int misplaced;
+
+  sources_on(0.0, 0.0);
+  first_reset();
+  stagger_setup();
+  stagger_shift(2000, changes, misplaced);
+  test_mode = 1'b0;
+  #(100.0);
+  stagger_counts(2000, 18, 20);
+endtask
+
 // lane 1 three symbols off its DELAY against reference lane 0, with its buffer writes meeting the
 // correlator's reads
 task automatic test_read_priority();
+  localparam int MOVES = 5;
   real degrees;
   int pairing;
+  real start;
+  real moved[MOVES + 1];
+  real returned[MOVES];
+  int lost;
+  int offset;
 
   // lane 1 runs 0.36 symbol ahead of lane 0, which puts each of its buffer writes in the cycle
   // after the correlator's first read of lane 1 is granted, and its delay of 41 puts that write on
@@ -1237,4 +1386,39 @@ task automatic test_read_priority();
   expect_trim(2, -15, -15, 1'b1);
   read_phase(2, degrees);
   match_pairing(2, 0, degrees, 8.0, pairing);
+
+  // REF_LANE moved to lane 1 and back at five points of the symbol 0.2 apart. Lane 0 runs 0.36
+  // symbol behind lane 1, so at least one return lands between their strobes, where lane 0's next
+  // strobe belongs to the symbol already combined. One alignment must hold over every move, the
+  // latency must step by less than half a symbol with lane 1 and come back with lane 0.
+  start = $realtime + 4.0 * SYMBOL_NS;
+  wait_symbols(24);
+  for (int m = 0; m < MOVES; m++) begin
+    wait_until_phase(0.2 * real'(m));
+    moved[m] = $realtime;
+    reg_write(REG_REF_LANE, 16'h0001);
+    wait_symbols(6);
+    wait_until_phase(0.2 * real'(m));
+    returned[m] = $realtime;
+    reg_write(REG_REF_LANE, 16'h0000);
+    wait_symbols(6);
+  end
+  moved[MOVES] = $realtime;
+  check_stream("moves of the reference to lane 1 and back", start, $realtime, 0, lost, offset);
+  check_change_spacing("moves of the reference to lane 1 and back", start, $realtime);
+  if (lost != 0) return;
+  for (int m = 0; m < MOVES; m++) begin
+    real prior;
+    real during;
+    real later;
+    prior = latency_of(output_at(moved[m]) - 4, output_at(moved[m]) - 1, offset);
+    during = latency_of(output_at(returned[m]) - 4, output_at(returned[m]) - 1, offset);
+    later = latency_of(output_at(moved[m + 1]) - 4, output_at(moved[m + 1]) - 1, offset);
+    note($sformatf("move %0d: latency %0.3f, with lane 1 %0.3f, after the return %0.3f symbol", m, prior,
+                   during, later));
+    if (during - prior < -0.5 - 2.0 * sample_symbols() || during - prior > 0.5 + 2.0 * sample_symbols())
+      fail($sformatf("move %0d: latency moved by %0.3f symbol when lane 1 took the role", m, during - prior));
+    if (later - prior < -2.0 * sample_symbols() || later - prior > 2.0 * sample_symbols())
+      fail($sformatf("move %0d: latency moved by %0.3f symbol over the move and the return", m, later - prior));
+  end
 endtask
