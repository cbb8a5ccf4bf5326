module lf_spi_slave (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic [15:0] rsp_rdata
);

  logic        spi_hold;
  logic        cs_n_sync;
  logic        frame_rst_n;
  logic        request_rst_n;
  logic [4:0]  bit_count;
  logic [22:0] mosi_shift;
  logic [15:0] miso_shift;
  logic        read_request;
  logic        write_request;
  logic        miso_load;
  logic        request_toggle;
  logic        hold_write;
  logic [6:0]  hold_addr;
  logic [15:0] hold_data;
  logic        request_sync;
  logic        request_seen;
  logic        request_edge;

  // spi hold
  // Set by the core reset and cleared only once cs_n has been seen high, so
  // a frame that rst_n cut or that was running at its release is ignored.
  // The hold clears up to three clk cycles after cs_n was last seen high, and
  // a first frame that starts sooner than that after rst_n loses its first
  // bits.
  lf_sync u_sync_cs (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cs_n),
    .q     (cs_n_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_hold <= 1'b1;
    end else if (cs_n_sync) begin
      spi_hold <= 1'b0;
    end
  end

  // sclk domain resets
  assign frame_rst_n = test_mode ? test_rst_n : (!cs_n && !spi_hold);
  assign request_rst_n = test_mode ? test_rst_n : rst_n;

  // bit counter and shift registers
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != 5'd31) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      mosi_shift <= '0;
    end else begin
      mosi_shift <= {mosi_shift[21:0], mosi};
    end
  end

  // access points
  assign read_request = (bit_count == 5'd7) && mosi_shift[6];
  assign write_request = (bit_count == 5'd23) && !mosi_shift[22];
  assign miso_load = (bit_count == 5'd15) && mosi_shift[14];

  // MISO changes on the same rising edge on which the master samples the
  // previous bit, because a falling-edge launch through the output pad
  // misses the 40% budget.
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= '0;
    end else if (miso_load) begin
      miso_shift <= rsp_rdata;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign miso = miso_shift[15];

  // request holding register and toggle
  // Reset by rst_n only, because cs_n may rise half an SPI period after the
  // last bit, before the core has taken the request.
  always_ff @(posedge sclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request_toggle <= 1'b0;
      hold_write <= 1'b0;
      hold_addr <= '0;
    end else if (read_request) begin
      request_toggle <= !request_toggle;
      hold_write <= 1'b0;
      hold_addr <= {mosi_shift[5:0], mosi};
    end else if (write_request) begin
      request_toggle <= !request_toggle;
      hold_write <= 1'b1;
      hold_addr <= mosi_shift[21:15];
    end
  end

  always_ff @(posedge sclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      hold_data <= '0;
    end else if (write_request) begin
      hold_data <= {mosi_shift[14:0], mosi};
    end
  end

  // core side
  // The holding register is stable for at least eight SPI periods after the
  // toggle flips, so it is captured once under the synchronized toggle.
  lf_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_edge = request_sync ^ request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      request_seen <= request_sync;
      req_valid <= request_edge;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (request_edge) begin
      req_write <= hold_write;
      req_addr <= hold_addr;
      req_wdata <= hold_data;
    end
  end

endmodule
