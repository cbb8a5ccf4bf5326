`timescale 1ns/1ps

module ir_shift_tb;

  // the longest chain holds 1,193 flip-flops, so 1,250 shifts fill every
  // chain with random data before the window opens
  localparam integer FILL_SHIFTS = 1250;
  localparam integer WINDOW_SHIFTS = 8;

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

  reg [8*256-1:0] vcd_file;
  integer seed;
  integer group;
  integer edge_count;
  integer unknown;
  integer sram_active;
  real window_start;
  wire [7:0] sram_enable;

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

  // the macros must stay idle in the activity, so every enable pin is watched
  assign sram_enable[0] = dut.\u_core.u_deskew_0.u_sram_0.u_macro .A_MEN | dut.\u_core.u_deskew_0.u_sram_0.u_macro .A_BIST_MEN | dut.\u_core.u_deskew_0.u_sram_0.u_macro .A_BIST_EN;
  assign sram_enable[1] = dut.\u_core.u_deskew_0.u_sram_1.u_macro .A_MEN | dut.\u_core.u_deskew_0.u_sram_1.u_macro .A_BIST_MEN | dut.\u_core.u_deskew_0.u_sram_1.u_macro .A_BIST_EN;
  assign sram_enable[2] = dut.\u_core.u_deskew_1.u_sram_0.u_macro .A_MEN | dut.\u_core.u_deskew_1.u_sram_0.u_macro .A_BIST_MEN | dut.\u_core.u_deskew_1.u_sram_0.u_macro .A_BIST_EN;
  assign sram_enable[3] = dut.\u_core.u_deskew_1.u_sram_1.u_macro .A_MEN | dut.\u_core.u_deskew_1.u_sram_1.u_macro .A_BIST_MEN | dut.\u_core.u_deskew_1.u_sram_1.u_macro .A_BIST_EN;
  assign sram_enable[4] = dut.\u_core.u_deskew_2.u_sram_0.u_macro .A_MEN | dut.\u_core.u_deskew_2.u_sram_0.u_macro .A_BIST_MEN | dut.\u_core.u_deskew_2.u_sram_0.u_macro .A_BIST_EN;
  assign sram_enable[5] = dut.\u_core.u_deskew_2.u_sram_1.u_macro .A_MEN | dut.\u_core.u_deskew_2.u_sram_1.u_macro .A_BIST_MEN | dut.\u_core.u_deskew_2.u_sram_1.u_macro .A_BIST_EN;
  assign sram_enable[6] = dut.\u_core.u_deskew_3.u_sram_0.u_macro .A_MEN | dut.\u_core.u_deskew_3.u_sram_0.u_macro .A_BIST_MEN | dut.\u_core.u_deskew_3.u_sram_0.u_macro .A_BIST_EN;
  assign sram_enable[7] = dut.\u_core.u_deskew_3.u_sram_1.u_macro .A_MEN | dut.\u_core.u_deskew_3.u_sram_1.u_macro .A_BIST_MEN | dut.\u_core.u_deskew_3.u_sram_1.u_macro .A_BIST_EN;

  always #5 clk = ~clk;

  // Group g shifts on rising edge g + 1 after scan_en rises and every fourth
  // edge after that. Its two scan inputs take new random bits on the falling
  // edge that follows, as the tester would drive them.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "ir_shift.vcd";
    seed = 11;
    for (group = 0; group < 4; group = group + 1)
      lane_data[group] = 8'd0;
    edge_count = 0;
    unknown = 0;
    sram_active = 0;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    while (edge_count < 4 * (FILL_SHIFTS + WINDOW_SHIFTS)) begin
      @(negedge clk);
      edge_count = edge_count + 1;
      group = (edge_count - 1) % 4;
      lane_data[group][1:0] = $random(seed);

      // The window opens one falling edge ahead of group 0's shift edge.
      // read_vcd annotates instance pins, so the dump reaches into the cells.
      if (edge_count == 4 * FILL_SHIFTS) begin
        window_start = $realtime;
        $dumpfile(vcd_file);
        $dumpvars(2, dut);
      end
      if (edge_count > 4 * FILL_SHIFTS && ^out_data === 1'bx)
        unknown = unknown + 1;
      if (sram_enable !== 8'h00)
        sram_active = sram_active + 1;
    end
    $dumpflush;

    $display("window %0.1f ns to %0.1f ns, %0d shifts per group", window_start, $realtime, WINDOW_SHIFTS);
    if (unknown == 0 && sram_active == 0)
      $display("IR_SHIFT_SIM PASS: every scan output known in the window, every SRAM idle");
    else if (unknown != 0)
      $display("IR_SHIFT_SIM FAIL: scan outputs unknown on %0d edges of the window", unknown);
    else
      $display("IR_SHIFT_SIM FAIL: an SRAM enable high on %0d edges of the shift", sram_active);
    $finish;
  end

endmodule
