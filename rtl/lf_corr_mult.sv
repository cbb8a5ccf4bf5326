module lf_corr_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] operand_a,
  input  logic signed [15:0] operand_b,
  output logic signed [31:0] product
);

  logic signed [15:0] a_q;
  logic signed [15:0] b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      product <= '0;
    end else begin
      a_q <= operand_a;
      b_q <= operand_b;
      product <= a_q * b_q;
    end
  end

endmodule
