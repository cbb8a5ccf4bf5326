module lf_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rst_n,
  input  logic        test_mode,
  input  logic        sym_valid,
  input  logic [31:0] sym_word,
  input  logic [10:0] load_index,
  output logic        wr_strobe,
  output logic [10:0] wr_index,
  output logic [10:0] next_index,
  output logic [11:0] written_count,
  input  logic        c_req,
  input  logic [10:0] c_addr,
  output logic        c_rvalid,
  output logic [31:0] c_rdata,
  input  logic        x_req,
  input  logic [10:0] x_addr,
  output logic        x_gnt,
  output logic        x_rvalid,
  output logic [31:0] x_rdata,
  input  logic        bist_req,
  output logic        bist_ack,
  input  logic [1:0]  bist_op,
  input  logic [9:0]  bist_addr,
  input  logic        bist_bg,
  output logic        bist_fail
);

  logic             functional_enable;
  logic             lane_active;
  logic [10:0]      index_base;
  logic             pending;
  logic [31:0]      buffer_word;
  logic [1:0]       c_select;
  logic [1:0]       w_select;
  logic [1:0]       x_select;
  logic [1:0]       c_go;
  logic [1:0]       w_go;
  logic [1:0]       x_go;
  logic [1:0]       sram_men;
  logic [1:0]       sram_wen;
  logic [1:0]       sram_ren;
  logic [1:0][9:0]  sram_addr;
  logic [31:0]      sram_din;
  logic [1:0][31:0] sram_dout;
  logic [1:0]       read_issued;
  logic [1:0][31:0] read_word;
  logic [2:0]       functional_pipe;
  logic [2:0]       c_valid_pipe;
  logic [2:0]       c_select_pipe;
  logic [2:0]       x_valid_pipe;
  logic [2:0]       x_select_pipe;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [9:0]       bist_sram_addr;
  logic [31:0]      bist_din;

  // the write index follows load_index until the cycle after lane_rst_n rises,
  // which keeps lane_rst_n on reset pins only; a symbol in that cycle takes
  // load_index
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_active <= 1'b0;
    end else begin
      lane_active <= 1'b1;
    end
  end

  assign index_base = lane_active ? next_index : load_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
    end else begin
      next_index <= index_base + {10'd0, sym_valid};
    end
  end

  // a symbol takes its index and strobes even while MBIST holds the SRAMs, so
  // that the combiner keeps its symbol clock, but it is not written or counted
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      wr_strobe <= 1'b0;
      wr_index <= '0;
      buffer_word <= '0;
      pending <= 1'b0;
      written_count <= '0;
    end else begin
      wr_strobe <= sym_valid;
      if (sym_valid) begin
        wr_index <= index_base;
        buffer_word <= sym_word;
      end
      if (sym_valid && functional_enable) begin
        pending <= 1'b1;
      end else if (|w_go || !functional_enable) begin
        pending <= 1'b0;
      end
      if (!functional_enable) begin
        written_count <= '0;
      end else if (sym_valid) begin
        written_count <= written_count + {11'd0, ~&written_count};
      end
    end
  end

  // arbitration per SRAM
  assign c_select = c_addr[0] ? 2'b10 : 2'b01;
  assign w_select = wr_index[0] ? 2'b10 : 2'b01;
  assign x_select = x_addr[0] ? 2'b10 : 2'b01;
  assign c_go = {2{functional_enable && c_req}} & c_select;
  assign w_go = {2{functional_enable && pending}} & w_select & ~c_go;
  assign x_go = {2{functional_enable && x_req}} & x_select & ~c_go & ~w_go;

  // requests made while MBIST holds the SRAMs are taken at once and answered
  // with zero words, so that neither reader stalls for the length of a test
  assign x_gnt = x_req && (!functional_enable || |x_go);

  // SRAM input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= '0;
      sram_wen <= '0;
      sram_addr <= '0;
      sram_din <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        sram_men[s] <= c_go[s] || w_go[s] || x_go[s];
        sram_wen[s] <= w_go[s];
        if (c_go[s]) begin
          sram_addr[s] <= c_addr[10:1];
        end else if (w_go[s]) begin
          sram_addr[s] <= wr_index[10:1];
        end else if (x_go[s]) begin
          sram_addr[s] <= x_addr[10:1];
        end
      end
      if (|w_go) begin
        sram_din <= buffer_word;
      end
    end
  end

  assign sram_ren = ~sram_wen;

  lf_sram_1024x32 u_sram_0 (
    .clk(clk),
    .test_mode(test_mode),
    .men(sram_men[0]),
    .wen(sram_wen[0]),
    .ren(sram_ren[0]),
    .addr(sram_addr[0]),
    .din(sram_din),
    .dout(sram_dout[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_sram_addr),
    .bist_din(bist_din)
  );

  lf_sram_1024x32 u_sram_1 (
    .clk(clk),
    .test_mode(test_mode),
    .men(sram_men[1]),
    .wen(sram_wen[1]),
    .ren(sram_ren[1]),
    .addr(sram_addr[1]),
    .din(sram_din),
    .dout(sram_dout[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_sram_addr),
    .bist_din(bist_din)
  );

  // read registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      read_word <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        read_issued[s] <= (sram_men[s] && !sram_wen[s]) || bist_ren;
        if (read_issued[s]) begin
          read_word[s] <= sram_dout[s];
        end
      end
    end
  end

  // read ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_pipe <= '0;
      c_valid_pipe <= '0;
      c_select_pipe <= '0;
      x_valid_pipe <= '0;
      x_select_pipe <= '0;
    end else begin
      functional_pipe <= {functional_pipe[1:0], functional_enable};
      c_valid_pipe <= {c_valid_pipe[1:0], c_req};
      c_select_pipe <= {c_select_pipe[1:0], c_addr[0]};
      x_valid_pipe <= {x_valid_pipe[1:0], x_gnt};
      x_select_pipe <= {x_select_pipe[1:0], x_addr[0]};
    end
  end

  assign c_rvalid = c_valid_pipe[2];
  assign c_rdata = functional_pipe[2] ? read_word[c_select_pipe[2]] : '0;
  assign x_rvalid = x_valid_pipe[2];
  assign x_rdata = functional_pipe[2] ? read_word[x_select_pipe[2]] : '0;

  lf_bist_collar u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_req(bist_req),
    .bist_ack(bist_ack),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_fail(bist_fail),
    .functional_enable(functional_enable),
    .sram_bist_en(bist_en),
    .sram_bist_men(bist_men),
    .sram_bist_wen(bist_wen),
    .sram_bist_ren(bist_ren),
    .sram_bist_addr(bist_sram_addr),
    .sram_bist_din(bist_din),
    .read_word(read_word)
  );

endmodule
