module lf_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [15:0] write_data,
  output logic        full,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic [15:0] read_data,
  output logic        empty
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [7:0][15:0] memory;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_synced;
  logic [3:0]       read_gray_synced;
  logic [3:0]       write_binary;
  logic [3:0]       read_binary;

  assign write_binary = gray_to_binary(write_gray);
  assign read_binary = gray_to_binary(read_gray);

  // write side
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      memory <= '0;
      write_gray <= '0;
    end else if (write_enable && !full) begin
      memory[write_binary[2:0]] <= write_data;
      write_gray <= binary_to_gray(write_binary + 4'd1);
    end
  end

  // read side
  // The word under the read pointer was written at least two read clocks
  // before the pointer that exposes it arrived, so it is stable when read.
  assign empty = read_gray == write_gray_synced;
  assign read_data = memory[read_binary[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      read_gray <= '0;
    else if (read_enable && !empty)
      read_gray <= binary_to_gray(read_binary + 4'd1);
  end

  // pointer crossings
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    lf_sync u_write_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_synced[bit_index])
    );

    lf_sync u_read_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_synced[bit_index])
    );
  end

endmodule
