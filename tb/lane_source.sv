`timescale 1ns/1ps

module lane_source #(
  parameter int LANE = 0,
  parameter real FIRST_EDGE_NS = 1.0,
  parameter real DATA_NS = 4.0
) (
  output logic       lane_clk,
  output logic [7:0] lane_data
);

  import lanternfish_tb_pkg::*;

  logic [63:0] noise_state;
  logic [7:0] held_q;
  bit q_next;
  real spare_noise;
  bit spare_valid;
  real cached_phase_deg = 0.0;
  real cached_cos = 1.0;
  real cached_sin = 0.0;

  function automatic real uniform();
    logic [63:0] r;
    noise_state = noise_state ^ (noise_state >> 12);
    noise_state = noise_state ^ (noise_state << 25);
    noise_state = noise_state ^ (noise_state >> 27);
    r = noise_state * 64'h2545_F491_4F6C_DD1D;
    return (real'(r >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  // box-muller, two values per pass
  function automatic real gaussian();
    real radius;
    real angle;
    if (spare_valid) begin
      spare_valid = 1'b0;
      return spare_noise;
    end
    radius = $sqrt(-2.0 * $ln(uniform()));
    angle = 2.0 * PI * uniform();
    spare_noise = radius * $sin(angle);
    spare_valid = 1'b1;
    return radius * $cos(angle);
  endfunction

  function automatic logic [7:0] quantize(real value);
    int level;
    level = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    if (level > 127) level = 127;
    if (level < -128) level = -128;
    return 8'(level);
  endfunction

  // sample of the received waveform at time t: symbols on a square-wave
  // subcarrier of two cycles per symbol, rotated by the lane carrier phase
  task automatic sample_at(input real t_ns, output logic [7:0] i_byte, output logic [7:0] q_byte);
    real position;
    real level;
    real rotation_cos;
    real rotation_sin;
    int symbol;
    int quarter;
    if (lane_fixed[LANE]) begin
      i_byte = lane_fixed_i[LANE];
      q_byte = lane_fixed_q[LANE];
      return;
    end
    position = (t_ns - signal_origin_ns) / SYMBOL_NS * (1.0 + 1.0e-6 * rate_offset_ppm)
               - real'(lane_delay[LANE]) - lane_timing[LANE];
    symbol = $rtoi($floor(position));
    quarter = $rtoi($floor(4.0 * position));
    level = lane_amplitude[LANE] * real'(symbol_value(symbol));
    if (quarter % 2 != 0) level = -level;
    if (carrier_offset_hz != 0.0) begin
      real angle;
      angle = lane_phase_deg[LANE] * PI / 180.0
              + 2.0 * PI * carrier_offset_hz * (t_ns - signal_origin_ns) * 1.0e-9;
      rotation_cos = $cos(angle);
      rotation_sin = $sin(angle);
    end else begin
      if (lane_phase_deg[LANE] != cached_phase_deg) begin
        cached_phase_deg = lane_phase_deg[LANE];
        cached_cos = $cos(cached_phase_deg * PI / 180.0);
        cached_sin = $sin(cached_phase_deg * PI / 180.0);
      end
      rotation_cos = cached_cos;
      rotation_sin = cached_sin;
    end
    i_byte = quantize(level * rotation_cos + lane_noise[LANE] * gaussian());
    q_byte = quantize(level * rotation_sin + lane_noise[LANE] * gaussian());
  endtask

  // byte for the edge at t: I of a fresh sample, or the Q held from the last one
  task automatic next_byte(input real t_ns);
    logic [7:0] i_byte;
    if (lane_extra_byte[LANE]) begin
      lane_extra_byte[LANE] = 1'b0;
      return;
    end
    if (q_next) begin
      lane_data = held_q;
      q_next = 1'b0;
    end else begin
      sample_at(t_ns, i_byte, held_q);
      lane_data = i_byte;
      q_next = 1'b1;
    end
    if (lane_random[LANE]) lane_data = 8'($rtoi(256.0 * uniform()));
  endtask

  // a stopped lane takes bytes straight to its pins
  always @(lane_pin_byte[LANE]) if (!lane_running[LANE]) lane_data = lane_pin_byte[LANE];

  initial begin
    int unsigned noise_seed;
    noise_seed = 0;
    void'($value$plusargs("noise_seed=%d", noise_seed));
    noise_state = 64'h6A09_E667_F3BC_C908 ^ (64'(LANE + 1) * 64'hBB67_AE85_84CA_A73B)
                  ^ (64'(noise_seed) * 64'h3C6E_F372_FE94_F82B);
    spare_valid = 1'b0;

    // the interface manual does not give the edge of the first I after rst_n; a filler byte
    // goes first so that I falls on the edges that this design takes as I
    q_next = 1'b1;
    held_q = 8'h00;
    lane_clk = 1'b0;
    lane_data = 8'h00;
    #(FIRST_EDGE_NS);
    forever begin
      while (!lane_running[LANE]) #(lane_period_ns[LANE]);
      if (lane_pause_periods[LANE] > 0) begin
        lane_pause_periods[LANE]--;
        #(lane_period_ns[LANE]);
        continue;
      end
      lane_clk = 1'b1;

      // the clock falls with the data change, inside the 1.0 to 4.5 ns window
      #(DATA_NS);
      lane_clk = 1'b0;
      next_byte($realtime - DATA_NS + lane_period_ns[LANE]);
      #(lane_period_ns[LANE] - DATA_NS);
    end
  end

endmodule
