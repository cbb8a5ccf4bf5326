module lf_sram_1024x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic macro_men;
  logic macro_bist_men;
  logic macro_bist_en;
  logic access;

  assign macro_men = men;
  assign macro_bist_men = bist_men;
  assign macro_bist_en = bist_en;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}})
  );

  // A_BIST_EN switches the macro input mux, and neither its timing arcs nor
  // its model check that no access sits in the cycle before or after a change
  assign access = macro_men | macro_bist_men;

  assert property (@(posedge clk) (macro_bist_en == $past(macro_bist_en)) || (!$past(access) && !access));

endmodule
