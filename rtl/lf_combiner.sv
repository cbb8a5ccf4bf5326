module lf_combiner
  import lf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [3:0]        wr_strobe,
  input  logic [3:0][10:0]  wr_index,
  input  logic [3:0]        second_half,
  input  logic [3:0]        lane_in_reset,
  input  logic              mbist_owns,
  input  logic [1:0]        ref_lane_cfg,
  input  logic              ref_lane_write,
  input  logic [3:0]        aligned,
  output logic [1:0]        ref_lane,
  input  logic [3:0][10:0]  delay,
  input  logic [3:0][11:0]  trim,
  output logic [3:0][10:0]  eff_delay,
  input  logic [3:0][11:0]  written_count,
  input  logic [3:0][7:0]   weight,
  input  logic [3:0][15:0]  rot_re,
  input  logic [3:0][15:0]  rot_im,
  output logic [3:0]        qualified,
  output logic [3:0]        c_req,
  output logic [3:0][10:0]  c_addr,
  input  logic [3:0]        c_rvalid,
  input  logic [3:0][31:0]  c_rdata,
  output logic              sum_valid,
  output logic [10:0]       sum_index,
  output logic [19:0]       sum_re,
  output logic [19:0]       sum_im,
  output logic [3:0][19:0]  term_re,
  output logic [3:0][19:0]  term_im,
  output logic [3:0]        term_valid
);

  // products are registered two cycles after their operands
  localparam logic [4:0] PRODUCT_DELAY = 5'd2;

  // steps of one combined symbol, counted from the reference strobe
  localparam logic [4:0] STEP_PREPARE = 5'd1;
  localparam logic [4:0] STEP_ADDRESS = 5'd2;
  localparam logic [4:0] STEP_FOLD_FIRST = 5'd2;
  localparam logic [4:0] STEP_FOLD_LAST = 5'd9;
  localparam logic [4:0] STEP_COMPLEX_FIRST = STEP_FOLD_LAST + 5'd1;
  localparam logic [4:0] STEP_COMPLEX_LAST = STEP_COMPLEX_FIRST + 5'd15;
  localparam logic [4:0] STEP_SUM = STEP_COMPLEX_LAST + PRODUCT_DELAY + 5'd1;

  // lane g's word is sampled just before its four products, and requested
  // four steps earlier because the buffer answers 3 cycles after c_req
  localparam logic [4:0] STEP_SAMPLE_FIRST = STEP_COMPLEX_FIRST - 5'd1;
  localparam logic [4:0] STEP_READ_FIRST = STEP_SAMPLE_FIRST - 5'd4;

  // effective reference lane
  // A configured reference that returns from its own reset reloads its write
  // index from another lane and can land a symbol off. It stays out of the
  // reference role until a search has aligned it or REF_LANE is written.
  logic home_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      home_valid <= 1'b1;
    end else if (ref_lane_write) begin
      home_valid <= 1'b1;
    end else if (lane_in_reset[ref_lane_cfg]) begin
      home_valid <= 1'b0;
    end else if (aligned[ref_lane_cfg]) begin
      home_valid <= 1'b1;
    end
  end

  // fallback, the lowest-numbered qualified lane, aligned where one is
  logic [1:0] first_aligned;
  logic       aligned_found;
  logic [1:0] first_qualified;
  logic [1:0] fallback_lane;

  always_comb begin
    first_aligned = '0;
    aligned_found = 1'b0;
    first_qualified = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (qualified[lane] && aligned[lane]) begin
        first_aligned = 2'(lane);
        aligned_found = 1'b1;
      end
      if (qualified[lane]) begin
        first_qualified = 2'(lane);
      end
    end
  end

  assign fallback_lane = aligned_found ? first_aligned : first_qualified;

  // a serving lane keeps the role while it stays qualified, and with no lane
  // qualified the role stays where it is
  logic [1:0] ref_lane_next;
  logic       ref_changed;

  always_comb begin
    if (!lane_in_reset[ref_lane_cfg] && home_valid) begin
      ref_lane_next = ref_lane_cfg;
    end else if (qualified[ref_lane] || !(|qualified)) begin
      ref_lane_next = ref_lane;
    end else begin
      ref_lane_next = fallback_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_lane <= '0;
      ref_changed <= 1'b0;
    end else begin
      ref_lane <= ref_lane_next;
      ref_changed <= ref_lane_next != ref_lane;
    end
  end

  // effective delay and qualification
  function automatic logic [10:0] clamp_delay(input logic [10:0] programmed, input logic [11:0] offset);
    logic signed [12:0] total;
    total = $signed({2'b00, programmed}) + $signed({offset[11], offset});
    if (total < 13'sd33) begin
      return 11'(DELAY_MIN);
    end
    if (total > 13'sd2014) begin
      return 11'(DELAY_MAX);
    end
    return total[10:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eff_delay <= {LANES{11'(DELAY_MAX)}};
      qualified <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        eff_delay[lane] <= clamp_delay(delay[lane], trim[lane]);
        qualified[lane] <= !lane_in_reset[lane]
                           && !mbist_owns
                           && weight[lane] != 8'd0
                           && written_count[lane] >= 12'(eff_delay[lane]) + 12'd32;
      end
    end
  end

  // start and queue
  logic [4:0]  step;
  logic        busy;
  logic [3:0]  lane_written;
  logic [3:0]  lane_late;
  logic [3:0]  lane_again;
  logic        catch_up;
  logic        late_change;
  logic        skip;
  logic        strobe;
  logic        pending;
  logic        start_request;
  logic [10:0] start_index;
  logic        last_valid;
  logic [10:0] symbol_index;
  logic        start;

  assign busy = step != 5'd0;

  // The lanes' write indices can lie any number of symbols apart, so after a
  // change the count goes on from the last combined index and the new
  // reference gives only the timing. Its first strobe to count is the one
  // nearer the old reference's next strobe, judged by the lane's symbol phase
  // at the old reference's last strobe.
  // A lane that writes in the same cycle as the reference is neither written
  // nor late, so that its next strobe gives the next symbol, or counts as
  // written if the reference writes nothing in that cycle and the role then
  // moves to it.
  // A late lane's first strobe belongs with the last symbol, so the strobe
  // that gives the next one is its second, recorded in lane_again. That one
  // can pass before the role moves, when the reference's reset keeps it from
  // writing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_written <= '0;
      lane_again <= '0;
    end else if (catch_up) begin
      lane_written <= '0;
      lane_again <= '0;
    end else if (wr_strobe[ref_lane]) begin
      lane_written <= '0;
      lane_again <= '0;
    end else begin
      lane_written <= lane_written | wr_strobe;
      lane_again <= lane_again | (lane_written & wr_strobe);
    end
  end

  // The phase bits are delayed by the three cycles from a symbol wrap to its
  // buffer write strobe, so that the reference's strobe takes every lane's
  // phase at the reference's own wrap. Taken at the strobe itself, a lane
  // that wraps one or two cycles after the reference read as already past
  // its wrap, and a change of reference then combined a symbol early.
  logic [2:0][3:0] second_half_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half_delay <= '0;
    end else begin
      second_half_delay <= {second_half_delay[1:0], second_half};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_late <= '0;
    end else if (wr_strobe[ref_lane]) begin
      lane_late <= second_half_delay[2] & ~wr_strobe;
    end
  end

  assign catch_up = ref_changed && (lane_late[ref_lane] ? lane_again[ref_lane] : lane_written[ref_lane]);
  assign late_change = ref_changed && !lane_written[ref_lane] && lane_late[ref_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= 1'b0;
    end else if (wr_strobe[ref_lane]) begin
      skip <= 1'b0;
    end else if (ref_changed) begin
      skip <= late_change;
    end
  end

  assign strobe = (wr_strobe[ref_lane] && !skip && !late_change) || catch_up;
  assign start_request = !busy && (pending || strobe);
  assign start_index = last_valid ? symbol_index + 11'd1 : wr_index[ref_lane];
  // Out of a time with no lane qualified, the mask shows the first qualified
  // lane one cycle before the role moves to it. A strobe of the lane that is
  // about to hand the role over would start the count in its own index, so
  // the first symbol waits for the lane that keeps the role.
  assign start = start_request && |qualified && (last_valid || ref_lane_next == ref_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (strobe && (busy || pending)) begin
      pending <= 1'b1;
    end else if (!busy) begin
      pending <= 1'b0;
    end
  end

  // with no lane qualified the count starts afresh at the next output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (start) begin
      last_valid <= 1'b1;
    end else if (!(|qualified)) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == STEP_SUM) begin
      step <= '0;
    end else if (busy) begin
      step <= step + 5'd1;
    end
  end

  // symbol state taken at the start
  logic [3:0]        symbol_mask;
  logic              fold_needed;
  logic              aborted;
  logic [3:0][15:0]  rot_used_re;
  logic [3:0][15:0]  rot_used_im;
  logic [3:0][15:0]  rot_copy_re;
  logic [3:0][15:0]  rot_copy_im;
  logic [3:0][7:0]   weight_copy;
  logic              copy_changed;

  // A lane keeps its rotation when it becomes the reference, so that every
  // lane stays in the phase frame of the first reference; the searches never
  // move the effective reference.
  assign rot_used_re = rot_re;
  assign rot_used_im = rot_im;

  assign copy_changed = rot_used_re != rot_copy_re
                        || rot_used_im != rot_copy_im
                        || weight != weight_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_index <= '0;
    end else if (start) begin
      symbol_index <= start_index;
    end
  end

  // copies, mask and addresses are taken one step after the start, to keep
  // some 250 enables off the start decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_mask <= '0;
      fold_needed <= 1'b0;
      rot_copy_re <= '0;
      rot_copy_im <= '0;
      weight_copy <= '0;
    end else if (step == STEP_PREPARE) begin
      symbol_mask <= qualified;
      fold_needed <= copy_changed;
      rot_copy_re <= rot_used_re;
      rot_copy_im <= rot_used_im;
      weight_copy <= weight;
    end
  end

  // mbist taking the srams mid-symbol drops the symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (start) begin
      aborted <= 1'b0;
    end else if (busy && mbist_owns) begin
      aborted <= 1'b1;
    end
  end

  // buffer reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_addr <= '0;
      c_req <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (step == STEP_ADDRESS) begin
          c_addr[lane] <= symbol_index - eff_delay[lane];
        end
        c_req[lane] <= step == STEP_READ_FIRST + 5'(4 * lane)
                       && symbol_mask[lane]
                       && !mbist_owns;
      end
    end
  end

  logic [4:0]         sample_slot;
  logic               sample_load;
  logic [1:0]         read_lane;
  logic [31:0]        read_word;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  assign sample_slot = step - STEP_SAMPLE_FIRST;
  assign sample_load = step >= STEP_SAMPLE_FIRST && sample_slot < 5'd16 && sample_slot[1:0] == 2'd0;
  assign read_lane = sample_slot[3:2];
  assign read_word = c_rdata[read_lane];

  // a lane that was not read enters as 0, so its term is 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_re <= '0;
      sample_im <= '0;
    end else if (sample_load) begin
      if (c_rvalid[read_lane]) begin
        sample_re <= read_word[31:16];
        sample_im <= read_word[15:0];
      end else begin
        sample_re <= '0;
        sample_im <= '0;
      end
    end
  end

  // multiplier operands
  logic               fold_load;
  logic               complex_load;
  logic [2:0]         fold_slot;
  logic [3:0]         complex_slot;
  logic [1:0]         complex_lane;
  logic               mult_load;
  logic signed [15:0] mult_a;
  logic signed [15:0] mult_b;
  logic signed [31:0] product;
  logic [3:0][15:0]   coef_re;
  logic [3:0][15:0]   coef_im;

  assign fold_load = fold_needed && step >= STEP_FOLD_FIRST && step <= STEP_FOLD_LAST;
  assign complex_load = step >= STEP_COMPLEX_FIRST && step <= STEP_COMPLEX_LAST;
  assign fold_slot = 3'(step - STEP_FOLD_FIRST);
  assign complex_slot = 4'(step - STEP_COMPLEX_FIRST);
  assign complex_lane = complex_slot[3:2];
  assign mult_load = fold_load || complex_load;

  logic [1:0]         fold_lane;
  logic signed [15:0] complex_a;
  logic signed [15:0] complex_b;
  logic signed [15:0] fold_a;
  logic signed [15:0] fold_b;

  assign fold_lane = fold_slot[2:1];
  assign complex_a = complex_slot[0] ? sample_im : sample_re;
  assign complex_b = (complex_slot[0] ^ complex_slot[1]) ? coef_im[complex_lane] : coef_re[complex_lane];
  assign fold_a = fold_slot[0] ? rot_copy_im[fold_lane] : rot_copy_re[fold_lane];
  assign fold_b = {8'd0, weight_copy[fold_lane]};
  assign mult_a = complex_load ? complex_a : fold_a;
  assign mult_b = complex_load ? complex_b : fold_b;

  lf_mult_signed #(.A_WIDTH(16), .B_WIDTH(16)) u_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (mult_load),
    .a       (mult_a),
    .b       (mult_b),
    .product (product)
  );

  // fold results, c = (rot x weight) >>> 8
  logic       fold_write;
  logic [2:0] fold_result_slot;

  assign fold_write = fold_needed
                      && step >= STEP_FOLD_FIRST + PRODUCT_DELAY
                      && step <= STEP_FOLD_LAST + PRODUCT_DELAY;
  assign fold_result_slot = 3'(step - STEP_FOLD_FIRST - PRODUCT_DELAY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re <= '0;
      coef_im <= '0;
    end else if (fold_write) begin
      if (fold_result_slot[0]) begin
        coef_im[fold_result_slot[2:1]] <= product[23:8];
      end else begin
        coef_re[fold_result_slot[2:1]] <= product[23:8];
      end
    end
  end

  // lane terms, y = (x c) >>> 14
  logic               term_write;
  logic [3:0]         term_slot;
  logic signed [31:0] partial;
  logic signed [18:0] term_difference;
  logic signed [18:0] term_total;

  assign term_write = step >= STEP_COMPLEX_FIRST + PRODUCT_DELAY
                      && step <= STEP_COMPLEX_LAST + PRODUCT_DELAY;
  assign term_slot = 4'(step - STEP_COMPLEX_FIRST - PRODUCT_DELAY);
  assign term_difference = 19'((33'(partial) - 33'(product)) >>> 14);
  assign term_total = 19'((33'(partial) + 33'(product)) >>> 14);

  // |x c| stays below 2^31 and a term below 2^17, so neither the terms nor
  // the four-lane sum can leave 20 bits and no saturation is built; the terms
  // are written in place and hold only until the next symbol's products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      term_re <= '0;
      term_im <= '0;
    end else if (term_write) begin
      case (term_slot[1:0])
        2'd1: term_re[term_slot[3:2]] <= 20'(term_difference);
        2'd3: term_im[term_slot[3:2]] <= 20'(term_total);
        default: partial <= product;
      endcase
    end
  end

  // sum
  logic sum_ready;

  assign sum_ready = step == STEP_SUM && !aborted && |symbol_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_index <= '0;
      sum_re <= '0;
      sum_im <= '0;
      term_valid <= '0;
    end else begin
      sum_valid <= sum_ready;
      if (sum_ready) begin
        sum_index <= symbol_index;
        sum_re <= term_re[0] + term_re[1] + term_re[2] + term_re[3];
        sum_im <= term_im[0] + term_im[1] + term_im[2] + term_im[3];
        term_valid <= symbol_mask;
      end
    end
  end

  // read data comes back 3 cycles after the request
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_check
    read_latency: assert property (@(posedge clk) disable iff (!rst_n || test_mode) !c_rvalid[lane] || step == STEP_SAMPLE_FIRST + 5'(4 * lane));
  end

endmodule
