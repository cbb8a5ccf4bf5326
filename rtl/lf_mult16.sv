module lf_mult16 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic               loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      loaded <= 1'b0;
      product <= '0;
    end else begin
      loaded <= load;
      if (load) begin
        operand_a <= a;
        operand_b <= b;
      end
      if (loaded)
        product <= operand_a * operand_b;
    end
  end

endmodule
