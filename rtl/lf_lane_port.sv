module lf_lane_port (
  input  logic       lane_clk,
  input  logic       lane_rst_n,
  input  logic [7:0] lane_data,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       iq_slip,
  output logic       sample_valid,
  output logic [7:0] sample_i,
  output logic [7:0] sample_q,
  output logic       fifo_ovf
);

  logic [7:0]  capture;
  logic        capture_valid;
  logic        byte_is_q;
  logic [7:0]  held_i;
  logic        slip_toggle;
  logic        slip_synced;
  logic        slip_seen;
  logic        slip_pending;
  logic        pair_ready;
  logic        overflow_toggle;
  logic        overflow_synced;
  logic        overflow_seen;
  logic        fifo_full;
  logic        fifo_empty;
  logic [15:0] fifo_data;
  logic        pop;

  // capture and pairing
  // capture_valid keeps the reset value of the capture register from being
  // paired, so that the first byte taken after reset is I.
  assign slip_pending = slip_synced ^ slip_seen;
  assign pair_ready = capture_valid && byte_is_q && !slip_pending;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      capture <= '0;
      capture_valid <= 1'b0;
      byte_is_q <= 1'b0;
      held_i <= '0;
      slip_seen <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      capture <= lane_data;
      capture_valid <= 1'b1;
      if (capture_valid) begin
        if (slip_pending) begin
          slip_seen <= slip_synced;
        end else if (!byte_is_q) begin
          held_i <= capture;
          byte_is_q <= 1'b1;
        end else begin
          byte_is_q <= 1'b0;
          if (fifo_full)
            overflow_toggle <= ~overflow_toggle;
        end
      end
    end
  end

  lf_sync u_slip_sync (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .d(slip_toggle),
    .q(slip_synced)
  );

  lf_async_fifo u_fifo (
    .write_clk(lane_clk),
    .write_rst_n(lane_rst_n),
    .write_enable(pair_ready),
    .write_data({held_i, capture}),
    .full(fifo_full),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_enable(pop),
    .read_data(fifo_data),
    .empty(fifo_empty)
  );

  // core side
  assign pop = !fifo_empty && !sample_valid;
  assign fifo_ovf = overflow_synced ^ overflow_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_toggle <= 1'b0;
      overflow_seen <= 1'b0;
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      if (iq_slip)
        slip_toggle <= ~slip_toggle;
      overflow_seen <= overflow_synced;
      sample_valid <= pop;
      if (pop) begin
        sample_i <= fifo_data[15:8];
        sample_q <= fifo_data[7:0];
      end
    end
  end

  lf_sync u_overflow_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(overflow_toggle),
    .q(overflow_synced)
  );

endmodule
