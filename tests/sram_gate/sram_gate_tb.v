`timescale 1ns/1ps

module sram_gate_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg test_mode = 1'b0;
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

  wire [7:0] macro_men;
  wire [7:0] macro_bist_men;
  wire [7:0] macro_bist_en;

  integer seed;
  integer lane;
  integer bit_index;
  integer burst;
  integer failures;
  integer idle_cycles;
  reg [7:0] men_seen;
  reg [7:0] bist_seen;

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

  // macro pins, by the instance names that synthesis keeps in the flat netlist
`ifdef NETLIST
  assign macro_men[0] = dut.\u_core.u_deskew_0.u_sram_0.u_macro .A_MEN;
  assign macro_bist_men[0] = dut.\u_core.u_deskew_0.u_sram_0.u_macro .A_BIST_MEN;
  assign macro_bist_en[0] = dut.\u_core.u_deskew_0.u_sram_0.u_macro .A_BIST_EN;
  assign macro_men[1] = dut.\u_core.u_deskew_0.u_sram_1.u_macro .A_MEN;
  assign macro_bist_men[1] = dut.\u_core.u_deskew_0.u_sram_1.u_macro .A_BIST_MEN;
  assign macro_bist_en[1] = dut.\u_core.u_deskew_0.u_sram_1.u_macro .A_BIST_EN;
  assign macro_men[2] = dut.\u_core.u_deskew_1.u_sram_0.u_macro .A_MEN;
  assign macro_bist_men[2] = dut.\u_core.u_deskew_1.u_sram_0.u_macro .A_BIST_MEN;
  assign macro_bist_en[2] = dut.\u_core.u_deskew_1.u_sram_0.u_macro .A_BIST_EN;
  assign macro_men[3] = dut.\u_core.u_deskew_1.u_sram_1.u_macro .A_MEN;
  assign macro_bist_men[3] = dut.\u_core.u_deskew_1.u_sram_1.u_macro .A_BIST_MEN;
  assign macro_bist_en[3] = dut.\u_core.u_deskew_1.u_sram_1.u_macro .A_BIST_EN;
  assign macro_men[4] = dut.\u_core.u_deskew_2.u_sram_0.u_macro .A_MEN;
  assign macro_bist_men[4] = dut.\u_core.u_deskew_2.u_sram_0.u_macro .A_BIST_MEN;
  assign macro_bist_en[4] = dut.\u_core.u_deskew_2.u_sram_0.u_macro .A_BIST_EN;
  assign macro_men[5] = dut.\u_core.u_deskew_2.u_sram_1.u_macro .A_MEN;
  assign macro_bist_men[5] = dut.\u_core.u_deskew_2.u_sram_1.u_macro .A_BIST_MEN;
  assign macro_bist_en[5] = dut.\u_core.u_deskew_2.u_sram_1.u_macro .A_BIST_EN;
  assign macro_men[6] = dut.\u_core.u_deskew_3.u_sram_0.u_macro .A_MEN;
  assign macro_bist_men[6] = dut.\u_core.u_deskew_3.u_sram_0.u_macro .A_BIST_MEN;
  assign macro_bist_en[6] = dut.\u_core.u_deskew_3.u_sram_0.u_macro .A_BIST_EN;
  assign macro_men[7] = dut.\u_core.u_deskew_3.u_sram_1.u_macro .A_MEN;
  assign macro_bist_men[7] = dut.\u_core.u_deskew_3.u_sram_1.u_macro .A_BIST_MEN;
  assign macro_bist_en[7] = dut.\u_core.u_deskew_3.u_sram_1.u_macro .A_BIST_EN;
`else
  assign macro_men[0] = dut.u_core.u_deskew_0.u_sram_0.u_macro.A_MEN;
  assign macro_bist_men[0] = dut.u_core.u_deskew_0.u_sram_0.u_macro.A_BIST_MEN;
  assign macro_bist_en[0] = dut.u_core.u_deskew_0.u_sram_0.u_macro.A_BIST_EN;
  assign macro_men[1] = dut.u_core.u_deskew_0.u_sram_1.u_macro.A_MEN;
  assign macro_bist_men[1] = dut.u_core.u_deskew_0.u_sram_1.u_macro.A_BIST_MEN;
  assign macro_bist_en[1] = dut.u_core.u_deskew_0.u_sram_1.u_macro.A_BIST_EN;
  assign macro_men[2] = dut.u_core.u_deskew_1.u_sram_0.u_macro.A_MEN;
  assign macro_bist_men[2] = dut.u_core.u_deskew_1.u_sram_0.u_macro.A_BIST_MEN;
  assign macro_bist_en[2] = dut.u_core.u_deskew_1.u_sram_0.u_macro.A_BIST_EN;
  assign macro_men[3] = dut.u_core.u_deskew_1.u_sram_1.u_macro.A_MEN;
  assign macro_bist_men[3] = dut.u_core.u_deskew_1.u_sram_1.u_macro.A_BIST_MEN;
  assign macro_bist_en[3] = dut.u_core.u_deskew_1.u_sram_1.u_macro.A_BIST_EN;
  assign macro_men[4] = dut.u_core.u_deskew_2.u_sram_0.u_macro.A_MEN;
  assign macro_bist_men[4] = dut.u_core.u_deskew_2.u_sram_0.u_macro.A_BIST_MEN;
  assign macro_bist_en[4] = dut.u_core.u_deskew_2.u_sram_0.u_macro.A_BIST_EN;
  assign macro_men[5] = dut.u_core.u_deskew_2.u_sram_1.u_macro.A_MEN;
  assign macro_bist_men[5] = dut.u_core.u_deskew_2.u_sram_1.u_macro.A_BIST_MEN;
  assign macro_bist_en[5] = dut.u_core.u_deskew_2.u_sram_1.u_macro.A_BIST_EN;
  assign macro_men[6] = dut.u_core.u_deskew_3.u_sram_0.u_macro.A_MEN;
  assign macro_bist_men[6] = dut.u_core.u_deskew_3.u_sram_0.u_macro.A_BIST_MEN;
  assign macro_bist_en[6] = dut.u_core.u_deskew_3.u_sram_0.u_macro.A_BIST_EN;
  assign macro_men[7] = dut.u_core.u_deskew_3.u_sram_1.u_macro.A_MEN;
  assign macro_bist_men[7] = dut.u_core.u_deskew_3.u_sram_1.u_macro.A_BIST_MEN;
  assign macro_bist_en[7] = dut.u_core.u_deskew_3.u_sram_1.u_macro.A_BIST_EN;
`endif

  always #5 clk = ~clk;

  // lane clocks 3 ns after clk rises, random bytes 2 ns after that
  always @(posedge clk) begin
    #3;
    lane_clk = 4'hF;
    #2;
    lane_clk = 4'h0;
    for (lane = 0; lane < 4; lane = lane + 1)
      lane_data[lane] = $random(seed);
  end

  // the enables move only on clock edges and where test_mode changes, 5 ns after a rising edge,
  // so they are read 1 ns after each of those; the bench waits on rising edges only, since
  // falling-edge waits on this clock never woke in the RTL simulation
  always @(posedge clk) begin
    #1;
    check_enables;
    #5;
    check_enables;
  end

  task check_enables;
    begin
    if (test_mode === 1'b1 && (macro_men !== 8'h00 || macro_bist_men !== 8'h00 || macro_bist_en !== 8'h00)) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("SRAM_GATE FAIL at %0.2f us: scan_en %b A_MEN %b A_BIST_MEN %b A_BIST_EN %b", $realtime / 1000.0,
                 scan_en, macro_men, macro_bist_men, macro_bist_en);
    end
    if (test_mode === 1'b0) begin
      men_seen = men_seen | macro_men;
      bist_seen = bist_seen | (macro_bist_men & macro_bist_en);
    end
    end
  endtask

  // one SPI write, mode 0, most significant bit first
  task spi_write(input [6:0] address, input [15:0] data);
    reg [23:0] frame;
    begin
      frame = {1'b0, address, data};
      spi_cs_n = 1'b0;
      for (bit_index = 23; bit_index >= 0; bit_index = bit_index - 1) begin
        spi_mosi = frame[bit_index];
        #20 spi_sclk = 1'b1;
        #20 spi_sclk = 1'b0;
      end
      #20 spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #40;
    end
  endtask

  task test_mode_bursts;
    begin
      @(posedge clk) #5;
      test_mode = 1'b1;
      repeat (1000) @(posedge clk) #5;
      for (burst = 0; burst < 3; burst = burst + 1) begin
        scan_en = 1'b1;
        repeat (400) @(posedge clk) #5;
        scan_en = 1'b0;
        @(posedge clk) #5;
      end
      repeat (200) @(posedge clk) #5;
    end
  endtask

  initial begin
    seed = 5;
    failures = 0;
    men_seen = 8'h00;
    bist_seen = 8'h00;
    for (lane = 0; lane < 4; lane = lane + 1)
      lane_data[lane] = 8'd0;

    // reset, and an empty frame that clears the SPI hold
    #300 rst_n = 1'b1;
    #100 spi_cs_n = 1'b0;
    #40 spi_cs_n = 1'b1;
    #100;

    // lanes write their buffers, then capture and shift with the accesses running
    #20000;
    test_mode_bursts;
    rst_n = 1'b0;
    #100 test_mode = 1'b0;
    #200 rst_n = 1'b1;
    #100 spi_cs_n = 1'b0;
    #40 spi_cs_n = 1'b1;
    #100;

    // a March run, and capture and shift once it has finished and still owns the SRAMs;
    // test mode is not entered during the run, because the wrapper asserts that A_BIST_EN
    // never changes next to an access
    spi_write(7'h06, 16'h0001);
    idle_cycles = 0;
    while (idle_cycles < 100 && $realtime < 1000000.0) begin
      @(posedge clk) #1;
      if (macro_bist_en === 8'hFF && macro_bist_men === 8'h00)
        idle_cycles = idle_cycles + 1;
      else
        idle_cycles = 0;
    end
    test_mode_bursts;
    rst_n = 1'b0;
    #100 test_mode = 1'b0;
    #200;

    // the enables must have been seen high outside test mode, or the probes watch nothing
    if (men_seen !== 8'hFF || bist_seen !== 8'hFF || idle_cycles < 100) begin
      failures = failures + 1;
      $display("SRAM_GATE FAIL: outside test mode A_MEN was high on %b and the BIST port on %b, %0d idle cycles after the March run",
               men_seen, bist_seen, idle_cycles);
    end
    if (failures == 0)
      $display("SRAM_GATE PASS: A_MEN, A_BIST_MEN and A_BIST_EN low on all eight macros in capture and shift");
    else
      $display("SRAM_GATE FAIL: %0d violations", failures);
    $finish;
  end

endmodule
