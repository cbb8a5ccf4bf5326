// deliberately bad netlist for the four-state reset check: out_valid comes
// from a flip-flop whose reset is tied off and which holds its own value, so
// it stays unknown after reset
module lanternfish (clk, rst_n, test_mode, scan_en, lane0_clk, lane1_clk, lane2_clk, lane3_clk,
  lane0_data, lane1_data, lane2_data, lane3_data, spi_sclk, spi_cs_n, spi_mosi, spi_miso,
  out_clk, out_data, out_valid, status_lock, status_alert);
  input clk, rst_n, test_mode, scan_en, lane0_clk, lane1_clk, lane2_clk, lane3_clk;
  input [7:0] lane0_data, lane1_data, lane2_data, lane3_data;
  input spi_sclk, spi_cs_n, spi_mosi;
  output spi_miso, out_clk, out_valid, status_lock, status_alert;
  output [7:0] out_data;
  wire tie;
  wire held;
  sg13g2_tiehi u_tie (.L_HI(tie));
  sg13g2_dfrbpq_1 u_held (.CLK(clk), .D(held), .RESET_B(tie), .Q(held));
  assign out_valid = held;
  assign out_clk = clk;
  assign spi_miso = 1'b0;
  assign status_lock = 1'b0;
  assign status_alert = 1'b0;
  assign out_data = 8'd0;
endmodule
