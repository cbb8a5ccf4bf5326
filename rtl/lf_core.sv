module lf_core
  import lf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [3:0]      lane_clk,
  input  logic [3:0][7:0] lane_data,
  input  logic            spi_sclk,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,
  output logic            out_clk,
  output logic [7:0]      out_data,
  output logic            out_valid,
  output logic            status_lock,
  output logic            status_alert
);

  // clocks and resets
  logic [3:0]        clk_group;
  logic [3:0]        lane_clock;
  logic              spi_clock;
  logic              core_rst_n;
  logic [3:0]        lane_rst_n;
  logic [3:0]        lane_core_rst_n;
  logic [LAGS-1:0]   lag_clock;

  // lane ports and demodulators
  logic [3:0]        sample_valid;
  logic [3:0][7:0]   sample_i;
  logic [3:0][7:0]   sample_q;
  logic [3:0]        fifo_ovf;
  logic [3:0]        sym_valid;
  logic [3:0]        sym_second_half;
  logic [3:0][15:0]  sym_i;
  logic [3:0][15:0]  sym_q;
  logic [3:0][15:0]  sub_adj;
  logic [3:0][15:0]  sym_adj;

  // deskew buffers
  logic [3:0][10:0]  load_index;
  logic [3:0]        wr_strobe;
  logic [3:0][10:0]  wr_index;
  logic [3:0][10:0]  next_index;
  logic [3:0][11:0]  written_count;
  logic [3:0]        c_req;
  logic [3:0][10:0]  c_addr;
  logic [3:0]        c_rvalid;
  logic [3:0][31:0]  c_rdata;
  logic [3:0]        x_req;
  logic [3:0][10:0]  x_addr;
  logic [3:0]        x_gnt;
  logic [3:0]        x_rvalid;
  logic [3:0][31:0]  x_rdata;

  // mbist
  logic              bist_req;
  logic [3:0]        bist_ack;
  logic [1:0]        bist_op;
  logic [9:0]        bist_addr;
  logic              bist_bg;
  logic [3:0]        bist_fail;
  logic              mbist_busy;
  logic              mbist_done;
  logic              mbist_pass;
  logic              mbist_fail;
  logic              mbist_owns;
  logic [3:0]        mbist_fail_lanes;

  // combiner and correlator
  logic [1:0]        ref_lane;
  logic [3:0][10:0]  eff_delay;
  logic [3:0]        qualified;
  logic              sum_valid;
  logic [10:0]       sum_index;
  logic [19:0]       sum_re;
  logic [19:0]       sum_im;
  logic [3:0][19:0]  term_re;
  logic [3:0][19:0]  term_im;
  logic [3:0]        term_valid;
  logic [3:0]        unalign;
  logic [3:0][11:0]  trim;
  logic [3:0][15:0]  rot_re;
  logic [3:0][15:0]  rot_im;
  logic [3:0]        aligned;
  logic [3:0]        aligned_status;
  logic [3:0][15:0]  phase;
  logic [3:0][6:0]   peak_lag;
  logic              search_busy;
  logic [7:0]        search_count;

  // carrier loop and output
  logic              soft_valid;
  logic [19:0]       soft_symbol;
  logic              carrier_lock;
  logic [15:0]       car_freq_hi;
  logic [7:0]        scan_out;

  // register port
  logic              req_valid;
  logic              req_write;
  logic [6:0]        req_addr;
  logic [15:0]       req_wdata;
  logic [15:0]       rsp_rdata;
  logic [1:0]        ref_lane_cfg;
  logic              ref_lane_write;
  logic              mbist_en;
  logic              corr_start;
  logic              corr_auto;
  logic [3:0]        dwell_log2;
  logic [15:0]       corr_thresh;
  logic [4:0]        car_kp;
  logic [4:0]        car_ki;
  logic [3:0]        out_shift;
  logic [15:0]       lock_thresh;
  logic [3:0]        lane_soft_reset;
  logic [3:0]        iq_slip;
  logic [3:0][31:0]  sub_freq;
  logic [3:0][31:0]  sym_freq;
  logic [3:0]        sub_freq_load;
  logic [3:0]        sym_freq_load;
  logic [3:0][4:0]   sub_kp;
  logic [3:0][4:0]   sub_ki;
  logic [3:0][4:0]   sym_kp;
  logic [3:0][4:0]   sym_ki;
  logic [3:0][3:0]   dump_shift;
  logic [3:0][10:0]  delay;
  logic [3:0]        delay_write;
  logic [3:0]        weight_write;
  logic [3:0][7:0]   weight;

  lf_clock_reset u_clock_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .lane_clk_in     (lane_clk),
    .spi_sclk_in     (spi_sclk),
    .lane_soft_reset (lane_soft_reset),
    .clk_group       (clk_group),
    .lane_clk        (lane_clock),
    .spi_sclk        (spi_clock),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n),
    .lane_core_rst_n (lane_core_rst_n)
  );

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag_clock
    assign lag_clock[lag] = clk_group[LAG_GROUP[lag]];
  end

  // lane 0
  lf_lane_port u_lane_port_0 (
    .lane_clk     (lane_clock[0]),
    .lane_rst_n   (lane_rst_n[0]),
    .lane_data    (lane_data[0]),
    .clk          (clk_group[LANE_PORT_GROUP[0]]),
    .rst_n        (lane_core_rst_n[0]),
    .iq_slip      (iq_slip[0]),
    .sample_valid (sample_valid[0]),
    .sample_i     (sample_i[0]),
    .sample_q     (sample_q[0]),
    .fifo_ovf     (fifo_ovf[0])
  );

  lf_demod u_demod_0 (
    .clk           (clk_group[DEMOD_GROUP[0]]),
    .rst_n         (lane_core_rst_n[0]),
    .test_mode     (test_mode),
    .sample_valid  (sample_valid[0]),
    .sample_i      (sample_i[0]),
    .sample_q      (sample_q[0]),
    .sub_freq      (sub_freq[0]),
    .sub_freq_load (sub_freq_load[0]),
    .sym_freq      (sym_freq[0]),
    .sym_freq_load (sym_freq_load[0]),
    .sub_kp        (sub_kp[0]),
    .sub_ki        (sub_ki[0]),
    .sym_kp        (sym_kp[0]),
    .sym_ki        (sym_ki[0]),
    .dump_shift    (dump_shift[0]),
    .sym_valid     (sym_valid[0]),
    .sym_second_half (sym_second_half[0]),
    .sym_i         (sym_i[0]),
    .sym_q         (sym_q[0]),
    .sub_adj       (sub_adj[0]),
    .sym_adj       (sym_adj[0])
  );

  lf_deskew u_deskew_0 (
    .clk           (clk_group[DESKEW_GROUP[0]]),
    .rst_n         (core_rst_n),
    .lane_rst_n    (lane_core_rst_n[0]),
    .test_mode     (test_mode),
    .sym_valid     (sym_valid[0]),
    .sym_word      ({sym_i[0], sym_q[0]}),
    .load_index    (load_index[0]),
    .wr_strobe     (wr_strobe[0]),
    .wr_index      (wr_index[0]),
    .next_index    (next_index[0]),
    .written_count (written_count[0]),
    .c_req         (c_req[0]),
    .c_addr        (c_addr[0]),
    .c_rvalid      (c_rvalid[0]),
    .c_rdata       (c_rdata[0]),
    .x_req         (x_req[0]),
    .x_addr        (x_addr[0]),
    .x_gnt         (x_gnt[0]),
    .x_rvalid      (x_rvalid[0]),
    .x_rdata       (x_rdata[0]),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack[0]),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_fail     (bist_fail[0])
  );

  // lane 1
  lf_lane_port u_lane_port_1 (
    .lane_clk     (lane_clock[1]),
    .lane_rst_n   (lane_rst_n[1]),
    .lane_data    (lane_data[1]),
    .clk          (clk_group[LANE_PORT_GROUP[1]]),
    .rst_n        (lane_core_rst_n[1]),
    .iq_slip      (iq_slip[1]),
    .sample_valid (sample_valid[1]),
    .sample_i     (sample_i[1]),
    .sample_q     (sample_q[1]),
    .fifo_ovf     (fifo_ovf[1])
  );

  lf_demod u_demod_1 (
    .clk           (clk_group[DEMOD_GROUP[1]]),
    .rst_n         (lane_core_rst_n[1]),
    .test_mode     (test_mode),
    .sample_valid  (sample_valid[1]),
    .sample_i      (sample_i[1]),
    .sample_q      (sample_q[1]),
    .sub_freq      (sub_freq[1]),
    .sub_freq_load (sub_freq_load[1]),
    .sym_freq      (sym_freq[1]),
    .sym_freq_load (sym_freq_load[1]),
    .sub_kp        (sub_kp[1]),
    .sub_ki        (sub_ki[1]),
    .sym_kp        (sym_kp[1]),
    .sym_ki        (sym_ki[1]),
    .dump_shift    (dump_shift[1]),
    .sym_valid     (sym_valid[1]),
    .sym_second_half (sym_second_half[1]),
    .sym_i         (sym_i[1]),
    .sym_q         (sym_q[1]),
    .sub_adj       (sub_adj[1]),
    .sym_adj       (sym_adj[1])
  );

  lf_deskew u_deskew_1 (
    .clk           (clk_group[DESKEW_GROUP[1]]),
    .rst_n         (core_rst_n),
    .lane_rst_n    (lane_core_rst_n[1]),
    .test_mode     (test_mode),
    .sym_valid     (sym_valid[1]),
    .sym_word      ({sym_i[1], sym_q[1]}),
    .load_index    (load_index[1]),
    .wr_strobe     (wr_strobe[1]),
    .wr_index      (wr_index[1]),
    .next_index    (next_index[1]),
    .written_count (written_count[1]),
    .c_req         (c_req[1]),
    .c_addr        (c_addr[1]),
    .c_rvalid      (c_rvalid[1]),
    .c_rdata       (c_rdata[1]),
    .x_req         (x_req[1]),
    .x_addr        (x_addr[1]),
    .x_gnt         (x_gnt[1]),
    .x_rvalid      (x_rvalid[1]),
    .x_rdata       (x_rdata[1]),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack[1]),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_fail     (bist_fail[1])
  );

  // lane 2
  lf_lane_port u_lane_port_2 (
    .lane_clk     (lane_clock[2]),
    .lane_rst_n   (lane_rst_n[2]),
    .lane_data    (lane_data[2]),
    .clk          (clk_group[LANE_PORT_GROUP[2]]),
    .rst_n        (lane_core_rst_n[2]),
    .iq_slip      (iq_slip[2]),
    .sample_valid (sample_valid[2]),
    .sample_i     (sample_i[2]),
    .sample_q     (sample_q[2]),
    .fifo_ovf     (fifo_ovf[2])
  );

  lf_demod u_demod_2 (
    .clk           (clk_group[DEMOD_GROUP[2]]),
    .rst_n         (lane_core_rst_n[2]),
    .test_mode     (test_mode),
    .sample_valid  (sample_valid[2]),
    .sample_i      (sample_i[2]),
    .sample_q      (sample_q[2]),
    .sub_freq      (sub_freq[2]),
    .sub_freq_load (sub_freq_load[2]),
    .sym_freq      (sym_freq[2]),
    .sym_freq_load (sym_freq_load[2]),
    .sub_kp        (sub_kp[2]),
    .sub_ki        (sub_ki[2]),
    .sym_kp        (sym_kp[2]),
    .sym_ki        (sym_ki[2]),
    .dump_shift    (dump_shift[2]),
    .sym_valid     (sym_valid[2]),
    .sym_second_half (sym_second_half[2]),
    .sym_i         (sym_i[2]),
    .sym_q         (sym_q[2]),
    .sub_adj       (sub_adj[2]),
    .sym_adj       (sym_adj[2])
  );

  lf_deskew u_deskew_2 (
    .clk           (clk_group[DESKEW_GROUP[2]]),
    .rst_n         (core_rst_n),
    .lane_rst_n    (lane_core_rst_n[2]),
    .test_mode     (test_mode),
    .sym_valid     (sym_valid[2]),
    .sym_word      ({sym_i[2], sym_q[2]}),
    .load_index    (load_index[2]),
    .wr_strobe     (wr_strobe[2]),
    .wr_index      (wr_index[2]),
    .next_index    (next_index[2]),
    .written_count (written_count[2]),
    .c_req         (c_req[2]),
    .c_addr        (c_addr[2]),
    .c_rvalid      (c_rvalid[2]),
    .c_rdata       (c_rdata[2]),
    .x_req         (x_req[2]),
    .x_addr        (x_addr[2]),
    .x_gnt         (x_gnt[2]),
    .x_rvalid      (x_rvalid[2]),
    .x_rdata       (x_rdata[2]),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack[2]),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_fail     (bist_fail[2])
  );

  // lane 3
  lf_lane_port u_lane_port_3 (
    .lane_clk     (lane_clock[3]),
    .lane_rst_n   (lane_rst_n[3]),
    .lane_data    (lane_data[3]),
    .clk          (clk_group[LANE_PORT_GROUP[3]]),
    .rst_n        (lane_core_rst_n[3]),
    .iq_slip      (iq_slip[3]),
    .sample_valid (sample_valid[3]),
    .sample_i     (sample_i[3]),
    .sample_q     (sample_q[3]),
    .fifo_ovf     (fifo_ovf[3])
  );

  lf_demod u_demod_3 (
    .clk           (clk_group[DEMOD_GROUP[3]]),
    .rst_n         (lane_core_rst_n[3]),
    .test_mode     (test_mode),
    .sample_valid  (sample_valid[3]),
    .sample_i      (sample_i[3]),
    .sample_q      (sample_q[3]),
    .sub_freq      (sub_freq[3]),
    .sub_freq_load (sub_freq_load[3]),
    .sym_freq      (sym_freq[3]),
    .sym_freq_load (sym_freq_load[3]),
    .sub_kp        (sub_kp[3]),
    .sub_ki        (sub_ki[3]),
    .sym_kp        (sym_kp[3]),
    .sym_ki        (sym_ki[3]),
    .dump_shift    (dump_shift[3]),
    .sym_valid     (sym_valid[3]),
    .sym_second_half (sym_second_half[3]),
    .sym_i         (sym_i[3]),
    .sym_q         (sym_q[3]),
    .sub_adj       (sub_adj[3]),
    .sym_adj       (sym_adj[3])
  );

  lf_deskew u_deskew_3 (
    .clk           (clk_group[DESKEW_GROUP[3]]),
    .rst_n         (core_rst_n),
    .lane_rst_n    (lane_core_rst_n[3]),
    .test_mode     (test_mode),
    .sym_valid     (sym_valid[3]),
    .sym_word      ({sym_i[3], sym_q[3]}),
    .load_index    (load_index[3]),
    .wr_strobe     (wr_strobe[3]),
    .wr_index      (wr_index[3]),
    .next_index    (next_index[3]),
    .written_count (written_count[3]),
    .c_req         (c_req[3]),
    .c_addr        (c_addr[3]),
    .c_rvalid      (c_rvalid[3]),
    .c_rdata       (c_rdata[3]),
    .x_req         (x_req[3]),
    .x_addr        (x_addr[3]),
    .x_gnt         (x_gnt[3]),
    .x_rvalid      (x_rvalid[3]),
    .x_rdata       (x_rdata[3]),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack[3]),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_fail     (bist_fail[3])
  );

  // write index at lane release
  // A lane leaving reset takes the next index of the effective reference
  // lane, so that its delay stays valid. The reference stays on a lane in
  // reset while no lane is qualified, and the index is then taken from the
  // lowest-numbered lane out of reset. With every other lane in reset it
  // starts at 0.
  logic [1:0] index_lane;

  always_comb begin
    index_lane = ref_lane;
    for (int g = 3; g >= 0; g--) begin
      if (lane_soft_reset[ref_lane] && !lane_soft_reset[g]) begin
        index_lane = 2'(g);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (&(lane_soft_reset | (4'b0001 << g))) begin
        load_index[g] = '0;
      end else begin
        load_index[g] = next_index[index_lane];
      end
    end
  end

  // unalign
  // A lane in soft reset holds unalign high for the whole reset, so that a
  // search ending meanwhile cannot mark it aligned.
  assign unalign = lane_soft_reset | delay_write | weight_write;

  lf_combiner u_combiner (
    .clk           (clk_group[COMBINER_GROUP]),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .wr_strobe     (wr_strobe),
    .wr_index      (wr_index),
    .second_half   (sym_second_half),
    .lane_in_reset (lane_soft_reset),
    .aligned       (aligned),
    .mbist_owns    (mbist_owns),
    .ref_lane_cfg  (ref_lane_cfg),
    .ref_lane_write (ref_lane_write),
    .ref_lane      (ref_lane),
    .delay         (delay),
    .trim          (trim),
    .eff_delay     (eff_delay),
    .written_count (written_count),
    .weight        (weight),
    .rot_re        (rot_re),
    .rot_im        (rot_im),
    .qualified     (qualified),
    .c_req         (c_req),
    .c_addr        (c_addr),
    .c_rvalid      (c_rvalid),
    .c_rdata       (c_rdata),
    .sum_valid     (sum_valid),
    .sum_index     (sum_index),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .term_re       (term_re),
    .term_im       (term_im),
    .term_valid    (term_valid)
  );

  lf_correlator u_correlator (
    .clk          (clk_group[CORRELATOR_GROUP]),
    .clk_lag      (lag_clock),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .start        (corr_start),
    .auto_restart (corr_auto),
    .dwell_log2   (dwell_log2),
    .thresh       (corr_thresh),
    .ref_lane     (ref_lane),
    .unalign      (unalign),
    .delay        (delay),
    .delay_write  (delay_write),
    .eff_delay    (eff_delay),
    .sum_valid    (sum_valid),
    .sum_index    (sum_index),
    .term_re      (term_re),
    .term_im      (term_im),
    .term_valid   (term_valid),
    .x_req        (x_req),
    .x_addr       (x_addr),
    .x_gnt        (x_gnt),
    .x_rvalid     (x_rvalid),
    .x_rdata      (x_rdata),
    .trim         (trim),
    .rot_re       (rot_re),
    .rot_im       (rot_im),
    .aligned      (aligned),
    .phase        (phase),
    .peak_lag     (peak_lag),
    .busy         (search_busy),
    .search_count (search_count)
  );

  // the reference lane reads as aligned while it is qualified
  assign aligned_status = aligned | (qualified & (4'b0001 << ref_lane));

  lf_carrier_loop u_carrier_loop (
    .clk         (clk_group[CARRIER_GROUP]),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .sum_valid   (sum_valid),
    .sum_re      (sum_re),
    .sum_im      (sum_im),
    .kp          (car_kp),
    .ki          (car_ki),
    .lock_thresh (lock_thresh),
    .soft_valid  (soft_valid),
    .soft_symbol (soft_symbol),
    .lock        (carrier_lock),
    .freq_hi     (car_freq_hi)
  );

  assign status_lock = carrier_lock;

  lf_scan_tie u_scan_tie (
    .lo (scan_out)
  );

  lf_out_port u_out_port (
    .clk        (clk_group[OUT_PORT_GROUP]),
    .rst_n      (core_rst_n),
    .clk_fwd    (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .soft_valid (soft_valid),
    .soft_symbol (soft_symbol),
    .out_shift  (out_shift),
    .scan_out   (scan_out),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid)
  );

  lf_mbist u_mbist (
    .clk        (clk_group[MBIST_GROUP]),
    .rst_n      (core_rst_n),
    .en         (mbist_en),
    .bist_req   (bist_req),
    .bist_ack   (bist_ack),
    .bist_op    (bist_op),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .pass       (mbist_pass),
    .fail       (mbist_fail),
    .owns       (mbist_owns),
    .fail_lanes (mbist_fail_lanes)
  );

  // register port
  lf_spi_slave u_spi_slave (
    .sclk       (spi_clock),
    .cs_n       (spi_cs_n),
    .mosi       (spi_mosi),
    .miso       (spi_miso),
    .clk        (clk_group[SPI_GROUP]),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_rdata  (rsp_rdata)
  );

  lf_regfile u_regfile (
    .clk              (clk_group[REGFILE_GROUP]),
    .rst_n            (core_rst_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .rsp_rdata        (rsp_rdata),
    .ref_lane_cfg     (ref_lane_cfg),
    .ref_lane_write   (ref_lane_write),
    .mbist_en         (mbist_en),
    .corr_start       (corr_start),
    .corr_auto        (corr_auto),
    .dwell_log2       (dwell_log2),
    .corr_thresh      (corr_thresh),
    .car_kp           (car_kp),
    .car_ki           (car_ki),
    .out_shift        (out_shift),
    .lock_thresh      (lock_thresh),
    .lane_soft_reset  (lane_soft_reset),
    .iq_slip          (iq_slip),
    .sub_freq         (sub_freq),
    .sym_freq         (sym_freq),
    .sub_freq_load    (sub_freq_load),
    .sym_freq_load    (sym_freq_load),
    .sub_kp           (sub_kp),
    .sub_ki           (sub_ki),
    .sym_kp           (sym_kp),
    .sym_ki           (sym_ki),
    .dump_shift       (dump_shift),
    .delay            (delay),
    .delay_write      (delay_write),
    .weight_write     (weight_write),
    .weight           (weight),
    .fifo_ovf         (fifo_ovf),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_pass       (mbist_pass),
    .mbist_fail       (mbist_fail),
    .mbist_owns       (mbist_owns),
    .mbist_fail_lanes (mbist_fail_lanes),
    .qualified        (qualified),
    .aligned          (aligned_status),
    .carrier_lock     (carrier_lock),
    .search_busy      (search_busy),
    .search_count     (search_count),
    .car_freq_hi      (car_freq_hi),
    .trim             (trim),
    .phase            (phase),
    .peak_lag         (peak_lag),
    .sub_adj          (sub_adj),
    .sym_adj          (sym_adj),
    .status_alert     (status_alert)
  );

endmodule
