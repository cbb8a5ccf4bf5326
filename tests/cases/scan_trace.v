module lanternfish (clk, rst_n, test_mode, scan_en, lane0_clk, spi_sclk, gate_enable, enable, d);
  input clk, rst_n, test_mode, scan_en, lane0_clk, spi_sclk, d;
  input [3:0] gate_enable;
  input [2:0] enable;
  wire group_tie, gate_tie;
  wire clk_group_0, clk_group_1, clk_group_2, clk_group_3;
  wire clk_group_1_buffered, lane_clock_0, spi_clock;
  wire gated_clock_0, gated_clock_1, gated_clock_2;

  // group clock gates
  sg13g2_tielo \u_core.u_clock_reset.u_tie_low  (.L_LO(group_tie));
  sg13g2_slgcp_1 \u_core.u_clock_reset.u_gate_0.u_cell  (.GATE(gate_enable[0]), .SCE(group_tie), .CLK(clk), .GCLK(clk_group_0));
  sg13g2_slgcp_1 \u_core.u_clock_reset.u_gate_1.u_cell  (.GATE(gate_enable[1]), .SCE(group_tie), .CLK(clk), .GCLK(clk_group_1));
  sg13g2_slgcp_1 \u_core.u_clock_reset.u_gate_2.u_cell  (.GATE(gate_enable[2]), .SCE(group_tie), .CLK(clk), .GCLK(clk_group_2));
  sg13g2_slgcp_1 \u_core.u_clock_reset.u_gate_3.u_cell  (.GATE(gate_enable[3]), .SCE(group_tie), .CLK(clk), .GCLK(clk_group_3));

  // test clock muxes
  sg13g2_mux2_2 \u_core.u_clock_reset.u_lane_mux_0.u_cell  (.A0(lane0_clk), .A1(clk_group_3), .S(test_mode), .X(lane_clock_0));
  sg13g2_mux2_2 \u_core.u_clock_reset.u_spi_mux.u_cell  (.A0(spi_sclk), .A1(clk_group_2), .S(test_mode), .X(spi_clock));

  // inserted clock gates
  sg13g2_tielo clock_gate_tie (.L_LO(gate_tie));
  sg13g2_slgcp_1 clock_gate_0 (.GATE(enable[0]), .SCE(gate_tie), .CLK(clk_group_1), .GCLK(gated_clock_0));
  sg13g2_slgcp_1 clock_gate_1 (.GATE(enable[1]), .SCE(gate_tie), .CLK(lane_clock_0), .GCLK(gated_clock_1));
  sg13g2_slgcp_1 clock_gate_2 (.GATE(enable[2]), .SCE(gate_tie), .CLK(spi_clock), .GCLK(gated_clock_2));

  // flops on a group clock
  sg13g2_dfrbpq_1 \u_core.u_out_port.valid_q_reg  (.CLK(clk_group_0), .D(d), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_regfile.gain_q_reg[0]  (.CLK(clk_group_1), .D(d), .RESET_B(rst_n), .Q());
  sg13g2_buf_4 \u_core.u_regfile.clock_buffer  (.A(clk_group_1), .X(clk_group_1_buffered));
  sg13g2_dfrbpq_1 \u_core.u_regfile.gain_q_reg[1]  (.CLK(clk_group_1_buffered), .D(d), .RESET_B(rst_n), .Q());

  // flops behind inserted gates
  sg13g2_dfrbpq_1 \u_core.u_carrier_loop.phase_q_reg[0]  (.CLK(gated_clock_0), .D(d), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_carrier_loop.phase_q_reg[1]  (.CLK(gated_clock_0), .D(d), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_lane_port_0.u_fifo.memory_reg[0][0]  (.CLK(gated_clock_1), .D(d), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_lane_port_0.u_fifo.memory_reg[0][1]  (.CLK(gated_clock_1), .D(d), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_q_reg[0]  (.CLK(gated_clock_2), .D(d), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_q_reg[1]  (.CLK(gated_clock_2), .D(d), .RESET_B(rst_n), .Q());
endmodule
