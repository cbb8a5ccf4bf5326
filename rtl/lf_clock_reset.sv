module lf_clock_reset
  import lf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] lane_clk_in,
  input  logic       spi_sclk_in,
  input  logic [3:0] lane_soft_reset,
  output logic [3:0] clk_group,
  output logic [3:0] lane_clk,
  output logic       spi_sclk,
  output logic       core_rst_n,
  output logic [3:0] lane_rst_n,
  output logic [3:0] lane_core_rst_n
);

  logic       shift_mode;
  logic [1:0] stagger_count;
  logic [3:0] gate_enable;
  logic       core_sync_q;
  logic [3:0] lane_sync_rst_n;
  logic [3:0] lane_sync_q;
  logic [3:0] soft_reset_active;

  assign shift_mode = test_mode & scan_en;

  // core reset synchronizer
  lf_sync u_rst_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_q)
  );

  assign core_rst_n = test_mode ? rst_n : core_sync_q;

  // shift stagger
  // The counter is held at 0 outside shift, so that group 0 shifts on the
  // first clk edge after scan_en rises and group g on edge g + 1.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stagger_count <= '0;
    end else if (shift_mode) begin
      stagger_count <= stagger_count + 2'd1;
    end else begin
      stagger_count <= '0;
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      gate_enable[g] = !shift_mode || (stagger_count == 2'(g));
    end
  end

  // group clock gates
  lf_clock_gate u_gate_0 (.clk(clk), .en(gate_enable[0]), .gclk(clk_group[0]));
  lf_clock_gate u_gate_1 (.clk(clk), .en(gate_enable[1]), .gclk(clk_group[1]));
  lf_clock_gate u_gate_2 (.clk(clk), .en(gate_enable[2]), .gclk(clk_group[2]));
  lf_clock_gate u_gate_3 (.clk(clk), .en(gate_enable[3]), .gclk(clk_group[3]));

  // test clock muxes
  lf_clock_mux u_lane_mux_0 (.clk0(lane_clk_in[0]), .clk1(clk_group[LANE_PORT_GROUP[0]]), .sel(test_mode), .clk(lane_clk[0]));
  lf_clock_mux u_lane_mux_1 (.clk0(lane_clk_in[1]), .clk1(clk_group[LANE_PORT_GROUP[1]]), .sel(test_mode), .clk(lane_clk[1]));
  lf_clock_mux u_lane_mux_2 (.clk0(lane_clk_in[2]), .clk1(clk_group[LANE_PORT_GROUP[2]]), .sel(test_mode), .clk(lane_clk[2]));
  lf_clock_mux u_lane_mux_3 (.clk0(lane_clk_in[3]), .clk1(clk_group[LANE_PORT_GROUP[3]]), .sel(test_mode), .clk(lane_clk[3]));
  lf_clock_mux u_spi_mux (.clk0(spi_sclk_in), .clk1(clk_group[SPI_GROUP]), .sel(test_mode), .clk(spi_sclk));

  // lane resets
  // Soft reset is masked in test mode so that no register bit drives an
  // asynchronous reset while the chains shift.
  assign soft_reset_active = lane_soft_reset & {4{!test_mode}};
  assign lane_core_rst_n = {4{core_rst_n}} & ~soft_reset_active;
  assign lane_sync_rst_n = {4{rst_n}} & ~soft_reset_active;

  lf_sync u_rst_sync_lane_0 (.clk(lane_clk[0]), .rst_n(lane_sync_rst_n[0]), .d(1'b1), .q(lane_sync_q[0]));
  lf_sync u_rst_sync_lane_1 (.clk(lane_clk[1]), .rst_n(lane_sync_rst_n[1]), .d(1'b1), .q(lane_sync_q[1]));
  lf_sync u_rst_sync_lane_2 (.clk(lane_clk[2]), .rst_n(lane_sync_rst_n[2]), .d(1'b1), .q(lane_sync_q[2]));
  lf_sync u_rst_sync_lane_3 (.clk(lane_clk[3]), .rst_n(lane_sync_rst_n[3]), .d(1'b1), .q(lane_sync_q[3]));

  assign lane_rst_n = test_mode ? {4{rst_n}} : lane_sync_q;

endmodule
