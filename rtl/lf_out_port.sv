module lf_out_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_fwd,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        soft_valid,
  input  logic [19:0] soft_symbol,
  input  logic [3:0]  out_shift,
  input  logic [7:0]  scan_out,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid
);

  logic signed [19:0] shifted;
  logic signed [7:0]  limited;
  logic [7:0]         data_q;

  assign shifted = $signed(soft_symbol) >>> out_shift;

  assign limited = (shifted > 20'sd127) ? 8'sd127 : (shifted < -20'sd128) ? -8'sd128 : shifted[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= soft_valid;
      if (soft_valid) begin
        data_q <= limited;
      end
    end
  end

  // chain ends leave on the data pads while shifting
  assign out_data = (test_mode && scan_en) ? scan_out : data_q;

  // the wrapper inverts, so out_clk rises late in the data window
  lf_clock_delay u_clock_delay (
    .a (clk_fwd),
    .y (out_clk)
  );

endmodule
