module lf_carrier_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sum_valid,
  input  logic [19:0] sum_re,
  input  logic [19:0] sum_im,
  input  logic [4:0]  kp,
  input  logic [4:0]  ki,
  input  logic [15:0] lock_thresh,
  output logic        soft_valid,
  output logic [19:0] soft_symbol,
  output logic        lock,
  output logic [15:0] freq_hi
);

  // floor(error x 2^gain / 2^8), saturated to 32 bits
  function automatic logic signed [31:0] scaled(input logic signed [20:0] error, input logic [4:0] gain);
    logic signed [52:0] shifted;
    shifted = {{32{error[20]}}, error};
    shifted = shifted <<< gain;
    shifted = shifted >>> 8;
    if (shifted[52:31] == {22{shifted[52]}}) begin
      return shifted[31:0];
    end
    return {shifted[52], {31{!shifted[52]}}};
  endfunction

  function automatic logic signed [19:0] saturate_20(input logic signed [22:0] value);
    if (value[22:19] == {4{value[22]}}) begin
      return value[19:0];
    end
    return {value[22], {19{!value[22]}}};
  endfunction

  // stage_valid[n] is high in the first cycle in which stage n holds a new symbol
  logic [9:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], sum_valid};
    end
  end

  // rotate, u = s (cos - j sin)
  // the coefficient registers are the second operand of all four products,
  // since they only change in the apply step
  logic signed [15:0] coef_cos;
  logic signed [15:0] coef_sin;
  logic signed [19:0] operand_re;
  logic signed [19:0] operand_im;
  logic signed [35:0] product_re_cos;
  logic signed [35:0] product_im_sin;
  logic signed [35:0] product_im_cos;
  logic signed [35:0] product_re_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_re <= '0;
      operand_im <= '0;
    end else if (sum_valid) begin
      operand_re <= sum_re;
      operand_im <= sum_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re_cos <= '0;
      product_im_sin <= '0;
      product_im_cos <= '0;
      product_re_sin <= '0;
    end else if (stage_valid[1]) begin
      product_re_cos <= operand_re * coef_cos;
      product_im_sin <= operand_im * coef_sin;
      product_im_cos <= operand_im * coef_cos;
      product_re_sin <= operand_re * coef_sin;
    end
  end

  logic signed [22:0] rotated_re;
  logic signed [22:0] rotated_im;
  logic signed [19:0] u_re;
  logic signed [19:0] u_im;

  assign rotated_re = 23'((37'(product_re_cos) + 37'(product_im_sin)) >>> 14);
  assign rotated_im = 23'((37'(product_im_cos) - 37'(product_re_sin)) >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_re <= '0;
      u_im <= '0;
    end else if (stage_valid[2]) begin
      u_re <= saturate_20(rotated_re);
      u_im <= saturate_20(rotated_im);
    end
  end

  assign soft_valid = stage_valid[3];
  assign soft_symbol = u_re;

  // detect
  logic signed [20:0] error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (stage_valid[3]) begin
      error <= u_re[19] ? -21'(u_im) : 21'(u_im);
    end
  end

  // filter, with one shifter for both gains
  logic signed [31:0] integral;
  logic signed [31:0] proportional;
  logic signed [31:0] scaled_error;
  logic signed [31:0] freq;
  logic signed [32:0] freq_sum;

  assign scaled_error = scaled(error, stage_valid[5] ? kp : ki);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
    end else if (stage_valid[4]) begin
      integral <= scaled_error;
    end
  end

  assign freq_sum = 33'(freq) + 33'(integral);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      proportional <= '0;
    end else if (stage_valid[5]) begin
      proportional <= scaled_error;
      if (freq_sum[32] != freq_sum[31]) begin
        freq <= {freq_sum[32], {31{!freq_sum[32]}}};
      end else begin
        freq <= freq_sum[31:0];
      end
    end
  end

  assign freq_hi = freq[31:16];

  // nco, step = proportional + freq
  logic [31:0] theta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (stage_valid[6]) begin
      theta <= theta + proportional + freq;
    end
  end

  // table: sine in stage 8, cosine in stage 9 through one quarter-wave table
  logic [1:0]  quadrant;
  logic [7:0]  step_index;
  logic [7:0]  table_index;
  logic [14:0] table_value;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;

  assign quadrant = theta[31:30];
  assign step_index = theta[29:22];
  assign table_index = (quadrant[0] ^ stage_valid[8]) ? ~step_index : step_index;

  lf_sine_table u_sine_table (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_magnitude <= '0;
      cos_magnitude <= '0;
    end else begin
      if (stage_valid[7]) begin
        sin_magnitude <= table_value;
      end
      if (stage_valid[8]) begin
        cos_magnitude <= table_value;
      end
    end
  end

  // apply
  logic signed [15:0] sin_value;
  logic signed [15:0] cos_value;

  assign sin_value = quadrant[1] ? -16'(sin_magnitude) : 16'(sin_magnitude);
  assign cos_value = (quadrant[1] ^ quadrant[0]) ? -16'(cos_magnitude) : 16'(cos_magnitude);

  logic coef_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_cos <= 16'sd16384;
      coef_sin <= '0;
      coef_loaded <= 1'b0;
    end else begin
      coef_loaded <= 1'b0;
      if (stage_valid[9]) begin
        coef_cos <= cos_value;
        coef_sin <= sin_value;
        coef_loaded <= 1'b1;
      end
    end
  end

  // loop latency
  // coef_loaded exists for this check only, and the check waits eleven cycles
  // after reset because $past reaches back across a reset that cleared the
  // pipeline
  logic [3:0] cycles_out_of_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_out_of_reset <= '0;
    end else if (cycles_out_of_reset != 4'd15) begin
      cycles_out_of_reset <= cycles_out_of_reset + 4'd1;
    end
  end

  coefficient_latency: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    cycles_out_of_reset < 4'd11 || coef_loaded == $past(sum_valid, 10));

  symbol_spacing: assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(sum_valid && (stage_valid != '0 || coef_loaded)));

  // lock detector over blocks of 64 symbols
  logic signed [20:0] lock_diff;
  logic signed [26:0] block_sum;
  logic signed [26:0] block_total;
  logic [5:0]         block_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_diff <= '0;
    end else if (stage_valid[3]) begin
      lock_diff <= (u_re[19] ? -21'(u_re) : 21'(u_re)) - (u_im[19] ? -21'(u_im) : 21'(u_im));
    end
  end

  assign block_total = block_sum + 27'(lock_diff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sum <= '0;
      block_count <= '0;
      lock <= 1'b0;
    end else if (stage_valid[4]) begin
      block_count <= block_count + 6'd1;
      if (block_count == 6'd63) begin
        block_sum <= '0;
        lock <= block_total >= $signed({5'd0, lock_thresh, 6'd0});
      end else begin
        block_sum <= block_total;
      end
    end
  end

endmodule
