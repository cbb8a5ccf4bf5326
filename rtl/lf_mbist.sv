module lf_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       en,
  output logic       bist_req,
  input  logic [3:0] bist_ack,
  output logic [1:0] bist_op,
  output logic [9:0] bist_addr,
  output logic       bist_bg,
  input  logic [3:0] bist_fail,
  output logic       busy,
  output logic       done,
  output logic       pass,
  output logic       fail,
  output logic       owns,
  output logic [3:0] fail_lanes
);

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  // the last read reaches bist_fail four cycles after its command leaves here
  // (collar command, SRAM, read register, fail flag), and seven leaves room
  // for a repeater stage on the broadcast and on the return
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RUN,
    DRAIN,
    COMPLETE,
    RELEASE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [2:0] element;
  logic [9:0] address;
  logic       second;
  logic [2:0] drain_count;
  logic       descending;
  logic       paired;
  logic       last_address;
  logic       element_end;
  logic       march_end;
  logic [1:0] operation;
  logic       background;

  // March C-: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  assign descending = element == 3'd3 || element == 3'd4;
  assign paired = element != 3'd0 && element != 3'd5;
  assign last_address = descending ? address == 10'd0 : address == 10'd1023;
  assign element_end = last_address && (second || !paired);
  assign march_end = element_end && element == 3'd5;
  assign operation = (element == 3'd0 || second) ? OP_WRITE : OP_READ;

  always_comb begin
    case (element)
      3'd1: background = second;
      3'd2: background = !second;
      3'd3: background = second;
      3'd4: background = !second;
      default: background = 1'b0;
    endcase
  end

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (en) begin
          state_next = REQUEST;
        end
      end
      // an abort waits for every acknowledge, so that no collar is left
      // half-way through its hand-over
      REQUEST: begin
        if (&bist_ack && en) begin
          state_next = RUN;
        end else if (&bist_ack) begin
          state_next = RELEASE;
        end
      end
      RUN: begin
        if (!en) begin
          state_next = RELEASE;
        end else if (march_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!en) begin
          state_next = RELEASE;
        end else if (drain_count == DRAIN_CYCLES) begin
          state_next = COMPLETE;
        end
      end
      COMPLETE: begin
        if (!en) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (!(|bist_ack)) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_req <= 1'b0;
      busy <= 1'b0;
      owns <= 1'b0;
    end else begin
      state <= state_next;
      bist_req <= state_next == REQUEST || state_next == RUN || state_next == DRAIN || state_next == COMPLETE;
      busy <= state_next == REQUEST || state_next == RUN || state_next == DRAIN;
      owns <= state_next != IDLE || |bist_ack;
    end
  end

  // address generator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
    end else if (state != RUN) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain_count <= state == DRAIN ? drain_count + 3'd1 : 3'd0;
    end else if (paired && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      // the address turns round between up and down elements
      if (!(last_address && (element == 3'd2 || element == 3'd4))) begin
        address <= descending ? address - 10'd1 : address + 10'd1;
      end
      if (element_end) begin
        element <= element + 3'd1;
      end
    end
  end

  // command to the collars
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_op <= OP_IDLE;
      bist_addr <= '0;
      bist_bg <= 1'b0;
    end else if (state == RUN && en) begin
      bist_op <= operation;
      bist_addr <= address;
      bist_bg <= background;
    end else begin
      bist_op <= OP_IDLE;
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      pass <= 1'b0;
      fail <= 1'b0;
      fail_lanes <= '0;
    end else if (state == IDLE && en) begin
      done <= 1'b0;
      pass <= 1'b0;
      fail <= 1'b0;
      fail_lanes <= '0;
    end else if (state == DRAIN && state_next == COMPLETE) begin
      done <= 1'b1;
      pass <= !(|bist_fail);
      fail <= |bist_fail;
      fail_lanes <= bist_fail;
    end
  end

endmodule
