module lf_corr_lag (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [3:0]               word_write,
  input  logic [3:0][31:0]         word_data,
  input  logic                     step_valid,
  input  logic [1:0]               step_lane,
  input  logic [1:0]               step_product,
  input  logic signed [15:0]       step_reference,
  input  logic [3:0]               lane_active,
  input  logic                     dwell_first,
  input  logic                     scan_rotate,
  output logic signed [45:0]       head_re,
  output logic signed [45:0]       head_im
);

  // symbol words
  logic [3:0][31:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (word_write[lane]) begin
          word[lane] <= word_data[lane];
        end
      end
    end
  end

  // operand select and multiply
  // products 0 to 3 of a lane are I Re(r), Q Im(r), Q Re(r) and I Im(r), the last one subtracted
  logic [31:0]        step_word;
  logic signed [15:0] step_sample;
  logic signed [31:0] product;

  assign step_word = word[step_lane];
  assign step_sample = (step_product == 2'd1 || step_product == 2'd2) ? step_word[15:0] : step_word[31:16];

  lf_corr_mult u_mult (
    .clk       (clk),
    .rst_n     (rst_n),
    .operand_a (step_sample),
    .operand_b (step_reference),
    .product   (product)
  );

  // control pipeline
  logic       operand_valid;
  logic [1:0] operand_lane;
  logic [1:0] operand_product;
  logic       product_valid;
  logic [1:0] product_lane;
  logic [1:0] product_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_lane <= '0;
      operand_product <= '0;
      product_valid <= 1'b0;
      product_lane <= '0;
      product_index <= '0;
    end else begin
      operand_valid <= step_valid;
      operand_lane <= step_lane;
      operand_product <= step_product;
      product_valid <= operand_valid;
      product_lane <= operand_lane;
      product_index <= operand_product;
    end
  end

  // lane ring
  // the four lane accumulators rotate by one lane after each lane's products and in the scan,
  // which leaves the adder and the scan working on the head alone without a lane multiplexer
  logic [2:0][45:0]   tail_re;
  logic [2:0][45:0]   tail_im;
  logic signed [45:0] addend;
  logic signed [45:0] base;
  logic signed [45:0] sum;
  logic               subtract;
  logic               clear;
  logic               rotate;

  assign subtract = product_index == 2'd3;
  assign clear = dwell_first && !product_index[0];
  assign addend = lane_active[product_lane] ? 46'(product) : '0;
  assign base = clear ? '0 : (product_index[1] ? head_im : head_re);
  assign sum = base + (addend ^ {46{subtract}}) + 46'(subtract);
  assign rotate = (product_valid && subtract) || scan_rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_re <= '0;
      head_im <= '0;
      tail_re <= '0;
      tail_im <= '0;
    end else if (rotate) begin
      head_re <= tail_re[0];
      head_im <= tail_im[0];
      tail_re[0] <= tail_re[1];
      tail_im[0] <= tail_im[1];
      tail_re[1] <= tail_re[2];
      tail_im[1] <= tail_im[2];
      tail_re[2] <= head_re;
      tail_im[2] <= product_valid ? sum : head_im;
    end else if (product_valid && !product_index[1]) begin
      head_re <= sum;
    end else if (product_valid) begin
      head_im <= sum;
    end
  end

  // no scan rotation during accumulation
  always @(posedge clk) begin
    if (rst_n && !test_mode && scan_rotate) begin
      assert (!product_valid);
    end
  end

endmodule
