module lf_bist_collar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_req,
  output logic             bist_ack,
  input  logic [1:0]       bist_op,
  input  logic [9:0]       bist_addr,
  input  logic             bist_bg,
  output logic             bist_fail,
  output logic             functional_enable,
  output logic             sram_bist_en,
  output logic             sram_bist_men,
  output logic             sram_bist_wen,
  output logic             sram_bist_ren,
  output logic [9:0]       sram_bist_addr,
  output logic [31:0]      sram_bist_din,
  input  logic [1:0][31:0] read_word
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  // the ENTRY and EXIT states are the idle cycles around a change of
  // A_BIST_EN, and their suffix gives its level
  typedef enum logic [2:0] {
    FUNCTIONAL,
    FINISH,
    ENTRY_LOW,
    ENTRY_HIGH,
    TEST,
    EXIT_HIGH,
    EXIT_LOW
  } state_t;

  state_t state;
  state_t state_next;
  logic   bist_req_q;
  logic   command_load;
  logic   bg_q;
  logic   read_stage1;
  logic   read_stage2;
  logic   bg_stage1;
  logic   bg_stage2;
  logic   mismatch;

  // ownership handshake
  always_comb begin
    state_next = state;
    case (state)
      FUNCTIONAL: begin
        if (bist_req) begin
          state_next = FINISH;
        end
      end
      FINISH: state_next = ENTRY_LOW;
      ENTRY_LOW: state_next = ENTRY_HIGH;
      ENTRY_HIGH: state_next = TEST;
      TEST: begin
        if (!bist_req) begin
          state_next = EXIT_HIGH;
        end
      end
      EXIT_HIGH: state_next = EXIT_LOW;
      default: state_next = FUNCTIONAL;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FUNCTIONAL;
      functional_enable <= 1'b1;
      sram_bist_en <= 1'b0;
      bist_ack <= 1'b0;
    end else begin
      state <= state_next;
      functional_enable <= state_next == FUNCTIONAL;
      sram_bist_en <= state_next == ENTRY_HIGH || state_next == TEST || state_next == EXIT_HIGH;
      bist_ack <= state_next == TEST || state_next == EXIT_HIGH || state_next == EXIT_LOW;
    end
  end

  // command register at the pins
  assign command_load = state == TEST && bist_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
      sram_bist_addr <= '0;
      bg_q <= 1'b0;
    end else begin
      sram_bist_men <= command_load && (bist_op == OP_WRITE || bist_op == OP_READ);
      sram_bist_wen <= command_load && bist_op == OP_WRITE;
      sram_bist_ren <= command_load && bist_op == OP_READ;
      if (command_load) begin
        sram_bist_addr <= bist_addr;
        bg_q <= bist_bg;
      end
    end
  end

  assign sram_bist_din = {32{bg_q}};

  // the words are compared in the read registers at the pins, two cycles
  // after the command register, to keep the compare off the SRAM output path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      bg_stage1 <= 1'b0;
      bg_stage2 <= 1'b0;
    end else begin
      read_stage1 <= sram_bist_ren;
      read_stage2 <= read_stage1;
      bg_stage1 <= bg_q;
      bg_stage2 <= bg_stage1;
    end
  end

  assign mismatch = read_stage2 && (read_word[0] != {32{bg_stage2}} || read_word[1] != {32{bg_stage2}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_req_q <= bist_req;
      if (bist_req && !bist_req_q) begin
        bist_fail <= 1'b0;
      end else if (mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
