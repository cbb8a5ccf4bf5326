module lf_correlator
  import lf_pkg::*;
(
  input  logic              clk,
  input  logic [LAGS-1:0]   clk_lag,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              start,
  input  logic              auto_restart,
  input  logic [3:0]        dwell_log2,
  input  logic [15:0]       thresh,
  input  logic [1:0]        ref_lane,
  input  logic [3:0]        unalign,
  input  logic [3:0][10:0]  delay,
  input  logic [3:0]        delay_write,
  input  logic [3:0][10:0]  eff_delay,
  input  logic              sum_valid,
  input  logic [10:0]       sum_index,
  input  logic [3:0][19:0]  term_re,
  input  logic [3:0][19:0]  term_im,
  input  logic [3:0]        term_valid,
  output logic [3:0]        x_req,
  output logic [3:0][10:0]  x_addr,
  input  logic [3:0]        x_gnt,
  input  logic [3:0]        x_rvalid,
  input  logic [3:0][31:0]  x_rdata,
  output logic [3:0][11:0]  trim,
  output logic [3:0][15:0]  rot_re,
  output logic [3:0][15:0]  rot_im,
  output logic [3:0]        aligned,
  output logic [3:0][15:0]  phase,
  output logic [3:0][6:0]   peak_lag,
  output logic              busy,
  output logic [7:0]        search_count
);

  localparam int LAG_W = $clog2(LAGS);
  localparam int COUNT_W = $clog2(LAGS + 1);
  localparam logic [COUNT_W-1:0] LAG_COUNT = COUNT_W'(LAGS);
  localparam logic [COUNT_W-1:0] LAG_COUNT_LAST = COUNT_W'(LAGS - 1);
  localparam logic [LAG_W-1:0] LAG_LAST = LAG_W'(LAGS - 1);
  localparam logic [5:0] LAG_STEP = 6'(LAGS);
  localparam logic [5:0] LAST_DWELL = 6'(SEARCH_LAGS - LAGS);
  localparam logic [10:0] LAG_OFFSET = 11'(-LAG_FIRST);

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_SETUP,
    SEARCH_RUN,
    SEARCH_CORDIC,
    SEARCH_WAIT,
    SEARCH_APPLY
  } search_state_t;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_ADDRESS,
    JOB_READ,
    JOB_MULTIPLY,
    JOB_DRAIN
  } job_state_t;

  function automatic logic [15:0] reference_level(input logic signed [17:0] shifted);
    if (shifted[17:15] == 3'b000 || shifted[17:15] == 3'b111) begin
      reference_level = shifted[15:0];
    end else if (shifted[17]) begin
      reference_level = 16'h8000;
    end else begin
      reference_level = 16'h7fff;
    end
  endfunction

  function automatic logic [45:0] magnitude(input logic signed [45:0] value);
    magnitude = value[45] ? 46'(-value) : 46'(value);
  endfunction

  search_state_t search_state;
  job_state_t    job_state;

  logic [3:0] ref_onehot;
  logic       capture;
  logic       applying;

  assign ref_onehot = 4'b0001 << ref_lane;
  assign applying = search_state == SEARCH_APPLY;

  // search set and participants
  logic [3:0]       search_set;
  logic [3:0]       participate;
  logic [3:0]       accept;
  logic [3:0]       apply_lane;
  logic [3:0][10:0] search_delay;
  logic             first_capture;

  assign apply_lane = applying ? (accept & participate & ~ref_onehot) : 4'b0000;

  // dwell bookkeeping
  logic [3:0]  dwell_clamped;
  logic [11:0] dwell_end;
  logic [11:0] capture_count;
  logic [5:0]  capture_base;
  logic        captures_done;

  assign dwell_clamped = (dwell_log2 < 4'd2) ? 4'd2 : ((dwell_log2 > 4'd12) ? 4'd12 : dwell_log2);
  assign capture = search_state == SEARCH_RUN && sum_valid && !captures_done && job_state == JOB_IDLE;

  // symbol job
  logic [3:0][19:0] held_re;
  logic [3:0][19:0] held_im;
  logic [3:0]       job_active;
  logic             job_first;
  logic             job_last;
  logic [10:0]      job_offset;
  logic [5:0]       job_base;
  logic [3:0]       job_step;
  logic [1:0]       job_drain;

  logic [3:0][COUNT_W-1:0] issue_count;
  logic [3:0][COUNT_W-1:0] return_count;
  logic                    reads_done;

  always_comb begin
    reads_done = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (job_active[lane] && return_count[lane] != LAG_COUNT) begin
        reads_done = 1'b0;
      end
    end
  end

  // dwell-end scan
  logic             scan_active;
  logic [1:0]       scan_position;
  logic [LAG_W-1:0] scan_lag;
  logic [5:0]       scan_base;
  logic             scan_rotate;

  assign scan_rotate = scan_active && scan_lag == LAG_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_re <= '0;
      held_im <= '0;
      job_active <= '0;
      job_first <= 1'b0;
      job_last <= 1'b0;
      job_offset <= '0;
      job_base <= '0;
      job_step <= '0;
      job_drain <= '0;
      job_state <= JOB_IDLE;
      x_req <= '0;
      x_addr <= '0;
      issue_count <= '0;
      return_count <= '0;
      scan_active <= 1'b0;
      scan_position <= '0;
      scan_lag <= '0;
      scan_base <= '0;
    end else begin
      if (capture) begin
        for (int lane = 0; lane < 4; lane++) begin
          held_re[lane] <= (search_set[lane] && term_valid[lane]) ? term_re[lane] : '0;
          held_im[lane] <= (search_set[lane] && term_valid[lane]) ? term_im[lane] : '0;
        end
        job_active <= participate & term_valid & ~unalign;
        job_first <= capture_count == 12'd0;
        job_last <= capture_count == dwell_end;
        job_offset <= sum_index + LAG_OFFSET - 11'(capture_base);
        job_base <= capture_base;
      end

      case (job_state)
        JOB_IDLE: begin
          if (capture) begin
            job_state <= JOB_ADDRESS;
          end
        end

        JOB_ADDRESS: begin
          for (int lane = 0; lane < 4; lane++) begin
            x_addr[lane] <= job_offset - search_delay[lane];
          end
          x_req <= job_active;
          issue_count <= '0;
          return_count <= '0;
          job_state <= JOB_READ;
        end

        JOB_READ: begin
          if (reads_done && !scan_active) begin
            job_step <= '0;
            job_state <= JOB_MULTIPLY;
          end
        end

        JOB_MULTIPLY: begin
          job_step <= job_step + 4'd1;
          if (job_step == 4'd15) begin
            job_drain <= '0;
            job_state <= JOB_DRAIN;
          end
        end

        JOB_DRAIN: begin
          job_drain <= job_drain + 2'd1;
          if (job_drain == 2'd2) begin
            scan_active <= job_last;
            scan_position <= '0;
            scan_lag <= '0;
            scan_base <= job_base;
            job_state <= JOB_IDLE;
          end
        end

        default: begin
          job_state <= JOB_IDLE;
        end
      endcase

      // buffer reads
      for (int lane = 0; lane < 4; lane++) begin
        if (x_req[lane] && x_gnt[lane]) begin
          x_addr[lane] <= x_addr[lane] - 11'd1;
          issue_count[lane] <= issue_count[lane] + 1'b1;
          if (issue_count[lane] == LAG_COUNT_LAST) begin
            x_req[lane] <= 1'b0;
          end
        end
        if (x_rvalid[lane]) begin
          return_count[lane] <= return_count[lane] + 1'b1;
        end
      end

      if (scan_active) begin
        scan_lag <= scan_lag + 1'b1;
        if (scan_rotate) begin
          scan_lag <= '0;
          scan_position <= scan_position + 2'd1;
          if (scan_position == 2'd3) begin
            scan_active <= 1'b0;
          end
        end
      end
    end
  end

  // step reference
  // the reference is registered, and the lag units see each step one cycle after it is issued
  logic               issue_valid;
  logic [1:0]         issue_lane;
  logic               issue_imaginary;
  logic signed [21:0] issue_part [4];
  logic signed [21:0] issue_others;
  logic               step_valid;
  logic [1:0]         step_lane;
  logic [1:0]         step_product;
  logic signed [15:0] step_reference;

  assign issue_valid = job_state == JOB_MULTIPLY;
  assign issue_lane = job_step[3:2];
  assign issue_imaginary = job_step[0];

  always_comb begin
    issue_others = '0;
    for (int lane = 0; lane < 4; lane++) begin
      issue_part[lane] = issue_imaginary ? 22'(signed'(held_im[lane])) : 22'(signed'(held_re[lane]));
      if (issue_lane != 2'(lane)) begin
        issue_others = issue_others + issue_part[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_lane <= '0;
      step_product <= '0;
      step_reference <= '0;
    end else begin
      step_valid <= issue_valid;
      step_lane <= issue_lane;
      step_product <= job_step[1:0];
      step_reference <= reference_level(18'(issue_others >>> 4));
    end
  end

  // lag units
  logic signed [45:0] lag_head_re [LAGS];
  logic signed [45:0] lag_head_im [LAGS];

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    logic [3:0] word_write;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign word_write[lane] = x_rvalid[lane] && return_count[lane] == COUNT_W'(lag);
    end

    lf_corr_lag u_lag (
      .clk            (clk_lag[lag]),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .word_write     (word_write),
      .word_data      (x_rdata),
      .step_valid     (step_valid),
      .step_lane      (step_lane),
      .step_product   (step_product),
      .step_reference (step_reference),
      .lane_active    (job_active),
      .dwell_first    (job_first),
      .scan_rotate    (scan_rotate),
      .head_re        (lag_head_re[lag]),
      .head_im        (lag_head_im[lag])
    );
  end

  // lag select
  logic               head_valid;
  logic [1:0]         head_lane;
  logic [5:0]         head_index;
  logic signed [45:0] head_re;
  logic signed [45:0] head_im;

  if (LAGS > 4) begin : g_head_register
    // eight lag units stand too far apart for the select and the magnitude to share a cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        head_lane <= '0;
        head_index <= '0;
        head_re <= '0;
        head_im <= '0;
      end else begin
        head_valid <= scan_active;
        head_lane <= scan_position;
        head_index <= scan_base + 6'(scan_lag);
        head_re <= lag_head_re[scan_lag];
        head_im <= lag_head_im[scan_lag];
      end
    end
  end else begin : g_head_direct
    assign head_valid = scan_active;
    assign head_lane = scan_position;
    assign head_index = scan_base + 6'(scan_lag);
    assign head_re = lag_head_re[scan_lag];
    assign head_im = lag_head_im[scan_lag];
  end

  // magnitude estimate
  logic        select_valid;
  logic [1:0]  select_lane;
  logic [5:0]  select_index;
  logic [45:0] select_magnitude_re;
  logic [45:0] select_magnitude_im;
  logic        select_negative_re;
  logic        select_negative_im;
  logic        level_valid;
  logic [1:0]  level_lane;
  logic [5:0]  level_index;
  logic [45:0] level;
  logic [45:0] level_magnitude_re;
  logic [45:0] level_magnitude_im;
  logic        level_negative_re;
  logic        level_negative_im;
  logic        re_larger;
  logic [45:0] level_larger;
  logic [45:0] level_smaller;

  assign re_larger = select_magnitude_re > select_magnitude_im;
  assign level_larger = re_larger ? select_magnitude_re : select_magnitude_im;
  assign level_smaller = re_larger ? select_magnitude_im : select_magnitude_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_lane <= '0;
      select_index <= '0;
      select_magnitude_re <= '0;
      select_magnitude_im <= '0;
      select_negative_re <= 1'b0;
      select_negative_im <= 1'b0;
      level_valid <= 1'b0;
      level_lane <= '0;
      level_index <= '0;
      level <= '0;
      level_magnitude_re <= '0;
      level_magnitude_im <= '0;
      level_negative_re <= 1'b0;
      level_negative_im <= 1'b0;
    end else begin
      select_valid <= head_valid;
      select_lane <= head_lane;
      select_index <= head_index;
      select_magnitude_re <= magnitude(head_re);
      select_magnitude_im <= magnitude(head_im);
      select_negative_re <= head_re[45];
      select_negative_im <= head_im[45];

      level_valid <= select_valid;
      level_lane <= select_lane;
      level_index <= select_index;
      level <= level_larger + (level_smaller >> 1);
      level_magnitude_re <= select_magnitude_re;
      level_magnitude_im <= select_magnitude_im;
      level_negative_re <= select_negative_re;
      level_negative_im <= select_negative_im;
    end
  end

  // peak per lane
  logic [3:0][45:0] peak_level;
  logic [3:0][45:0] peak_re;
  logic [3:0][45:0] peak_im;
  logic [3:0]       peak_negative_re;
  logic [3:0]       peak_negative_im;
  logic [3:0][5:0]  peak_index;
  logic [3:0]       peak_empty;
  logic             level_wins;

  logic [1:0]  cordic_lane;
  logic        cordic_running;
  logic        cordic_start;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic [15:0] cordic_rotation_re;
  logic [15:0] cordic_rotation_im;

  // lags are scanned in rising order and the compare is strict, which keeps the first of equal peaks
  assign level_wins = level_valid && (peak_empty[level_lane] || level > peak_level[level_lane]);

  for (genvar lane = 0; lane < 4; lane++) begin : g_peak
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_empty[lane] <= 1'b1;
        peak_level[lane] <= '0;
        peak_re[lane] <= '0;
        peak_im[lane] <= '0;
        peak_negative_re[lane] <= 1'b0;
        peak_negative_im[lane] <= 1'b0;
        peak_index[lane] <= '0;
      end else if (search_state == SEARCH_SETUP) begin
        peak_empty[lane] <= 1'b1;
      end else if (level_wins && level_lane == 2'(lane)) begin
        peak_empty[lane] <= 1'b0;
        peak_level[lane] <= level;
        peak_re[lane] <= level_magnitude_re;
        peak_im[lane] <= level_magnitude_im;
        peak_negative_re[lane] <= level_negative_re;
        peak_negative_im[lane] <= level_negative_im;
        peak_index[lane] <= level_index;
      end else if (cordic_done && cordic_lane == 2'(lane)) begin
        // a lane's peak registers hold its CORDIC results until the apply, since the CORDIC has already loaded the peak
        peak_level[lane][15:0] <= cordic_angle;
        peak_re[lane][15:0] <= cordic_rotation_re;
        peak_im[lane][15:0] <= cordic_rotation_im;
      end
    end
  end

  // threshold
  logic [3:0] above_threshold;
  logic [3:0] accept_next;

  for (genvar lane = 0; lane < 4; lane++) begin : g_threshold
    assign above_threshold[lane] = peak_level[lane][45:8] >= 38'(thresh);
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      accept_next[lane] = participate[lane] && peak_level[lane] != '0 && above_threshold[lane];
    end
  end

  // angle and rotation
  assign cordic_start = search_state == SEARCH_CORDIC && !cordic_running && accept[cordic_lane];

  lf_cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (cordic_start),
    .magnitude_re (peak_re[cordic_lane]),
    .magnitude_im (peak_im[cordic_lane]),
    .negative_re  (peak_negative_re[cordic_lane]),
    .negative_im  (peak_negative_im[cordic_lane]),
    .done         (cordic_done),
    .angle        (cordic_angle),
    .rotation_re  (cordic_rotation_re),
    .rotation_im  (cordic_rotation_im)
  );

  // new delay
  logic signed [12:0] moved_delay;
  logic [10:0]        clamped_delay;

  assign moved_delay = 13'(search_delay[cordic_lane]) + 13'(peak_index[cordic_lane]) + 13'(LAG_FIRST);
  assign clamped_delay = (moved_delay < 13'(DELAY_MIN)) ? 11'(DELAY_MIN) :
                         (moved_delay > 13'(DELAY_MAX)) ? 11'(DELAY_MAX) : moved_delay[10:0];

  // search sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state <= SEARCH_IDLE;
      search_set <= '0;
      participate <= '0;
      accept <= '0;
      search_delay <= '0;
      first_capture <= 1'b0;
      dwell_end <= '0;
      capture_count <= '0;
      capture_base <= '0;
      captures_done <= 1'b0;
      cordic_lane <= '0;
      cordic_running <= 1'b0;
      search_count <= '0;
    end else begin
      // a lane that is reset or rewritten also leaves the other lanes' reference
      if (search_state != SEARCH_IDLE && search_state != SEARCH_SETUP && search_state != SEARCH_APPLY) begin
        search_set <= search_set & ~unalign;
        participate <= participate & ~unalign & (capture ? term_valid : 4'b1111);
      end

      if (capture) begin
        first_capture <= 1'b0;
        if (first_capture) begin
          search_delay <= eff_delay;
        end
        if (capture_count == dwell_end) begin
          capture_count <= '0;
          capture_base <= capture_base + LAG_STEP;
          if (capture_base == LAST_DWELL) begin
            captures_done <= 1'b1;
          end
        end else begin
          capture_count <= capture_count + 12'd1;
        end
      end

      case (search_state)
        SEARCH_IDLE: begin
          if (start) begin
            search_state <= SEARCH_SETUP;
          end
        end

        SEARCH_SETUP: begin
          search_set <= ref_onehot | (aligned & ~unalign);
          participate <= ~ref_onehot & ~unalign;
          first_capture <= 1'b1;
          dwell_end <= 12'((13'd1 << dwell_clamped) - 13'd1);
          capture_count <= '0;
          capture_base <= '0;
          captures_done <= 1'b0;
          search_state <= SEARCH_RUN;
        end

        SEARCH_RUN: begin
          if (captures_done && job_state == JOB_IDLE && !scan_active && !head_valid && !select_valid && !level_valid) begin
            accept <= accept_next;
            cordic_lane <= '0;
            cordic_running <= 1'b0;
            search_state <= SEARCH_CORDIC;
          end
        end

        SEARCH_CORDIC: begin
          if (cordic_start) begin
            cordic_running <= 1'b1;
          end else if (!cordic_running || cordic_done) begin
            for (int lane = 0; lane < 4; lane++) begin
              if (cordic_lane == 2'(lane)) begin
                search_delay[lane] <= clamped_delay;
              end
            end
            cordic_running <= 1'b0;
            cordic_lane <= cordic_lane + 2'd1;
            if (cordic_lane == 2'd3) begin
              search_state <= SEARCH_WAIT;
            end
          end
        end

        // trims and rotations change right after a combined symbol, never while the combiner works on one
        SEARCH_WAIT: begin
          if (sum_valid) begin
            search_state <= SEARCH_APPLY;
          end
        end

        SEARCH_APPLY: begin
          search_count <= search_count + 8'd1;
          if (auto_restart) begin
            search_state <= SEARCH_SETUP;
          end else begin
            search_state <= SEARCH_IDLE;
          end
        end

        default: begin
          search_state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  assign busy = search_state != SEARCH_IDLE;

  // lane results
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_out
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        trim[lane] <= '0;
        aligned[lane] <= 1'b0;
        phase[lane] <= '0;
        rot_re[lane] <= 16'd16384;
        rot_im[lane] <= '0;
        peak_lag[lane] <= '0;
      end else begin
        if (delay_write[lane]) begin
          trim[lane] <= '0;
        end else if (apply_lane[lane]) begin
          trim[lane] <= 12'(search_delay[lane]) - 12'(delay[lane]);
        end

        if (unalign[lane]) begin
          aligned[lane] <= 1'b0;
        end else if (apply_lane[lane]) begin
          aligned[lane] <= 1'b1;
        end

        if (apply_lane[lane]) begin
          phase[lane] <= peak_level[lane][15:0];
          rot_re[lane] <= peak_re[lane][15:0];
          rot_im[lane] <= peak_im[lane][15:0];
        end

        if (applying && participate[lane]) begin
          peak_lag[lane] <= 7'(peak_index[lane]) + 7'(LAG_FIRST);
        end
      end
    end
  end

  // symbol overrun
  always @(posedge clk) begin
    if (rst_n && !test_mode && search_state == SEARCH_RUN && sum_valid && !captures_done) begin
      assert (job_state == JOB_IDLE);
    end
  end

endmodule
