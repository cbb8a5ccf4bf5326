`timescale 1ns/1ps

module spi_master (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  real half_ns = 20.0;
  int miso_errors = 0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // one frame of up to 32 bits, most significant first; miso is sampled just
  // before each rising edge, where the master of a mode 0 link samples it
  task automatic transfer(input logic [31:0] out_bits, input int length, input bit early_release,
                          output logic [31:0] in_bits);
    in_bits = '0;
    cs_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      mosi = out_bits[31 - i];
      #(half_ns);
      in_bits = {in_bits[30:0], miso};
      sclk = 1'b1;
      #(half_ns);
      sclk = 1'b0;
    end

    // early_release raises cs_n with the last falling edge, half a period after the last bit
    if (!early_release) #(half_ns);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2.0 * half_ns);
  endtask

  task automatic miso_high(input logic [6:0] address, input logic [31:0] in_bits);
    miso_errors++;
    $display("BENCH FAIL at %0.2f us: spi_miso 0x%08h outside the read data of a frame to 0x%02h",
             $realtime / 1000.0, in_bits, address);
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data, input bit early_release = 1'b0);
    logic [31:0] in_bits;
    transfer({1'b0, address, data, 8'h00}, 24, early_release, in_bits);
    if (in_bits[23:0] != 0) miso_high(address, in_bits);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] in_bits;
    transfer({1'b1, address, 24'h0}, 32, 1'b0, in_bits);
    if (in_bits[31:16] != 0) miso_high(address, in_bits);
    data = in_bits[15:0];
  endtask

  // a frame stopped by spi_cs_n after the given number of bits
  task automatic cut(input logic [31:0] out_bits, input int length);
    logic [31:0] in_bits;
    transfer(out_bits, length, 1'b0, in_bits);
  endtask

endmodule
