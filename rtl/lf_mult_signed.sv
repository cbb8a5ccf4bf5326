module lf_mult_signed #(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              load,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  logic signed [A_WIDTH-1:0] operand_a;
  logic signed [B_WIDTH-1:0] operand_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else if (load) begin
      operand_a <= a;
      operand_b <= b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= operand_a * operand_b;
    end
  end

endmodule
