`timescale 1ns/1ps

module chain_flush_tb;

  localparam integer SHIFTS = 1400;
  localparam integer LONGEST = 1300;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b0;
  reg [3:0] lane_clk = 4'b0;
  reg [7:0] lane_data [0:3];
  reg spi_sclk = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;

  wire spi_miso;
  wire out_clk;
  wire [7:0] out_data;
  wire out_valid;
  wire status_lock;
  wire status_alert;

  reg scan_in [0:7][0:SHIFTS-1];
  reg scan_out [0:7][0:SHIFTS-1];
  integer shift_count [0:3];
  integer seed;
  integer chain;
  integer group;
  integer delay;
  integer index;
  integer matched;
  integer expected;
  integer failures;
  integer edge_count;

  lanternfish dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .lane0_clk(lane_clk[0]),
    .lane1_clk(lane_clk[1]),
    .lane2_clk(lane_clk[2]),
    .lane3_clk(lane_clk[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .status_lock(status_lock),
    .status_alert(status_alert)
  );

  always #5 clk = ~clk;

  // scan pattern
  initial begin
    seed = 7;
    for (chain = 0; chain < 8; chain = chain + 1)
      for (index = 0; index < SHIFTS; index = index + 1)
        scan_in[chain][index] = $random(seed);
    for (group = 0; group < 4; group = group + 1) begin
      lane_data[group] = 8'd0;
      shift_count[group] = 0;
    end
  end

  // group g shifts on rising edges g + 1, g + 5 and so on after scan_en
  // rises; its inputs change and its outputs are read on the falling edge
  // that follows
  initial begin
    edge_count = 0;
    repeat (4) @(negedge clk);
    for (group = 0; group < 4; group = group + 1) begin
      lane_data[group][0] = scan_in[2 * group][0];
      lane_data[group][1] = scan_in[2 * group + 1][0];
    end
    scan_en = 1'b1;
    while (shift_count[3] < SHIFTS) begin
      @(negedge clk);
      edge_count = edge_count + 1;
      group = (edge_count - 1) % 4;
      index = shift_count[group];
      scan_out[2 * group][index] = out_data[2 * group];
      scan_out[2 * group + 1][index] = out_data[2 * group + 1];
      shift_count[group] = index + 1;
      if (index + 1 < SHIFTS) begin
        lane_data[group][0] = scan_in[2 * group][index + 1];
        lane_data[group][1] = scan_in[2 * group + 1][index + 1];
      end
    end

    // each chain's length is the shift count at which its output repeats
    // its input
    failures = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      matched = 0;
      for (delay = 1; delay <= LONGEST && !matched; delay = delay + 1) begin
        matched = 1;
        for (index = delay; index < SHIFTS; index = index + 1)
          if (scan_out[chain][index] !== scan_in[chain][index - delay + 1])
            matched = 0;
        if (matched) begin
          expected = 0;
          if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected) || expected == delay)
            $display("chain %0d: %0d flip-flops, flushed", chain, delay);
          else begin
            $display("chain %0d: %0d flip-flops, the layout reports %0d", chain, delay, expected);
            failures = failures + 1;
          end
        end
      end
      if (!matched) begin
        $display("chain %0d: output never repeats the input", chain);
        failures = failures + 1;
      end
    end
    if (failures == 0)
      $display("CHAIN_FLUSH PASS: every chain shifts");
    else
      $display("CHAIN_FLUSH FAIL: %0d chains", failures);
    $finish;
  end

endmodule
