module lf_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [31:0] sub_freq,
  input  logic        sub_freq_load,
  input  logic [31:0] sym_freq,
  input  logic        sym_freq_load,
  input  logic [4:0]  sub_kp,
  input  logic [4:0]  sub_ki,
  input  logic [4:0]  sym_kp,
  input  logic [4:0]  sym_ki,
  input  logic [3:0]  dump_shift,
  output logic        sym_valid,
  output logic        sym_second_half,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic [15:0] sub_adj,
  output logic [15:0] sym_adj
);

  function automatic logic signed [15:0] shift_saturate(input logic signed [23:0] value, input logic [3:0] shift);
    logic signed [23:0] shifted;
    shifted = value >>> shift;
    if (shifted > 24'sd32767)
      return 16'sh7fff;
    if (shifted < -24'sd32768)
      return 16'sh8000;
    return shifted[15:0];
  endfunction

  // floor(error x 2^gain / 2^8), saturated to 32 bits
  function automatic logic signed [31:0] scaled(input logic signed [32:0] error, input logic [4:0] gain);
    logic signed [55:0] floored;
    floored = 56'((64'(error) <<< gain) >>> 8);
    if (floored > 56'sh7fffffff)
      return 32'sh7fffffff;
    if (floored < -56'sh80000000)
      return 32'sh80000000;
    return floored[31:0];
  endfunction

  function automatic logic signed [31:0] add_saturate(input logic signed [31:0] base, input logic signed [31:0] delta, input logic subtract);
    logic signed [33:0] sum;
    sum = subtract ? 34'(base) - 34'(delta) : 34'(base) + 34'(delta);
    if (sum > 34'sh7fffffff)
      return 32'sh7fffffff;
    if (sum < -34'sh80000000)
      return 32'sh80000000;
    return sum[31:0];
  endfunction

  logic        [31:0] p_sc;
  logic        [31:0] p_sy;
  logic signed [31:0] f_sc;
  logic signed [31:0] f_sy;
  logic        [31:0] step_sc;
  logic        [31:0] step_sy;

  logic signed [23:0] a_re;
  logic signed [23:0] a_im;
  logic signed [23:0] b_re;
  logic signed [23:0] b_im;
  logic signed [23:0] t_re;
  logic signed [23:0] t_im;

  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic signed [15:0] q_re;
  logic signed [15:0] q_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;

  logic        [6:1]  timing_stage;
  logic        [8:3]  costas_stage;
  logic signed [15:0] mult_a;
  logic signed [15:0] mult_b;
  logic               mult_load;
  logic signed [31:0] product;
  logic signed [32:0] error;
  logic        [31:0] phase_term;
  logic signed [31:0] freq_term;

  // nco step and symbol events
  // The carry and the bit 31 crossing are registered with the sample, so
  // that the integrators see them one cycle later, off the NCO adder.
  logic        [31:0] sym_step;
  logic        [31:0] sub_step;
  logic               wrap;
  logic               advance_msb;
  logic               mid_crossing;

  assign sym_step = sample_valid ? step_sy : 32'd0;
  assign sub_step = sample_valid ? step_sc : 32'd0;
  assign {wrap, advance_msb} = 2'(({1'b0, p_sy} + {1'b0, sym_step}) >> 31);
  assign mid_crossing = !p_sy[31] && advance_msb && !wrap;

  // sample register
  logic signed [7:0]  x_re;
  logic signed [7:0]  x_im;
  logic               ref_i_negative;
  logic               ref_q_negative;
  logic               dump;
  logic               mid_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_re <= '0;
      x_im <= '0;
      ref_i_negative <= 1'b0;
      ref_q_negative <= 1'b0;
      dump <= 1'b0;
      mid_symbol <= 1'b0;
    end else begin
      x_re <= sample_valid ? sample_i : 8'd0;
      x_im <= sample_valid ? sample_q : 8'd0;
      ref_i_negative <= p_sc[31];
      ref_q_negative <= p_sc[31] ^ p_sc[30];
      dump <= wrap;
      mid_symbol <= mid_crossing;
    end
  end

  // integrate
  logic signed [8:0]  in_phase_re;
  logic signed [8:0]  in_phase_im;
  logic signed [8:0]  quadrature_re;
  logic signed [8:0]  quadrature_im;

  assign in_phase_re = ref_i_negative ? -9'(x_re) : 9'(x_re);
  assign in_phase_im = ref_i_negative ? -9'(x_im) : 9'(x_im);
  assign quadrature_re = ref_q_negative ? -9'(x_re) : 9'(x_re);
  assign quadrature_im = ref_q_negative ? -9'(x_im) : 9'(x_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
      t_re <= '0;
      t_im <= '0;
    end else begin
      a_re <= dump ? 24'(in_phase_re) : a_re + 24'(in_phase_re);
      a_im <= dump ? 24'(in_phase_im) : a_im + 24'(in_phase_im);
      b_re <= dump ? 24'(quadrature_re) : b_re + 24'(quadrature_re);
      b_im <= dump ? 24'(quadrature_im) : b_im + 24'(quadrature_im);
      t_re <= mid_symbol ? 24'(in_phase_re) : t_re + 24'(in_phase_re);
      t_im <= mid_symbol ? 24'(in_phase_im) : t_im + 24'(in_phase_im);
    end
  end

  // dump
  // A and T share one shifter, because no sample is both a boundary and a
  // mid-symbol.
  logic signed [15:0] dumped_re;
  logic signed [15:0] dumped_im;
  logic signed [15:0] half_difference_re;
  logic signed [15:0] half_difference_im;

  assign dumped_re = shift_saturate(mid_symbol ? t_re : a_re, dump_shift);
  assign dumped_im = shift_saturate(mid_symbol ? t_im : a_im, dump_shift);
  assign half_difference_re = 16'((17'(z_re) - 17'(dumped_re)) >>> 1);
  assign half_difference_im = 16'((17'(z_im) - 17'(dumped_im)) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_re <= '0;
      z_im <= '0;
      q_re <= '0;
      q_im <= '0;
      v_re <= '0;
      v_im <= '0;
      w_re <= '0;
      w_im <= '0;
    end else begin
      if (dump) begin
        z_re <= dumped_re;
        z_im <= dumped_im;
        q_re <= shift_saturate(b_re, dump_shift);
        q_im <= shift_saturate(b_im, dump_shift);
        v_re <= half_difference_re;
        v_im <= half_difference_im;
      end
      if (mid_symbol) begin
        w_re <= dumped_re;
        w_im <= dumped_im;
      end
    end
  end

  assign sym_valid = timing_stage[1];
  assign sym_second_half = p_sy[31];
  assign sym_i = z_re;
  assign sym_q = z_im;

  // loop schedule
  // Stage n is high in cycle n after the dump. The timing detector owns the
  // multiplier in cycles 1 and 2. A dump in cycle 2 or 3, which only a symbol
  // of one sample can cause, cancels the Costas work of the symbol before,
  // so that the two loops never meet on the multiplier or the filter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_stage <= '0;
      costas_stage <= '0;
    end else begin
      timing_stage <= {timing_stage[5:1], dump};
      costas_stage[3] <= timing_stage[2] && !dump;
      costas_stage[4] <= costas_stage[3] && !dump;
      costas_stage[8:5] <= costas_stage[7:4];
    end
  end

  // shared multiplier
  assign mult_a = timing_stage[2] ? w_im : costas_stage[3] ? z_re : costas_stage[4] ? z_im : w_re;
  assign mult_b = timing_stage[2] ? v_im : costas_stage[3] ? q_re : costas_stage[4] ? q_im : v_re;
  assign mult_load = timing_stage[1] || timing_stage[2] || costas_stage[3] || costas_stage[4];

  lf_mult16 u_mult (
    .clk(clk),
    .rst_n(rst_n),
    .load(mult_load),
    .a(mult_a),
    .b(mult_b),
    .product(product)
  );

  // detector and filter
  logic        [4:0]  gain_p;
  logic        [4:0]  gain_i;
  logic signed [31:0] scaled_p;
  logic signed [31:0] scaled_i;

  assign gain_p = timing_stage[5] ? sym_kp : sub_kp;
  assign gain_i = timing_stage[5] ? sym_ki : sub_ki;
  assign scaled_p = scaled(error, gain_p);
  assign scaled_i = scaled(error, gain_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      phase_term <= '0;
      freq_term <= '0;
    end else begin
      if (timing_stage[3] || costas_stage[5])
        error <= 33'(product);
      else if (timing_stage[4] || costas_stage[6])
        error <= error + 33'(product);

      if (timing_stage[5] || costas_stage[7]) begin
        phase_term <= scaled_p;
        freq_term <= scaled_i;
      end
    end
  end

  // nco update
  // The timing loop subtracts its terms and the Costas loop adds them. A
  // frequency load in the cycle of a loop update wins, and the whole update,
  // phase and frequency, is dropped.
  logic        sym_update;
  logic        sub_update;
  logic [31:0] sym_correction;
  logic [31:0] sub_correction;

  assign sym_update = timing_stage[6];
  assign sub_update = costas_stage[8];
  assign sym_correction = (sym_update && !sym_freq_load) ? phase_term : 32'd0;
  assign sub_correction = (sub_update && !sub_freq_load) ? phase_term : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_sy <= '0;
      f_sy <= '0;
      step_sy <= '0;
      p_sc <= '0;
      f_sc <= '0;
      step_sc <= '0;
    end else begin
      p_sy <= p_sy + sym_step - sym_correction;
      if (sym_freq_load)
        f_sy <= '0;
      else if (sym_update)
        f_sy <= add_saturate(f_sy, freq_term, 1'b1);
      step_sy <= sym_freq + f_sy;

      p_sc <= p_sc + sub_step + sub_correction;
      if (sub_freq_load)
        f_sc <= '0;
      else if (sub_update)
        f_sc <= add_saturate(f_sc, freq_term, 1'b0);
      step_sc <= sub_freq + f_sc;
    end
  end

  assign sub_adj = f_sc[31:16];
  assign sym_adj = f_sy[31:16];

  // timing loop latency
  // The check starts six cycles after reset, because the history of $past
  // reaches back across a reset that has cleared the loop pipeline.
  logic [5:0] settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settled <= '0;
    else
      settled <= {settled[4:0], 1'b1};
  end

  timing_loop_latency: assert property (@(posedge clk) disable iff (!rst_n || test_mode) !settled[5] || sym_update == $past(dump, 6));

endmodule
