module lf_clock_gate (
  input  logic clk,
  input  logic en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (en),
    .SCE  (1'b0),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
