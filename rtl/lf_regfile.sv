module lf_regfile
  import lf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req_valid,
  input  logic              req_write,
  input  logic [6:0]        req_addr,
  input  logic [15:0]       req_wdata,
  output logic [15:0]       rsp_rdata,
  output logic [1:0]        ref_lane_cfg,
  output logic              ref_lane_write,
  output logic              mbist_en,
  output logic              corr_start,
  output logic              corr_auto,
  output logic [3:0]        dwell_log2,
  output logic [15:0]       corr_thresh,
  output logic [4:0]        car_kp,
  output logic [4:0]        car_ki,
  output logic [3:0]        out_shift,
  output logic [15:0]       lock_thresh,
  output logic [3:0]        lane_soft_reset,
  output logic [3:0]        iq_slip,
  output logic [3:0][31:0]  sub_freq,
  output logic [3:0][31:0]  sym_freq,
  output logic [3:0]        sub_freq_load,
  output logic [3:0]        sym_freq_load,
  output logic [3:0][4:0]   sub_kp,
  output logic [3:0][4:0]   sub_ki,
  output logic [3:0][4:0]   sym_kp,
  output logic [3:0][4:0]   sym_ki,
  output logic [3:0][3:0]   dump_shift,
  output logic [3:0][10:0]  delay,
  output logic [3:0]        delay_write,
  output logic [3:0]        weight_write,
  output logic [3:0][7:0]   weight,
  input  logic [3:0]        fifo_ovf,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic              mbist_pass,
  input  logic              mbist_fail,
  input  logic              mbist_owns,
  input  logic [3:0]        mbist_fail_lanes,
  input  logic [3:0]        qualified,
  input  logic [3:0]        aligned,
  input  logic              carrier_lock,
  input  logic              search_busy,
  input  logic [7:0]        search_count,
  input  logic [15:0]       car_freq_hi,
  input  logic [3:0][11:0]  trim,
  input  logic [3:0][15:0]  phase,
  input  logic [3:0][6:0]   peak_lag,
  input  logic [3:0][15:0]  sub_adj,
  input  logic [3:0][15:0]  sym_adj,
  output logic              status_alert
);

  // global addresses
  localparam logic [3:0] ADDR_ID           = 4'h0;
  localparam logic [3:0] ADDR_VERSION      = 4'h1;
  localparam logic [3:0] ADDR_REF_LANE     = 4'h2;
  localparam logic [3:0] ADDR_STATUS       = 4'h3;
  localparam logic [3:0] ADDR_ALERT        = 4'h4;
  localparam logic [3:0] ADDR_ALERT_MASK   = 4'h5;
  localparam logic [3:0] ADDR_MBIST_CTRL   = 4'h6;
  localparam logic [3:0] ADDR_MBIST_STATUS = 4'h7;
  localparam logic [3:0] ADDR_CORR_CTRL    = 4'h8;
  localparam logic [3:0] ADDR_CORR_THRESH  = 4'h9;
  localparam logic [3:0] ADDR_CORR_STATUS  = 4'hA;
  localparam logic [3:0] ADDR_CAR_GAIN     = 4'hB;
  localparam logic [3:0] ADDR_OUT_SHIFT    = 4'hC;
  localparam logic [3:0] ADDR_LOCK_THRESH  = 4'hD;
  localparam logic [3:0] ADDR_CAR_FREQ     = 4'hE;

  // lane offsets
  localparam logic [3:0] ADDR_LANE_CTRL    = 4'h0;
  localparam logic [3:0] ADDR_SUB_FREQ_LO  = 4'h1;
  localparam logic [3:0] ADDR_SUB_FREQ_HI  = 4'h2;
  localparam logic [3:0] ADDR_SYM_FREQ_LO  = 4'h3;
  localparam logic [3:0] ADDR_SYM_FREQ_HI  = 4'h4;
  localparam logic [3:0] ADDR_SUB_GAIN     = 4'h5;
  localparam logic [3:0] ADDR_SYM_GAIN     = 4'h6;
  localparam logic [3:0] ADDR_DUMP_SHIFT   = 4'h7;
  localparam logic [3:0] ADDR_DELAY        = 4'h8;
  localparam logic [3:0] ADDR_WEIGHT       = 4'h9;
  localparam logic [3:0] ADDR_TRIM         = 4'hA;
  localparam logic [3:0] ADDR_PHASE        = 4'hB;
  localparam logic [3:0] ADDR_LANE_STATUS  = 4'hC;
  localparam logic [3:0] ADDR_SYM_ADJ      = 4'hD;
  localparam logic [3:0] ADDR_SUB_ADJ      = 4'hE;

  localparam logic [15:0] ID_VALUE = 16'h4C46;
  localparam logic [15:0] VERSION_VALUE = {8'd2, 4'd0, 4'(LAGS)};

  logic [2:0]             page;
  logic [3:0]             offset;
  logic [1:0]             lane_index;
  logic                   global_write;
  logic [3:0]             lane_write;
  logic [5:0]             alert;
  logic [5:0]             alert_mask;
  logic [5:0]             alert_set;
  logic [5:0]             alert_clear;
  logic                   mbist_fail_seen;
  logic                   carrier_lock_seen;
  logic [3:0][15:0]       sub_freq_staged;
  logic [3:0][15:0]       sym_freq_staged;
  logic [15:0]            global_read;
  logic [3:0][15:0]       lane_read;
  logic [15:0]            read_data;

  // request decode
  assign page = req_addr[6:4];
  assign offset = req_addr[3:0];
  assign lane_index = 2'(page - 3'd1);
  assign global_write = req_valid && req_write && (page == 3'd0);

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      lane_write[g] = req_valid && req_write && (page == 3'(g + 1));
    end
  end

  // global settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_lane_cfg <= 2'd0;
      alert_mask <= 6'h1F;
      mbist_en <= 1'b0;
      corr_auto <= 1'b0;
      dwell_log2 <= 4'd8;
      corr_thresh <= 16'h0000;
      car_kp <= 5'd24;
      car_ki <= 5'd20;
      out_shift <= 4'd5;
      lock_thresh <= 16'h0100;
    end else if (global_write) begin
      case (offset)
        ADDR_REF_LANE: begin
          ref_lane_cfg <= req_wdata[1:0];
        end
        ADDR_ALERT_MASK: begin
          alert_mask <= req_wdata[5:0];
        end
        ADDR_MBIST_CTRL: begin
          mbist_en <= req_wdata[0];
        end
        ADDR_CORR_CTRL: begin
          corr_auto <= req_wdata[1];
          dwell_log2 <= req_wdata[7:4];
        end
        ADDR_CORR_THRESH: begin
          corr_thresh <= req_wdata;
        end
        ADDR_CAR_GAIN: begin
          car_kp <= req_wdata[4:0];
          car_ki <= req_wdata[12:8];
        end
        ADDR_OUT_SHIFT: begin
          out_shift <= req_wdata[3:0];
        end
        ADDR_LOCK_THRESH: begin
          lock_thresh <= req_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // search control and reference hand-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_start <= 1'b0;
      ref_lane_write <= 1'b0;
    end else begin
      corr_start <= global_write && (offset == ADDR_CORR_CTRL) && req_wdata[0];
      ref_lane_write <= global_write && (offset == ADDR_REF_LANE);
    end
  end

  // alerts
  // A set in the same cycle as a write-1-to-clear of that bit wins, so that
  // no event is lost.
  assign alert_set = {carrier_lock_seen && !carrier_lock, mbist_fail && !mbist_fail_seen, fifo_ovf};
  assign alert_clear = (global_write && (offset == ADDR_ALERT)) ? req_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alert <= '0;
      mbist_fail_seen <= 1'b0;
      carrier_lock_seen <= 1'b0;
      status_alert <= 1'b0;
    end else begin
      alert <= (alert & ~alert_clear) | alert_set;
      mbist_fail_seen <= mbist_fail;
      carrier_lock_seen <= carrier_lock;
      status_alert <= |(alert & alert_mask);
    end
  end

  // lane settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        lane_soft_reset[g] <= 1'b0;
        sub_freq_staged[g] <= 16'hE148;
        sub_freq[g] <= 32'h147A_E148;
        sym_freq_staged[g] <= 16'h70A4;
        sym_freq[g] <= 32'h0A3D_70A4;
        sub_kp[g] <= 5'd13;
        sub_ki[g] <= 5'd4;
        sym_kp[g] <= 5'd14;
        sym_ki[g] <= 5'd5;
        dump_shift[g] <= 4'd0;
        delay[g] <= 11'd1024;
        weight[g] <= 8'd64;
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (lane_write[g]) begin
          case (offset)
            ADDR_LANE_CTRL: begin
              lane_soft_reset[g] <= req_wdata[0];
            end
            ADDR_SUB_FREQ_LO: begin
              sub_freq_staged[g] <= req_wdata;
            end
            ADDR_SUB_FREQ_HI: begin
              sub_freq[g] <= {req_wdata, sub_freq_staged[g]};
            end
            ADDR_SYM_FREQ_LO: begin
              sym_freq_staged[g] <= req_wdata;
            end
            ADDR_SYM_FREQ_HI: begin
              sym_freq[g] <= {req_wdata, sym_freq_staged[g]};
            end
            ADDR_SUB_GAIN: begin
              sub_kp[g] <= req_wdata[4:0];
              sub_ki[g] <= req_wdata[12:8];
            end
            ADDR_SYM_GAIN: begin
              sym_kp[g] <= req_wdata[4:0];
              sym_ki[g] <= req_wdata[12:8];
            end
            ADDR_DUMP_SHIFT: begin
              dump_shift[g] <= req_wdata[3:0];
            end
            ADDR_DELAY: begin
              delay[g] <= req_wdata[10:0];
            end
            ADDR_WEIGHT: begin
              weight[g] <= req_wdata[7:0];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // lane pulses, aligned with the new register values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_slip <= '0;
      sub_freq_load <= '0;
      sym_freq_load <= '0;
      delay_write <= '0;
      weight_write <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        iq_slip[g] <= lane_write[g] && (offset == ADDR_LANE_CTRL) && req_wdata[1];
        sub_freq_load[g] <= lane_write[g] && (offset == ADDR_SUB_FREQ_HI);
        sym_freq_load[g] <= lane_write[g] && (offset == ADDR_SYM_FREQ_HI);
        delay_write[g] <= lane_write[g] && (offset == ADDR_DELAY);
        weight_write[g] <= lane_write[g] && (offset == ADDR_WEIGHT);
      end
    end
  end

  // read data
  always_comb begin
    case (offset)
      ADDR_ID:           global_read = ID_VALUE;
      ADDR_VERSION:      global_read = VERSION_VALUE;
      ADDR_REF_LANE:     global_read = {14'd0, ref_lane_cfg};
      ADDR_STATUS:       global_read = {|qualified, mbist_owns, search_busy, carrier_lock, aligned, qualified, lane_soft_reset};
      ADDR_ALERT:        global_read = {10'd0, alert};
      ADDR_ALERT_MASK:   global_read = {10'd0, alert_mask};
      ADDR_MBIST_CTRL:   global_read = {15'd0, mbist_en};
      ADDR_MBIST_STATUS: global_read = {8'd0, mbist_fail_lanes, mbist_fail, mbist_pass, mbist_done, mbist_busy};
      ADDR_CORR_CTRL:    global_read = {8'd0, dwell_log2, 2'd0, corr_auto, 1'b0};
      ADDR_CORR_THRESH:  global_read = corr_thresh;
      ADDR_CORR_STATUS:  global_read = {search_count, 7'd0, search_busy};
      ADDR_CAR_GAIN:     global_read = {3'd0, car_ki, 3'd0, car_kp};
      ADDR_OUT_SHIFT:    global_read = {12'd0, out_shift};
      ADDR_LOCK_THRESH:  global_read = lock_thresh;
      ADDR_CAR_FREQ:     global_read = car_freq_hi;
      default:           global_read = 16'd0;
    endcase
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      case (offset)
        ADDR_LANE_CTRL:   lane_read[g] = {15'd0, lane_soft_reset[g]};
        ADDR_SUB_FREQ_LO: lane_read[g] = sub_freq_staged[g];
        ADDR_SUB_FREQ_HI: lane_read[g] = sub_freq[g][31:16];
        ADDR_SYM_FREQ_LO: lane_read[g] = sym_freq_staged[g];
        ADDR_SYM_FREQ_HI: lane_read[g] = sym_freq[g][31:16];
        ADDR_SUB_GAIN:    lane_read[g] = {3'd0, sub_ki[g], 3'd0, sub_kp[g]};
        ADDR_SYM_GAIN:    lane_read[g] = {3'd0, sym_ki[g], 3'd0, sym_kp[g]};
        ADDR_DUMP_SHIFT:  lane_read[g] = {12'd0, dump_shift[g]};
        ADDR_DELAY:       lane_read[g] = {5'd0, delay[g]};
        ADDR_WEIGHT:      lane_read[g] = {8'd0, weight[g]};
        ADDR_TRIM:        lane_read[g] = {{4{trim[g][11]}}, trim[g]};
        ADDR_PHASE:       lane_read[g] = phase[g];
        ADDR_LANE_STATUS: lane_read[g] = {1'b0, peak_lag[g], 4'd0, alert[g], aligned[g], qualified[g], lane_soft_reset[g]};
        ADDR_SYM_ADJ:     lane_read[g] = sym_adj[g];
        ADDR_SUB_ADJ:     lane_read[g] = sub_adj[g];
        default:          lane_read[g] = 16'd0;
      endcase
    end
  end

  always_comb begin
    if (page == 3'd0) begin
      read_data = global_read;
    end else if (page <= 3'd4) begin
      read_data = lane_read[lane_index];
    end else begin
      read_data = 16'd0;
    end
  end

  // read return, held until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_rdata <= '0;
    end else if (req_valid && !req_write) begin
      rsp_rdata <= read_data;
    end
  end

endmodule
