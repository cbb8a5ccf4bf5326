module lf_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [45:0] magnitude_re,
  input  logic [45:0] magnitude_im,
  input  logic        negative_re,
  input  logic        negative_im,
  output logic        done,
  output logic [15:0] angle,
  output logic [15:0] rotation_re,
  output logic [15:0] rotation_im
);

  // 2^14 / 1.6468, the rotation start value, with two guard bits
  localparam logic signed [19:0] ROTATION_START = 20'sd39796;

  typedef enum logic [2:0] {
    CORDIC_IDLE,
    CORDIC_NORMALIZE,
    CORDIC_VECTOR,
    CORDIC_PREPARE,
    CORDIC_ROTATE,
    CORDIC_FINISH
  } cordic_state_t;

  cordic_state_t      state;
  logic [45:0]        scaled_re;
  logic [45:0]        scaled_im;
  logic               quadrant_re;
  logic               quadrant_im;
  logic [3:0]         iteration;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] z;
  logic [15:0]        first_angle;

  // arctangent of 2^-i in units of 2^-20 turn
  function automatic logic signed [19:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 20'sd131072;
      4'd1:    arctangent = 20'sd77376;
      4'd2:    arctangent = 20'sd40884;
      4'd3:    arctangent = 20'sd20753;
      4'd4:    arctangent = 20'sd10417;
      4'd5:    arctangent = 20'sd5213;
      4'd6:    arctangent = 20'sd2607;
      4'd7:    arctangent = 20'sd1304;
      4'd8:    arctangent = 20'sd652;
      4'd9:    arctangent = 20'sd326;
      4'd10:   arctangent = 20'sd163;
      4'd11:   arctangent = 20'sd81;
      4'd12:   arctangent = 20'sd41;
      4'd13:   arctangent = 20'sd20;
      4'd14:   arctangent = 20'sd10;
      default: arctangent = 20'sd5;
    endcase
  endfunction

  // normalize until the larger magnitude has its top bit at bit 14
  logic [45:0] scaled_any;
  logic        too_large;
  logic        too_small;

  assign scaled_any = scaled_re | scaled_im;
  assign too_large = |scaled_any[45:15];
  assign too_small = !scaled_any[14] && |scaled_any[13:0];

  // iteration
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] step_angle;
  logic               clockwise;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign step_angle = arctangent(iteration);
  assign clockwise = (state == CORDIC_VECTOR) ? !y[19] : z[19];

  // results
  logic signed [19:0] angle_rounded;
  logic [15:0]        angle_turn;
  logic [15:0]        rotation_x;
  logic [15:0]        rotation_y;

  assign angle_rounded = (z + 20'sd8) >>> 4;
  assign rotation_x = 16'((x + 20'sd2) >>> 2);
  assign rotation_y = 16'((y + 20'sd2) >>> 2);

  always_comb begin
    case ({quadrant_re, quadrant_im})
      2'b00:   angle_turn = first_angle;
      2'b10:   angle_turn = 16'h8000 - first_angle;
      2'b11:   angle_turn = 16'h8000 + first_angle;
      default: angle_turn = -first_angle;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CORDIC_IDLE;
      scaled_re <= '0;
      scaled_im <= '0;
      quadrant_re <= 1'b0;
      quadrant_im <= 1'b0;
      iteration <= '0;
      x <= '0;
      y <= '0;
      z <= '0;
      first_angle <= '0;
      done <= 1'b0;
      angle <= '0;
      rotation_re <= '0;
      rotation_im <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        CORDIC_IDLE: begin
          if (start) begin
            scaled_re <= magnitude_re;
            scaled_im <= magnitude_im;
            quadrant_re <= negative_re;
            quadrant_im <= negative_im;
            state <= CORDIC_NORMALIZE;
          end
        end

        CORDIC_NORMALIZE: begin
          if (too_large) begin
            scaled_re <= scaled_re >> 1;
            scaled_im <= scaled_im >> 1;
          end else if (too_small) begin
            scaled_re <= scaled_re << 1;
            scaled_im <= scaled_im << 1;
          end else begin
            x <= {2'b00, scaled_re[15:0], 2'b00};
            y <= {2'b00, scaled_im[15:0], 2'b00};
            z <= '0;
            iteration <= '0;
            state <= CORDIC_VECTOR;
          end
        end

        CORDIC_VECTOR, CORDIC_ROTATE: begin
          if (clockwise) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + step_angle;
          end else begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - step_angle;
          end
          iteration <= iteration + 4'd1;
          if (iteration == 4'd15 && state == CORDIC_VECTOR) begin
            state <= CORDIC_PREPARE;
          end else if (iteration == 4'd15) begin
            state <= CORDIC_FINISH;
          end
        end

        // both passes work in the first quadrant and the signs of C restore the quadrant at the end
        CORDIC_PREPARE: begin
          first_angle <= angle_rounded[15:0];
          x <= ROTATION_START;
          y <= '0;
          z <= -(angle_rounded <<< 4);
          state <= CORDIC_ROTATE;
        end

        CORDIC_FINISH: begin
          angle <= angle_turn;
          rotation_re <= quadrant_re ? -rotation_x : rotation_x;
          rotation_im <= quadrant_im ? -rotation_y : rotation_y;
          done <= 1'b1;
          state <= CORDIC_IDLE;
        end

        default: begin
          state <= CORDIC_IDLE;
        end
      endcase
    end
  end

endmodule
