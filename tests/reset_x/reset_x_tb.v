`timescale 1ns/1ps

module reset_x_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [3:0] lane_clk = 4'b0;
  reg spi_sclk = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg [7:0] lane0_data = 8'd0;
  reg [7:0] lane1_data = 8'd0;
  reg [7:0] lane2_data = 8'd0;
  reg [7:0] lane3_data = 8'd0;

  wire spi_miso;
  wire out_clk;
  wire [7:0] out_data;
  wire out_valid;
  wire status_lock;
  wire status_alert;

  integer cycle;
  integer unknown;

  lanternfish dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .lane0_clk(lane_clk[0]),
    .lane1_clk(lane_clk[1]),
    .lane2_clk(lane_clk[2]),
    .lane3_clk(lane_clk[3]),
    .lane0_data(lane0_data),
    .lane1_data(lane1_data),
    .lane2_data(lane2_data),
    .lane3_data(lane3_data),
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

  // lane clocks in their own phases
  always #5 lane_clk[0] = ~lane_clk[0];
  initial begin
    #1.3;
    forever #5 lane_clk[1] = ~lane_clk[1];
  end
  initial begin
    #2.9;
    forever #5 lane_clk[2] = ~lane_clk[2];
  end
  initial begin
    #4.1;
    forever #5 lane_clk[3] = ~lane_clk[3];
  end

  // lane data
  always @(posedge lane_clk[0]) lane0_data <= lane0_data + 8'd37;
  always @(posedge lane_clk[1]) lane1_data <= lane1_data + 8'd53;
  always @(posedge lane_clk[2]) lane2_data <= lane2_data + 8'd71;
  always @(posedge lane_clk[3]) lane3_data <= lane3_data + 8'd89;

  // control outputs after reset
  initial begin
    unknown = 0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (^{out_valid, status_lock, status_alert, spi_miso, out_clk} === 1'bx) begin
        if (unknown < 10)
          $display("unknown control output at %0t: out_valid %b status_lock %b status_alert %b spi_miso %b out_clk %b",
                   $time, out_valid, status_lock, status_alert, spi_miso, out_clk);
        unknown = unknown + 1;
      end
    end
    if (unknown == 0)
      $display("RESET_X PASS: no control output unknown in 200 cycles after reset");
    else
      $display("RESET_X FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
